# ----------------------------------------------------------------------------
# timing_view.tcl : timing view with derated checks and plain delays
# ----------------------------------------------------------------------------

# The level above derates the view's delay arcs, but set_timing_derate there
# leaves check arcs alone. So the setup, hold and clock checks are written
# under the constraints' own derates, as a flat analysis times the paths
# from each port to its registers and clock gates, and every delay arc is
# written plain, so that it is derated once, where the view is used. Call
# with the constraints read and their derates still in force.
proc write_timing_view {library lib_file} {
  write_timing_model -library_name $library $lib_file.checks

  foreach edge {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $edge $kind 1.0
    }
  }
  write_timing_model -library_name $library $lib_file.delays

  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  if {[catch {exec $python flow/common/view_checks.py --delays $lib_file.delays --checks $lib_file.checks \
                --output $lib_file.part 2>@1} message]} {
    error "view checks not merged into $lib_file: $message"
  }
  puts $message
  file rename -force $lib_file.part $lib_file
  file delete $lib_file.checks $lib_file.delays
}
