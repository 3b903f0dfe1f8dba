# huangshan_stm top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic (11,000 cells), twice over
cells = 22000

[limits]
# 3% per digital rail, shared equally with the lane
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# longest bound on a crossing or an asynchronous input: one core period
max_delay_ns = 8.68

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_ref"]
modes = ["func", "shift"]
period_ns = 34.7223
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = ["clk_scan"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# camera inputs, functional mode
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# result stream, functional mode; tready is held to the same 4.3 ns
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# register port on the control clock, functional mode
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every other port in functional mode, and the block's drive and load
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 25

# every port in scan shift, against the 25 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 25

# search rate of four lanes, from the bench's workload run
[[goal]]
figure = "bench_match_px_per_kcycle"
min = 1300

# outline at RTL freeze: four lanes, the spine and 40 um channels in a 3:2 die
# (design plan, Top outline), 3884.16 x 2589.30 um, with 1% for closure
[[goal]]
figure = "die_area_um2"
max = 10158000
