#!/bin/sh
# Four-state reset check of the top level
#
# Set RTL_DIR to check a copy of the RTL in another folder.
set -eu
cd "$(dirname "$0")/.."
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/xcheck}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$OUT"

# List the design's files without the PLL stub
FILES=$(python3 -c '
import json, sys
for name in json.load(open("designs/huangshan_stm.json"))["files"]:
    if name != "rtl/stm_pll.sv":
        print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$RTL_DIR")

# Elaborate the RTL to plain Verilog, because Icarus does not take every SystemVerilog form
# that the RTL uses; kit cells, memories and the PLL stay as instances
echo "xcheck: elaborating $RTL_DIR with Yosys"
yosys -q -l "$OUT/elaborate.log" -p "
  read_liberty -lib $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib pll/stm_pll_typ_1p20V_25C.lib
  read_slang --top huangshan_stm --threads 1 $(echo $FILES)
  hierarchy -top huangshan_stm
  proc
  opt_clean
  bwmuxmap
  write_verilog -noattr $OUT/huangshan_stm_elaborated.v
" > /dev/null 2>&1 || { tail -n 20 "$OUT/elaborate.log"; echo "XCHECK FAIL: elaboration"; exit 1; }

# Compile with the kit's cell and memory models and the PLL model
echo "xcheck: compiling with Icarus"
iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb -o "$OUT/xcheck.vvp" \
  tests/xcheck_tb.sv \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  pll/stm_pll_model.sv \
  "$OUT/huangshan_stm_elaborated.v" > "$OUT/compile.log" 2>&1 || { tail -n 30 "$OUT/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

# Simulate and read the verdict
echo "xcheck: simulating"
vvp -n "$OUT/xcheck.vvp" > "$OUT/xcheck.log" 2>&1 || true
cat "$OUT/xcheck.log"
tail -n 3 "$OUT/xcheck.log" | grep -q "^XCHECK PASS" || { echo "xcheck: failed, log in $OUT/xcheck.log"; exit 1; }
