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
# The release register, found by its name without escapes
proc release_register {release} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${release}\$*" [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no release register $release"
}

# Each domain's reset leaves its release register through the test mode's
# bypass mux, and synthesis may invert it on the way. The reset net is the
# net behind the register, through buffers, inverters and the mux, that
# reaches the most reset pins. The buffers that synthesis put behind it go,
# so that one tree takes every load, and the net stays whole through
# placement, which would otherwise buffer it into a chain of some twenty
# cells.
proc reset_root_net {release} {
  set block [ord::get_db_block]
  set nets [list [[[release_register $release] findITerm Q] getNet]]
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

# The partitions' scan inputs likewise, from each port's buffer to the
# partition pin that it feeds. The first placement has lined these wires
# with pairs of inverters already, and those go first.
set partition_repeaters 0
set partition_inputs 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL" ||
      [llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  set source [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set net [[$source findITerm X] getNet]
  set chain {}
  set chain_nets {}
  set inverted 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set net [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    lappend chain $inst
    lappend chain_nets $net
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || ![[[$load getInst] getMaster] isBlock] || $inverted} {
    continue
  }
  if {[llength $chain] > 0} {
    $load disconnect
    foreach inst $chain {
      odb::dbInst_destroy $inst
    }
    foreach net $chain_nets {
      odb::dbNet_destroy $net
    }
    $load connect [[$source findITerm X] getNet]
  }
  incr partition_repeaters [repeat_wire [[$source findITerm X] getNet] $load [port_location $bterm] \
                              [iterm_location $load] $scan_repeater_cell $scan_repeater_step scan_in_repeater_$bit]
  incr partition_inputs
}
puts "Partition scan inputs: $partition_inputs, $partition_repeaters repeaters"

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

# ----------------------------------------------------- Partition releases --
# The placer leaves a partition's release register halfway between the
# reset synchronizer and the partition, since both nets have two pins. The
# register and the cells between it and the partition's reset pin go just
# below that pin, so that the release enters the partition on a short wire
# and crosses the band as data a cycle ahead.
set release_moves 0
foreach {release net_name} $reset_nets {
  if {![string match *_part_release* $release]} {
    continue
  }
  set net [$block findNet $net_name]
  set target NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set target $iterm
    }
  }
  if {$target eq "NULL"} {
    error "$release drives no partition pin"
  }
  set flop [release_register $release]
  lassign [iterm_location $target] x y
  set y [expr {[[[$target getInst] getBBox] yMin] - round($release_gap * [$block getDefUnits])}]
  # The cells from the register's output to the pin: the bypass mux, and
  # any buffer or inverter that synthesis put beside it
  set cells [list $flop]
  set nets [list [[$flop findITerm Q] getNet]]
  set reached 0
  while {[llength $nets] > 0 && [llength $cells] < 6} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set reached 1
      } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} [[$inst getMaster] getName]] && $inst ni $cells} {
        lappend cells $inst
        lappend nets [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      }
    }
  }
  if {!$reached} {
    error "$release: no path of buffers and muxes from its register to the partition pin"
  }
  foreach cell $cells {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight]}]
    incr release_moves
  }
  puts [format "%s: %d cells below the partition pin at %.0f, %.0f um" $release [llength $cells] \
          [microns $x] [microns $y]]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------ Clock gate copies --
# Registers of one bank in runs along x, split where two neighbours lie
# more than a gap apart. Each run is {loads x y}, in database units.
proc bank_runs {loads gap} {
  set dbu [[ord::get_db_block] getDefUnits]
  set located {}
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    lappend located [list $iterm $x $y]
  }
  set runs {}
  set run {}
  set last_x ""
  foreach item [lsort -integer -index 1 $located] {
    lassign $item iterm x y
    if {$last_x ne "" && $x - $last_x > $gap * $dbu} {
      lappend runs $run
      set run {}
    }
    lappend run $item
    set last_x $x
  }
  lappend runs $run
  set result {}
  foreach run $runs {
    set sum_x 0
    set sum_y 0
    foreach item $run {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    lappend result [list [lmap item $run {lindex $item 0}] \
                      [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]]
  }
  return $result
}

# A bank whose registers lie in runs far apart (a lane's queue entry holds
# its request rows by the crossbar and its bases by the lane's FIFO) gets a
# copy of its gate at each further run, on the same clock, enable and test
# enable. Every run then hangs on a gate of its own, and no clock wire
# crosses the band between the runs.
set gate_copies 0
foreach gate [instances_of $clock_gate_master] {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set runs [bank_runs $loads $gate_copy_gap]
  set wrapper [regsub {\.u_cell$} [$gate getName] {}]
  set master [$gate getMaster]
  for {set index 1} {$index < [llength $runs]} {incr index} {
    lassign [lindex $runs $index] run_loads x y
    set copy [odb::dbInst_create $block $master ${wrapper}_run$index.u_cell]
    foreach pin {CLK GATE SCE} {
      set net  [[$gate findITerm $pin] getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $held
    }
    set gated_net [odb::dbNet_create $block ${wrapper}_run${index}_gated]
    [$copy findITerm GCLK] connect $gated_net
    foreach iterm $run_loads {
      $iterm disconnect
      $iterm connect $gated_net
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr gate_copies
    puts [format "Gate copy %s: %d of %d registers at %.0f %.0f um" [$copy getName] [llength $run_loads] \
            [llength $loads] [microns $x] [microns $y]]
  }
}
puts "Clock gate copies: $gate_copies"

# -------------------------------------------------------------- Spare cells --
# Placed after the chains are stitched, so that no spare joins them, and
# ahead of the reset trees, which take the spare flops' resets. The islands
# cover the band under the partitions.
source flow/common/spares.tcl
set spare_top [lindex [lsort -real [lmap partition [instances_of $block_master] {microns [[$partition getBBox] yMin]}]] 0]
place_spare_cells [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] $spare_top] \
  {*}$spare_pitch $spare_hot_spots $spare_halo $build_dir/spares.txt \
  [$block findNet [dict get $reset_nets {u_crg.core_band_release\[1\]}]]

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

  # The inverter that drives a reset net, and any buffer that the first
  # placement put in front of it, can stand far from the bypass mux, since
  # the net's loads pull them across the band. Left 250 um away, they put
  # 0.27 ns between the mux and the tree, on the reset path into the
  # partitions' clock gate enables. They go back beside the cell that feeds
  # them, and the tree's root with them.
  set chain {}
  set cell [[driver_iterm $net] getInst]
  while {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] && ![$cell isDoNotTouch]} {
    set input [[$cell findITerm A] getNet]
    set feed  [driver_iterm $input]
    if {$feed eq "NULL"} {
      set chain {}
      break
    }
    lappend chain $cell
    set cell [$feed getInst]
    if {[llength [$input getITerms]] > 2} {
      break
    }
  }
  foreach inst $chain {
    $inst setLocation {*}[$cell getLocation]
  }
  lassign [iterm_location [driver_iterm $net]] x y
  set prefix [string trim [regsub -all {[^A-Za-z0-9]+} $release _] _]_tree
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
