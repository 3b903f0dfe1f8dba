#!/bin/sh
# Status events across a core reset
set -eu
cd "$(dirname "$0")/.."

# Take the RTL folder from the environment, so that the ECO's patched copy can be checked
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/checks/reset_events}
THREADS=${THREADS:-2}
export RTL_DIR OUT THREADS
sh scripts/verilate_top.sh check_reset_events reset_events_tb tests/reset_events_tb.sv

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
