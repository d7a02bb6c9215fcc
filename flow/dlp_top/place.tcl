# ----------------------------------------------------------------------------
# place.tcl : dlp_top port buffers, placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/dlp_top/setup.tcl
set input_db pdn
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------- Port buffers --
buffer_every_port $port_buffer

# ------------------------------------------------------------- North strip --
# The hit and fe_clk buffers are fenced into the strip rows above the
# partitions, and nothing else may enter them
set die    [$block getDieArea]
set core   [$block getCoreArea]
set strip  [odb::dbRegion_create $block north_strip]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_low [expr {[$core yMax] - $strip_rows * $row_height}]
odb::dbBox_create $strip [$core xMin] $strip_low [$core xMax] [$core yMax]
$strip setRegionType EXCLUSIVE
set strip_group [odb::dbGroup_create $strip north_strip]

set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(hit|fe_clk)\[} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      $strip_group addInst $inst
      incr fenced
    }
  }
}
puts "North strip: $fenced port buffers fenced"

# ---------------------------------------------------------- First placement --
global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------- Scan --
scan_stitch $build_dir/scan_chains.txt
global_connect

# ---------------------------------------------------------------- Placement --
global_placement -incremental -timing_driven -density $place_density
pull_port_buffers $port_buffer
estimate_parasitics -placement

# scan_en and test_mode are held by case analysis in the functional
# constraints, so their buffer trees need the case ports included
set placed [instance_names]
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
set before [instance_names]
repair_timing -setup -setup_margin $setup_margin
record_hold_cells $before place
puts "Fenced repair cells: [fence_new_cells $placed]"
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ Results --
# Utilization over the band under the partitions
estimate_parasitics -placement
set band_top [lindex [lsort -integer [lmap partition [instances_of $block_master] {[$partition getBBox] yMin}]] 0]
report_stage place {} [list [$core xMin] [$core yMin] [$core xMax] $band_top]
save_stage place
write_verilog $build_dir/place.v
