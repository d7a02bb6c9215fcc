# -----------------------------------------------------------------------------
# extra.sdc : a slow edge at the partition's macro clock pins
# -----------------------------------------------------------------------------

# Port A clock pins of both cluster store macros get a 0.9 ns edge, as a
# missing or undersized macro clock buffer would give them
set_assigned_transition 0.9 [get_pins */A_CLK]
