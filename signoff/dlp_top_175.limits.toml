# Rolleston-DLP top level, 175 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                     # twice the planned 20,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                 # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.clock]]
name = ["clk_link", "lane_clk*"]
modes = ["func"]
period_ns = 11.429
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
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

# Hits, valid 9.3 ns after fe_clk leaves the block and held 1.0 ns, as at 150 MHz
[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [1.0, 9.3]
against = "pin"

# Lanes, captured by the serializers on lane_clk, as at 150 MHz
[[timing.port]]
name = ["lane_data*", "lane_valid*"]
modes = ["func"]
output_ns = [-0.5, 5.3]
against = "pin"

# APB, with slow control across the die
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Scan ports, driven and sampled by the tester
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]

# Scan shift: functional ports held to the tester's timing too
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at the block boundary
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload at 14 clusters per crossing
[[goal]]
figure = "bench_sustained_clusters_per_crossing"
min = 14.0

[[goal]]
figure = "bench_worst_latency_crossings"
max = 10.0

# Outline of the 150 MHz grade, 60% utilization of the band, within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 5900000.0
