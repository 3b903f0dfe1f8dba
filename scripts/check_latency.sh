#!/bin/sh
# Group latency check on the RTL
set -eu
cd "$(dirname "$0")/.."

# Take the RTL folder and the bound from the environment, so that a faulty copy can be checked
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/checks/latency}
LIMIT=${LIMIT:-16}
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
  [ -f "$file" ] || { echo "check_latency: FAIL (missing $file)"; exit 1; }
done

# Build the bench with the memories' functional models and the two cell models
echo "check_latency: building with Verilator from $RTL_DIR"
start=$(date +%s)
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module latency_tb -Mdir "$OUT/obj" -o latency_tb \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/sg13g2_slgcp_1.v tests/sg13g2_mux2_2.v \
  $FILES tests/latency_tb.sv > "$OUT/build.log" 2>&1 \
  || { tail -n 30 "$OUT/build.log"; echo "check_latency: FAIL (build, log in $OUT/build.log)"; exit 1; }
echo "check_latency: built in $(($(date +%s) - start)) s, simulating"

# Simulate one line and read the verdict
"$OUT/obj/latency_tb" +limit="$LIMIT" > "$OUT/run.log" 2>&1 || true
cat "$OUT/run.log"
if grep -q "^LATENCY PASS" "$OUT/run.log"; then
  echo "check_latency: PASS"
  exit 0
fi
reason=$(grep -m 1 "^LATENCY FAIL" "$OUT/run.log" | sed 's/^LATENCY FAIL: //')
echo "check_latency: FAIL (${reason:-no verdict from the bench, log in $OUT/run.log})"
exit 1
