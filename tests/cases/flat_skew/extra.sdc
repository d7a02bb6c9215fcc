# -----------------------------------------------------------------------------
# extra.sdc : one slow leaf buffer in a partition's clk_fe tree
# -----------------------------------------------------------------------------

# The leaf buffer of the first capture register in u_part2 is made ten times
# slower than its library, as a faulty or misplaced buffer would be
set sink   [lindex [get_pins u_part2/u_front.captured*/CLK] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set leaf   [get_cells -of_objects $driver]

set_timing_derate -early -cell_delay 10.0 $leaf
set_timing_derate -late  -cell_delay 10.0 $leaf
