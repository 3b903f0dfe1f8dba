#!/bin/sh
# Top-level test bench build with Verilator
# Arguments: the calling check's name, the bench's top module and its file. RTL_DIR names the RTL
# folder, so that a copy can be checked, and the binary lands in $OUT/obj.
set -eu
cd "$(dirname "$0")/.."
NAME=$1
BENCH_TOP=$2
BENCH_FILE=$3
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/checks/$NAME}
THREADS=${THREADS:-2}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"

# List the design's files, with the PLL model in place of its stub
FILES=$(python3 -c '
import json, sys
for name in json.load(open("designs/huangshan_stm.json"))["files"]:
    if name == "rtl/stm_pll.sv":
        print("pll/stm_pll_model.sv")
    else:
        print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$RTL_DIR")
for file in $FILES; do
  [ -f "$file" ] || { echo "$NAME: FAIL (missing $file)"; exit 1; }
done

# Build the bench with the memories' functional models and the two cell models
echo "$NAME: building with Verilator from $RTL_DIR"
start=$(date +%s)
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL -Itests --top-module "$BENCH_TOP" -Mdir "$OUT/obj" -o "$BENCH_TOP" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/sg13g2_slgcp_1.v tests/sg13g2_mux2_2.v \
  $FILES "$BENCH_FILE" > "$OUT/build.log" 2>&1 \
  || { tail -n 30 "$OUT/build.log"; echo "$NAME: FAIL (build, log in $OUT/build.log)"; exit 1; }
echo "$NAME: built in $(($(date +%s) - start)) s"
