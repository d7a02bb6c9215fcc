# ----------------------------------------------------------------------------
# groute.tcl : global route, repair, antenna diodes and fill
# ----------------------------------------------------------------------------

source flow/$::env(DESIGN)/setup.tcl
set input_db     cts
set timing_modes {func shift}
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/report.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------- Block antennas --
# The partition's abstract carries no antenna figures, so a diode stands
# beside each of its inputs and each gate that it drives
if {[info exists block_master]} {
  set diodes [protect_block_pins $block_master $antenna_diode]
  puts "Block antennas: $diodes diodes"
  global_connect
  detailed_placement
}

# ------------------------------------------------------------ Clock trunks --
# Double width and spacing on the hand-placed trunks of the top
if {[info exists trunk_net_pattern]} {
  create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
  foreach net [$block getNets] {
    if {[string match $trunk_net_pattern [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}

# ------------------------------------------------------------ Global route --
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/groute.congestion.rpt

# ------------------------------------------------------------------ Repair --
estimate_parasitics -global_routing
report_stage groute_pre $timing_scenes
set placed [instance_names]
repair_design -case_ports
sram_hold_margin on
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
sram_hold_margin off
record_hold_cells $placed groute cts
puts "Fenced repair cells: [fence_new_cells $placed]"
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

# ---------------------------------------------------------------- Antennas --
set placed [instance_names]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
puts "Fenced antenna cells: [fence_new_cells $placed]"
detailed_placement
global_connect

# -------------------------------------------------------------------- Fill --
# Plain fill cells only, placed ahead of detailed routing. Decap cells break
# the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------ Results --
estimate_parasitics -global_routing
report_stage groute $timing_scenes
check_antennas -report_file $build_dir/groute.antenna.rpt
save_stage groute
