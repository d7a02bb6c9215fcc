# Rolleston-DLP partition, 175 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                     # twice the planned 25,000

[limits]
ir_drop_pct = 1.5                 # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_fe", "fe_clk*"]
modes = ["func"]
period_ns = 22.857
uncertainty_ns = [0.05, 0.2]

# Scan shift: every register on clk_core at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Outline of the 150 MHz grade, sized for 62% utilization
[[goal]]
figure = "die_area_um2"
max = 820000.0
