# ----------------------------------------------------------------------------
# abstract.tcl : LEF and one corner's timing view of a routed block
# ----------------------------------------------------------------------------

source flow/common/settings.tcl
source flow/common/util.tcl
source flow/common/timing_view.tcl

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set design    $::env(DESIGN)

# One corner a session: with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $build_dir/$::env(INPUT_DB).odb

# The corner's wires first, as sign-off reads them, so that the port
# budgets pick their reference registers on the routed arrivals
source $rc_settings
read_corner_parasitics $corner $build_dir/abstract_$corner.spef

# The constraints come without set_driving_cell, which would add the
# driver's delay to every arc of the view. They are read with the tree in
# place, so that the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_view ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
