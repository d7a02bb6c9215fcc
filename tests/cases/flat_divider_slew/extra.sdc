# -----------------------------------------------------------------------------
# extra.sdc : a slow edge between the clk_fe divider and its root mux
# -----------------------------------------------------------------------------

# The divider's output is given a 2 ns edge, as a weak or far divider flop
# would give it. No clock reaches this pin in the timer, so only the trace
# forward from clk_core through the divider can find it.
set_assigned_transition 2.0 [get_pins {u_crg.clk_fe_div$_DFF_PN0_/Q}]
