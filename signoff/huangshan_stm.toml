include = "signoff/huangshan_stm.limits.toml"
design = "designs/huangshan_stm.json"

[files]
synth = "build/huangshan_stm/1_synth.v"
odb = "build/huangshan_stm/8_final.odb"
gds = "build/huangshan_stm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huangshan_stm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huangshan_stm_shift.sdc"]

# The supplies enter from the core ring on all four sides, at four points along each long side and
# three along each short one, on the centre line of each ring wire
[power]
sources.VDD = [
  ["TopMetal2", 490.77, 9.68],
  ["TopMetal2", 1461.99, 9.68],
  ["TopMetal2", 2433.21, 9.68],
  ["TopMetal2", 3404.43, 9.68],
  ["TopMetal2", 490.77, 2587.18],
  ["TopMetal2", 1461.99, 2587.18],
  ["TopMetal2", 2433.21, 2587.18],
  ["TopMetal2", 3404.43, 2587.18],
  ["TopMetal1", 7.16, 437.93],
  ["TopMetal1", 7.16, 1298.43],
  ["TopMetal1", 7.16, 2158.93],
  ["TopMetal1", 3888.04, 437.93],
  ["TopMetal1", 3888.04, 1298.43],
  ["TopMetal1", 3888.04, 2158.93],
]
sources.VSS = [
  ["TopMetal2", 490.77, 18.68],
  ["TopMetal2", 1461.99, 18.68],
  ["TopMetal2", 2433.21, 18.68],
  ["TopMetal2", 3404.43, 18.68],
  ["TopMetal2", 490.77, 2578.18],
  ["TopMetal2", 1461.99, 2578.18],
  ["TopMetal2", 2433.21, 2578.18],
  ["TopMetal2", 3404.43, 2578.18],
  ["TopMetal1", 16.16, 437.93],
  ["TopMetal1", 16.16, 1298.43],
  ["TopMetal1", 16.16, 2158.93],
  ["TopMetal1", 3879.04, 437.93],
  ["TopMetal1", 3879.04, 1298.43],
  ["TopMetal1", 3879.04, 2158.93],
]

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
lef = "build/stm_lane/handoff/stm_lane.lef"
gds = "build/stm_lane/6_final.gds"
lib = { slow = "build/stm_lane/handoff/stm_lane_slow.lib", typical = "build/stm_lane/handoff/stm_lane_typ.lib", fast = "build/stm_lane/handoff/stm_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow; the RTL ties the scan outputs low"
