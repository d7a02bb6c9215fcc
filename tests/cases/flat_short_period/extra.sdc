# -----------------------------------------------------------------------------
# extra.sdc : clk_core 10% shorter than 175 MHz, for the flat setup check
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 5.1 [get_ports clk_core]
set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
