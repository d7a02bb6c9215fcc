# -----------------------------------------------------------------------------
# utilization.tcl : routed level against its utilization target
# -----------------------------------------------------------------------------

source checks/read_layout.tcl

utilization_result

verdict utilization
