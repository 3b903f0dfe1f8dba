#!/bin/sh
# Scan shift simulation through every chain
#
# Set LANE_VERILOG or TOP_VERILOG to simulate a netlist other than the one written here.
set -eu
cd "$(dirname "$0")/.."
LANE_DIR=${LANE_DIR:-build/stm_lane}
TOP_DIR=${TOP_DIR:-build/huangshan_stm}
OUT=${OUT:-build/scan_shift}
THREADS=${THREADS:-4}
SEED=${SEED:-1}
LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib
mkdir -p "$OUT"

# Write the netlists of the stitched databases
write_netlist() {
  echo "scan_shift: writing $2 from $1"
  echo "read_db $1
write_verilog $2" > "$OUT/write_netlist.tcl"
  openroad -no_init -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 \
    || { tail -n 20 "$OUT/write_netlist.log"; echo "SCAN FAIL: netlist"; exit 1; }
}
if [ -z "${LANE_VERILOG:-}" ]; then
  LANE_VERILOG=$OUT/stm_lane.v
  write_netlist "$LANE_DIR/5_stitch.odb" "$LANE_VERILOG"
fi
if [ -z "${TOP_VERILOG:-}" ]; then
  TOP_VERILOG=$OUT/huangshan_stm.v
  write_netlist "$TOP_DIR/5_stitch.odb" "$TOP_VERILOG"
fi

# Model the cells from their Liberty functions
# The kit's Verilog models need specify-block delayed signals, which Verilator leaves undriven,
# so a flop never takes its data there. The SRAMs and the PLL become stubs with outputs at 0.
python3 scripts/cell_models.py \
  --liberty "$LIB/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$LIB/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" \
    "$LIB/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
    pll/stm_pll_typ_1p20V_25C.lib \
  --netlist "$LANE_VERILOG" "$TOP_VERILOG" --skip stm_lane huangshan_stm \
  --output "$OUT/cell_models.v"

# Read the chain lengths of each level
lengths() {
  awk '/^chain/ { printf "%s ", $4 }' "$1"
}
LANE_LENGTHS=$(lengths "$LANE_DIR/scan_chains.txt")
TOP_LENGTHS=$(lengths "$TOP_DIR/scan_chains.txt")
echo "scan_shift: lane chains $LANE_LENGTHS, top chains $TOP_LENGTHS"

# Add four lanes to each top chain
FLAT_ARGS=""
LANE_ARGS=""
k=0
for top_length in $TOP_LENGTHS; do
  lane_length=$(echo $LANE_LENGTHS | cut -d' ' -f$((k + 1)))
  FLAT_ARGS="$FLAT_ARGS +length$k=$((top_length + 4 * lane_length))"
  LANE_ARGS="$LANE_ARGS +length$k=$lane_length"
  k=$((k + 1))
done

# Build and run one bench
run_bench() {
  name=$1
  shift
  echo "scan_shift: building the $name bench with Verilator"
  start=$(date +%s)
  verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module scan_shift_tb -Mdir "$OUT/$name" -o scan_shift_tb "$@" \
    > "$OUT/$name.build.log" 2>&1 || { tail -n 30 "$OUT/$name.build.log"; echo "SCAN FAIL: build"; exit 1; }
  echo "scan_shift: built in $(($(date +%s) - start)) s, simulating"
  start=$(date +%s)
  "$OUT/$name/scan_shift_tb" $ARGS +seed=$SEED | tee "$OUT/$name.log"
  echo "scan_shift: $name simulated in $(($(date +%s) - start)) s"
  grep -q "^SCAN PASS$" "$OUT/$name.log" || { echo "SCAN FAIL: $name"; exit 1; }
}

# Shift through one lane alone, then through the flat design
ARGS=$LANE_ARGS
run_bench lane -DSCAN_LANE tests/scan_shift_tb.sv "$OUT/cell_models.v" "$LANE_VERILOG"
ARGS=$FLAT_ARGS
run_bench flat tests/scan_shift_tb.sv "$OUT/cell_models.v" "$LANE_VERILOG" "$TOP_VERILOG"
echo "SCAN PASS"
