include = ["signoff/huangshan_stm.limits.toml", "signoff/huangshan_stm_eco_frozen.toml"]
name = "huangshan_stm_eco"
design = "designs/huangshan_stm_eco.json"

# The ECO's netlist is proved against the patched RTL's synthesis. Its layout keeps the release's pins,
# outline, placement and clock tree, as the generated frozen part lists.
[files]
synth = "build/huangshan_stm_eco/1_synth.v"
odb = "build/huangshan_stm_eco/8_final.odb"
gds = "build/huangshan_stm_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huangshan_stm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huangshan_stm_shift.sdc"]

# The supplies enter from the core ring on all four sides, at four points along each long side and
# three along each short one, on the centre line of each ring wire. The points divide each ring wire
# into eighths and sixths on the die of 3884.16 x 2589.30 um, and must follow the ring when the die
# changes.
[power]
sources.VDD = [
  ["TopMetal2", 489.39, 9.68],
  ["TopMetal2", 1457.85, 9.68],
  ["TopMetal2", 2426.31, 9.68],
  ["TopMetal2", 3394.77, 9.68],
  ["TopMetal2", 489.39, 2579.62],
  ["TopMetal2", 1457.85, 2579.62],
  ["TopMetal2", 2426.31, 2579.62],
  ["TopMetal2", 3394.77, 2579.62],
  ["TopMetal1", 7.16, 436.67],
  ["TopMetal1", 7.16, 1294.65],
  ["TopMetal1", 7.16, 2152.63],
  ["TopMetal1", 3877.0, 436.67],
  ["TopMetal1", 3877.0, 1294.65],
  ["TopMetal1", 3877.0, 2152.63],
]
sources.VSS = [
  ["TopMetal2", 489.39, 18.68],
  ["TopMetal2", 1457.85, 18.68],
  ["TopMetal2", 2426.31, 18.68],
  ["TopMetal2", 3394.77, 18.68],
  ["TopMetal2", 489.39, 2570.62],
  ["TopMetal2", 1457.85, 2570.62],
  ["TopMetal2", 2426.31, 2570.62],
  ["TopMetal2", 3394.77, 2570.62],
  ["TopMetal1", 16.16, 436.67],
  ["TopMetal1", 16.16, 1294.65],
  ["TopMetal1", 16.16, 2152.63],
  ["TopMetal1", 3868.0, 436.67],
  ["TopMetal1", 3868.0, 1294.65],
  ["TopMetal1", 3868.0, 2152.63],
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

[[allow]]
what = "latch"
names = ["chain*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, added by the stitching"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "every register is at most 16 bits wide, and ID (0x5354_4D31) is the only one with upper bits; these bits of a read are 0 for every address (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bits above 15, so a write ignores the upper half of the data (interface, Register port)"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_toggle", "ready", "request_toggle", "u_pll.LOCK", "u_regs.g_event[*].g_bit[*].u_gray_sync.async_in"]
reason = "two-stage synchronizers: the register access handshake toggles, READY, PLL lock and the Gray-coded event counts (design plan, Crossings)"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset_sync.held", "u_ctrl_reset_sync.meta"]
modes = ["func"]
reason = "the control reset asserts at once and is released through the control domain's reset synchronizer (interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.held", "u_core_reset_sync.meta"]
modes = ["func"]
reason = "the core reset asserts at once and is released through the core domain's reset synchronizer (interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["soft_reset", "u_core_reset_sync.held", "u_ctrl_reset_sync.held", "u_pll.LOCK"]
modes = ["func"]
reason = "CONTROL.SOFT_RESET, loss of PLL lock and the other domain's reset all assert a domain's reset at once and are released through that domain's reset synchronizer (design plan, Resets)"

[[crossing]]
scheme = "qualified"
from = ["held_offset", "held_t1", "held_t2"]
to = ["loaded_offset", "loaded_t1", "loaded_t2"]
reason = "the configuration is held in the control domain and loaded into the core on a change of the synchronized request toggle (design plan, Crossings)"

[[crossing]]
scheme = "other"
from = ["chain*_lockup*"]
to = ["u_lane0.scan_in"]
reason = "scan path only: a chain's lockup latch leaves the control domain for lane 0's first chain flop, which takes it only in shift, where both domains run on the scan clock; in functional use scan_en is 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane0/scan_in[0]" = 0, "u_lane0/scan_in[1]" = 0, "u_lane0/scan_in[2]" = 0, "u_lane0/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow: the RTL ties the scan outputs low and passes each scan input straight to lane 0, whose scan inputs the layout drives from the end of the top's chains; a lane reads its scan inputs only while scan_en is 1, so they are held for the comparison"

# The ECO's own targets (design plan, section ECO)
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_moved"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 4000
