include = "signoff/stm_lane.limits.toml"
design = "designs/stm_lane.json"

[files]
synth = "build/stm_lane/1_synth.v"
odb = "build/stm_lane/8_final.odb"
gds = "build/stm_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stm_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The lane is tested where it stands, in the whole design, which holds the staging SRAMs too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.held", "u_reset_sync.meta"]
modes = ["func"]
reason = "the lane reset asserts at once and is released through the lane's two-stage reset synchronizer (interface, Resets)"

[[allow]]
what = "constant_output"
names = ["res_data[30]"]
reason = "bit 30 of a result word is the overrun flag (interface, Result word), which only the top sets for overrun lines; a lane's results always carry 0 there, and the top does not read the bit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow; the RTL ties the scan outputs low"

# Lane port budgets from flat timing (design plan, Lane port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 25
