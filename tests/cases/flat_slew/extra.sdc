# -----------------------------------------------------------------------------
# extra.sdc : a clock-path transition limit below the tree's slew
# -----------------------------------------------------------------------------

set_max_transition -clock_path 0.05 [get_clocks clk_core]
