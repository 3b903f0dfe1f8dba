include = "signoff/huangshan_stm.limits.toml"
design = "designs/huangshan_stm.json"

[files]
synth = "build/huangshan_stm/1_synth.v"
odb = "build/huangshan_stm/6_final.odb"
gds = "build/huangshan_stm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huangshan_stm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huangshan_stm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "stm_pll"
lef = "pll/stm_pll.lef"
lib = { slow = "pll/stm_pll_slow_1p08V_125C.lib", typical = "pll/stm_pll_typ_1p20V_25C.lib", fast = "pll/stm_pll_fast_1p32V_m40C.lib" }
model = ["pll/stm_pll_model.sv"]

[[macro]]
name = "stm_lane"
lef = "build/stm_lane/stm_lane.lef"
gds = "build/stm_lane/6_final.gds"
lib = { slow = "build/stm_lane/stm_lane_slow.lib", typical = "build/stm_lane/stm_lane_typ.lib", fast = "build/stm_lane/stm_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow; the RTL ties the scan outputs low"
