# ----------------------------------------------------------------------------
# write_view.tcl : partition view with plain checks, as once written
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)

foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $build_dir/eco.odb
source $rc_settings
read_spef $build_dir/abstract_$corner.spef

set ::clock_tree_built 1
read_sdc $build_dir/abstract.sdc
set_propagated_clock [all_clocks]

# Every arc without derates, the checks too
foreach edge {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $edge $kind 1.0
  }
}
write_timing_model -library_name dlp_part_$corner $::env(LIB_FILE)
