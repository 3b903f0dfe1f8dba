#!/bin/sh
# Status events across a core reset
set -eu
cd "$(dirname "$0")/.."

# Take the RTL folder from the environment, so that the ECO's patched copy can be checked
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/checks/reset_events}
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
  [ -f "$file" ] || { echo "check_reset_events: FAIL (missing $file)"; exit 1; }
done

# Build the bench with the memories' functional models and the two cell models
echo "check_reset_events: building with Verilator from $RTL_DIR"
start=$(date +%s)
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module reset_events_tb -Mdir "$OUT/obj" -o reset_events_tb \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/sg13g2_slgcp_1.v tests/sg13g2_mux2_2.v \
  $FILES tests/reset_events_tb.sv > "$OUT/build.log" 2>&1 \
  || { tail -n 30 "$OUT/build.log"; echo "check_reset_events: FAIL (build, log in $OUT/build.log)"; exit 1; }
echo "check_reset_events: built in $(($(date +%s) - start)) s"

# Run once with every receiver cleared together, then with some held out of the clear
status=0
for skew in 0 1; do
  echo "check_reset_events: simulating with +skew=$skew"
  "$OUT/obj/reset_events_tb" +skew=$skew > "$OUT/run_skew$skew.log" 2>&1 || true
  cat "$OUT/run_skew$skew.log"
  grep -q "^RESET_EVENTS PASS" "$OUT/run_skew$skew.log" || status=1
done
if [ $status -eq 0 ]; then
  echo "check_reset_events: PASS"
  exit 0
fi
echo "check_reset_events: FAIL (logs in $OUT)"
exit 1
