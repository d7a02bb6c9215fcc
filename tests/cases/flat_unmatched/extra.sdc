# -----------------------------------------------------------------------------
# extra.sdc : a root mux pin that the flat netlist lacks
# -----------------------------------------------------------------------------

# The hierarchical spelling of u_crg.u_fe_mux.u_cell/X, which synthesis flattens
set_false_path -hold -through [get_pins u_crg/u_fe_mux/u_cell/X]
