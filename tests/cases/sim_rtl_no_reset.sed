# Reset of the lane output register taken out of the link side
/^ *lane_valid *<= 1'b0;$/d
