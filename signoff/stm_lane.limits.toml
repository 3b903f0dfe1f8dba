# stm_lane partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size of one lane (16,000 cells), twice over
cells = 32000

[limits]
# 3% per digital rail, shared equally with the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
modes = ["func"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline at RTL freeze: the core sized for 52% utilization (design plan, Lane outline),
# 1480.32 x 994.14 um, with 1% for closure
[[goal]]
figure = "die_area_um2"
max = 1486000
