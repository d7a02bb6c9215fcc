# ----------------------------------------------------------------------------
# timing.tcl : worst slacks under the stand-alone constraints
# ----------------------------------------------------------------------------

source flow/handoff/read_netlist.tcl

# The file must stand alone, without the arrival procedures, the tree flag
# or a clock setting from this session
read_sdc $::env(SDC_FILE)

write_figures $::env(RESULT_FILE) handoff [worst_slacks]
