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

# ------------------------------------------------------------- Reset nets --
# Each domain's reset leaves its release register through the test mode's
# bypass mux, and synthesis may invert it on the way. The reset net is the
# net behind the register, through buffers, inverters and the mux, that
# reaches the most reset pins. The buffers that synthesis put behind it go,
# so that one tree takes every load, and the net stays whole through
# placement, which would otherwise buffer it into a chain of some twenty
# cells.
proc reset_root_net {release} {
  set block [ord::get_db_block]
  set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "${release}\$*"] 0]
  if {$flop eq ""} {
    error "no release register $release"
  }
  set nets [list [[[$block findInst $flop] findITerm Q] getNet]]
  set best NULL
  set best_count 0
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "RESET_B" || [[$inst getMaster] isBlock]} {
        incr count
      } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        lappend nets [[$inst findITerm $output] getNet]
      }
    }
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  if {$best eq "NULL"} {
    error "no reset pin behind $release"
  }
  return $best
}

set reset_nets {}
foreach release $reset_releases {
  set net [reset_root_net $release]
  set nets [list $net]
  set buffers {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers $buffers
  }
  set net [reset_root_net $release]
  $net setDoNotTouch 1
  lappend reset_nets $release [$net getName]
  puts "$release: [llength $buffers] buffers of synthesis removed from [$net getName]"
}

# ---------------------------------------------------------- First placement --
global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------- Scan --
scan_stitch $build_dir/scan_chains.txt
global_connect

# Repeated wires between the scan ports and their chain ends, laid before
# the timing-driven placement can line them with small inverters
source flow/common/clock.tcl
scan_port_repeaters $scan_repeater_cell $scan_repeater_step

# scan_en likewise, behind its port buffer, once the chains are stitched
set scan_en_net [[[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm X] getNet]
set nets [list $scan_en_net]
set buffers {}
while {[llength $nets] > 0} {
  set nets [lassign $nets next]
  foreach iterm [$next getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers $buffers
}
set scan_en_net [[[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm X] getNet]
$scan_en_net setDoNotTouch 1
lappend reset_nets scan_en [$scan_en_net getName]
puts "scan_en: [llength $buffers] buffers of synthesis removed from [$scan_en_net getName]"

# ---------------------------------------------------------------- Placement --
global_placement -incremental -timing_driven -density $place_density
pull_port_buffers $port_buffer
estimate_parasitics -placement

# -------------------------------------------------------------- Spare cells --
# Placed after the chains are stitched, so that no spare joins them, and
# ahead of the reset trees, which take the spare flops' resets. The islands
# cover the band under the partitions.
source flow/common/spares.tcl
set spare_top [lindex [lsort -real [lmap partition [instances_of $block_master] {microns [[$partition getBBox] yMin]}]] 0]
place_spare_cells [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] $spare_top] \
  {*}$spare_pitch $spare_hot_spots $spare_halo $build_dir/spares.txt \
  [$block findNet [dict get $reset_nets u_crg.core_release]]

# ------------------------------------------------------------ Reset trees --
# A balanced tree on each reset net, with its root by the bypass mux, and on
# scan_en behind its port buffer. The tree cells and nets are held, so that
# repair does not chain them again. scan_en is constant in both modes, so
# repair sees no slew on it, and its net to the clock gates' test enables
# reached 3.2 ns at sign-off.
foreach {release net_name} $reset_nets {
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_location $iterm] x y
      set x [microns $x]
      set y [microns $y]
      lappend loads [list [sta_pin $iterm] $x $y $y]
    }
  }
  lassign [iterm_location [driver_iterm $net]] x y
  set prefix [string map {. _} $release]_tree
  set tree [build_buffer_tree $loads $reset_tree_cells $reset_root_cell $fanout_limit $prefix [microns $x] [microns $y]]
  foreach cell $tree {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
  }
  [[[lindex $tree end] findITerm A] getNet] setDoNotTouch 1

  # The root's own net spans the band where it has few loads, and repair
  # gives it repeaters
  [[[lindex $tree end] findITerm X] getNet] setDoNotTouch 0
  puts [format "%s: %d loads, %d buffers in %d levels" $release [llength $loads] [llength $tree] \
          [tree_depth [lindex $tree end]]]
}

estimate_parasitics -placement

# scan_en and test_mode are held by case analysis in the functional
# constraints, so their buffer trees need the case ports included
set placed [instance_names]
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
record_hold_cells $placed place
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
