#!/bin/sh
# Group latency check on the RTL
set -eu
cd "$(dirname "$0")/.."

# Take the RTL folder and the bound from the environment, so that a faulty copy can be checked
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/checks/latency}
LIMIT=${LIMIT:-16}
THREADS=${THREADS:-2}
export RTL_DIR OUT THREADS
sh scripts/verilate_top.sh check_latency latency_tb tests/latency_tb.sv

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
