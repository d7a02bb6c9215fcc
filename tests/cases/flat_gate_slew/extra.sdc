# -----------------------------------------------------------------------------
# extra.sdc : a slow edge at the clock gates' outputs
# -----------------------------------------------------------------------------

# Every clock gate's output gets a 0.9 ns edge, as an undersized gate with
# too many registers behind it would give it
set_assigned_transition 0.9 [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1"] \
  -filter "direction == output"]
