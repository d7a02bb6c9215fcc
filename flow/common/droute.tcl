# ----------------------------------------------------------------------------
# droute.tcl : detailed route, antenna check and routed timing
# ----------------------------------------------------------------------------

source flow/$::env(DESIGN)/setup.tcl
set input_db     groute
set timing_modes {func shift}
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/report.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------- Detailed route --
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter $droute_end_iter -verbose 0

# A round of diodes where the routed wires still break the antenna rules
set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter $droute_end_iter -verbose 0
  set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]
}
global_connect
save_stage route

# ------------------------------------------------------------ Routed timing --
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage route $timing_scenes
route_checks $build_dir/route.checks.txt $antennas
