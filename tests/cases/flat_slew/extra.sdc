# -----------------------------------------------------------------------------
# extra.sdc : a clock-path transition limit below the tree's slew
# -----------------------------------------------------------------------------

# Read after the constraints' own limit, so clk_core alone is held to 0.05 ns
set_max_transition -clock_path 0.05 [get_clocks clk_core]
