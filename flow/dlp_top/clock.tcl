# ----------------------------------------------------------------------------
# clock.tcl : dlp_top H-tree trunks, leaf trees and macro clock leads
# ----------------------------------------------------------------------------

source flow/dlp_top/setup.tcl
set input_db     place
set timing_modes {func shift}
set tree_built   0
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set width   [expr {$core_ux - $core_lx}]

set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                  [instances_of $block_master]]
set fifos      [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                  [instances_of $fifo_master]]
set band_top   [microns [[[lindex $partitions 0] getBBox] yMin]]
set fifo_top   [microns [[[lindex $fifos 0] getBBox] yMax]]

# --------------------------------------------------------------- Root cells --
# The root muxes and the divider stand beside the clk_core pin at the
# southwest corner, so that the three trees leave from one place
set root_x [expr {$core_lx + $root_offset}]
set root_y [expr {$core_ly + $root_offset}]
set index 0
foreach name $root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "root cell $name not found"
  }
  $inst setLocation [expr {round(($root_x + $index * $root_pitch) * $dbu)}] [expr {round($root_y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach name $root_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement

# ------------------------------------------------------------- Clock gates --
# Each gate stands at the middle of the registers that it clocks, so that
# the tree under it spans only its bank. Banks that placement found in runs
# far apart have a copy of the gate at each run by now.
set gates [instances_of $clock_gate_master]
set gated_roots {}
set widest_bank 0.0
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "clock gate [$gate getName] clocks nothing"
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set widest_bank [expr {max($widest_bank, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu)}]
  set master [$gate getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $loads] - [$master getHeight] / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The gate's output is weak, and the tree builder sizes its first cell
  # for the wire behind it (up to a buf_16, 0.30 ns of slew at the gate).
  # A small buffer beside the gate takes the whole gated net.
  set gated_net [[$gate findITerm GCLK] getNet]
  set base [regsub {\.u_cell$} [$gate getName] {}]
  set driver [make_clock_cell $gated_root_buffer $base.gated_clock $gated_net \
                [expr {double($x + [$master getWidth]) / $dbu}] [expr {double($y) / $dbu}]]
  $gated_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [output_net $driver]
  }
  lappend gated_roots [output_net $driver]
}
detailed_placement
puts [format "Clock gates placed: %d, widest bank %.0f um along x" [llength $gates] $widest_bank]

# ----------------------------------------------------------- Divider loads --
# Each divider drives its root mux alone. Its loads in the crossing counter
# take a buffer beside it, since their wire slowed the divided clock's edge
# at the root to over 1 ns at the slow corner.
foreach name $root_dividers {
  set divider [$block findInst $name]
  set loads {}
  foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match u_crg.u_*_mux.u_cell [[$iterm getInst] getName]]} {
      lappend loads [sta_pin $iterm]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [iterm_location [$divider findITerm Q]] x y
  set label crg_[expr {[string match *fe_div* $name] ? "fe" : "link"}]_divider_load
  insert_buffer -load_pins $loads -buffer_cell $divider_buffer -buffer_name $label -net_name $label \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $root_pitch}]]
}

# ------------------------------------------------------------ Root drivers --
# A strong driver beside each root mux takes the trunk or, for pclk, the
# wire to its tree, so that the mux and the delay cells ahead of the driver
# see only short nets
foreach clock {clk_core clk_fe clk_link pclk} {
  set mux [$block findInst [dict get $root_muxes $clock]]
  set loads [lmap iterm [[[$mux findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
  lassign [iterm_location [$mux findITerm X]] x y
  set driver [insert_buffer -load_pins $loads -buffer_cell $trunk_buffer \
                -buffer_name clock_trunk_${clock}_root_0 -net_name clock_trunk_${clock}_root_0_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - $root_pitch}]]]
  # The tool numbers the new cell's name, and later steps look it up by name
  $driver rename clock_trunk_${clock}_root_0
  [output_net $driver] setSigType CLOCK
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ FIFO clocks --
# The FIFO clock pins come off their nets, to be hung back on the trees with
# their lead once the trees stand
set detached [detach_macro_clocks $fifo_master {A_CLK B_CLK}]

# ------------------------------------------------------------------ Trunks --
# A repeated wire from a net to a point, first along y and then along x,
# with a cell every step. Returns the net at the far end.
proc run_trunk {net from to step prefix} {
  global trunk_buffer trunk_cells
  lassign $from x0 y0
  lassign $to   x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int(ceil($length / $step)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
      set y $y1
    }
    set cell [make_clock_cell $trunk_buffer "${prefix}_$i" $net $x $y]
    lappend trunk_cells $cell
    set net [output_net $cell]
  }
  return $net
}

# A branching cell at a point, fed from a net
proc trunk_node {net x y name} {
  global trunk_buffer trunk_cells
  set cell [make_clock_cell $trunk_buffer $name $net $x $y]
  lappend trunk_cells $cell
  return [output_net $cell]
}

# One H-tree from a root net: a trunk east to the middle of the band, two
# branches to its quarters and four to its eighths, which lie under the
# middles of the partitions. Each of these feeds a tap for its partition
# (where asked) and two leaf taps for the band regions at either side, one
# for each eighth of the band.
# Returns {leaf tap nets} {partition tap nets}.
proc build_htree {clock root_net y partitions with_partitions with_leaves} {
  global core_lx width band_top trunk_step tap_buffer trunk_cells trunk_eighth_nodes
  set root_iterm [driver_iterm $root_net]
  lassign [iterm_location $root_iterm] root_x root_y
  set dbu [[ord::get_db_block] getDefUnits]
  set start [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

  set middle_x [expr {$core_lx + $width / 2}]
  set net [run_trunk $root_net $start [list $middle_x $y] $trunk_step clock_trunk_${clock}_root]
  set middle [trunk_node $net $middle_x $y clock_trunk_${clock}_middle]

  set leaves {}
  set taps   {}
  foreach half {0 1} {
    set quarter_x [expr {$core_lx + $width * (2 * $half + 1) / 4}]
    set net [run_trunk $middle [list $middle_x $y] [list $quarter_x $y] $trunk_step clock_trunk_${clock}_h$half]
    set quarter [trunk_node $net $quarter_x $y clock_trunk_${clock}_q$half]
    foreach side {0 1} {
      set eighth [expr {2 * $half + $side}]
      set eighth_x [expr {$core_lx + $width * (2 * $eighth + 1) / 8}]
      set net [run_trunk $quarter [list $quarter_x $y] [list $eighth_x $y] $trunk_step clock_trunk_${clock}_e$eighth]
      if {$trunk_eighth_nodes} {
        set node [trunk_node $net $eighth_x $y clock_trunk_${clock}_n$eighth]
      } else {
        set node $net
      }

      if {$with_partitions} {
        set partition [lindex $partitions $eighth]
        set pin [$partition findITerm $clock]
        lassign [iterm_location $pin] pin_x pin_y
        # The tap stands on the trunk and drives the drop to the pin, which
        # keeps that wire off the quarter node's load
        set tap [make_clock_cell $tap_buffer clock_tap_${clock}_part$eighth $node \
                   [expr {double($pin_x) / $dbu}] $y]
        lappend trunk_cells $tap
        $pin disconnect
        $pin connect [output_net $tap]
        lappend taps [output_net $tap]
      }
      if {!$with_leaves} {
        continue
      }
      foreach region {0 1} {
        set leaf_index [expr {2 * $eighth + $region}]
        set leaf_x [expr {$core_lx + $width * (4 * $eighth + 2 * $region + 1) / 16}]
        set leaf [make_clock_cell $tap_buffer clock_tap_${clock}_$leaf_index $node $leaf_x $y]
        lappend trunk_cells $leaf
        lappend leaves [output_net $leaf]
      }
    }
  }
  return [list $leaves $taps]
}

# Sinks of a root net onto the leaf tap of their eighth of the band
proc move_sinks_to_leaves {root_net leaves} {
  global core_lx width
  set dbu [[ord::get_db_block] getDefUnits]
  set moved 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[string match clock_trunk_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [iterm_location $iterm] x y
    set region [expr {int((double($x) / $dbu - $core_lx) / ($width / 8.0))}]
    set region [expr {min(max($region, 0), 7)}]
    $iterm disconnect
    $iterm connect [lindex $leaves $region]
    incr moved
  }
  return $moved
}

set trunk_cells {}
set leaf_nets   {}
foreach clock {clk_core clk_fe clk_link} offset $trunk_offsets {
  set driver [$block findInst clock_trunk_${clock}_root_0]
  lappend trunk_cells $driver
  set root_net [output_net $driver]
  set y [expr {$fifo_top + $offset}]
  lassign [build_htree $clock $root_net $y $partitions [expr {$clock ne "clk_link"}] \
            [expr {$clock ne "clk_fe"}]] leaves taps
  set moved 0
  if {[llength $leaves] > 0} {
    set moved [move_sinks_to_leaves $root_net $leaves]
  }

  # A leaf tap over a stretch of band without sinks of this clock goes again
  set kept {}
  foreach net $leaves {
    if {[llength [$net getITerms]] > 1} {
      lappend kept $net
    } else {
      set cell [[driver_iterm $net] getInst]
      set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $cell]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
  }
  set leaves $kept
  puts "Trunk $clock: [llength $leaves] leaf taps, [llength $taps] partition taps, $moved sinks moved"
  lappend leaf_nets {*}$leaves
}
foreach cell $trunk_cells {
  [output_net $cell] setSigType CLOCK
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ Root delays --
# In the functional mode the divided clocks leave their muxes one register
# delay after clk_core. In the shift mode their muxes take clk_core straight
# from the pin. Cells ahead of the muxes' shift inputs make up the register
# in that mode. Cells behind the clk_core mux make it up in both, short of
# the lag that clk_fe keeps at the partitions' pins, so the divided trunks
# start that lag after clk_core in either mode.
set_propagated_clock [all_clocks]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

proc trunk_start {clock scene} {
  set pin [get_pins clock_trunk_${clock}_root_0/X]
  if {[string match shift_* $scene]} {
    set_mode shift
    set value [rise_arrival $pin clk_core $scene]
    set_mode func
    return $value
  }
  return [rise_arrival $pin $clock $scene]
}

set shift_inputs {}
foreach clock {clk_fe clk_link pclk} {
  lappend shift_inputs [[$block findInst [dict get $root_muxes $clock]] findITerm A1]
}
set cells [pad_clock $shift_inputs \
             {expr {[trunk_start clk_link func_slow] - [trunk_start clk_link shift_slow]}} \
             $root_delay_target $root_delay_limit $root_delay_coarse $root_delay_buffer $root_delay_step \
             clock_shift_delay $root_x [expr {$root_y + $root_pitch}]]
lappend trunk_cells {*}$cells

set core_mux [$block findInst [dict get $root_muxes clk_core]]
set core_loads [lmap iterm [[[$core_mux findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set cells [pad_clock $core_loads \
             {expr {[trunk_start clk_link func_slow] - [trunk_start clk_core func_slow] - $::partition_fe_lag}} \
             $root_delay_target $root_delay_limit $root_delay_coarse $root_delay_buffer $root_delay_step \
             clock_root_delay $root_x [expr {$root_y + 2 * $root_pitch}]]
lappend trunk_cells {*}$cells
detailed_placement
estimate_parasitics -placement

# Repair steps keep their hands off the trunks from here on
foreach cell $trunk_cells {
  $cell setDoNotTouch 1
}

# -------------------------------------------------------------- Leaf trees --
# The tree builder grows a tree under each leaf tap and under pclk, and
# leaves the hand-placed trunks alone
set pclk_net [output_net [$block findInst clock_trunk_pclk_root_0]]
set tree_nets [concat [lmap net $leaf_nets {$net getName}] [$pclk_net getName]]
set skipped {}
foreach cell $trunk_cells {
  set net [output_net $cell]
  if {$net ni $leaf_nets} {
    lappend skipped [$net getName]
  }
}
set_cts_config -skip_nets $skipped

# The tree builder aims its slew at the registers alone. A net inside a tree
# that the estimate put at 0.20 ns came out at 0.276 ns once routed and
# extracted at the slow corner, so each tree cell whose loads see more than
# the aim takes the next size up. Held cells keep their size.
proc size_up_tree_cells {cells} {
  global clock_buffers tree_slew_aim
  set_mode func
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    foreach inst $cells {
      set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $clock_buffers] - 1 || [$inst isDoNotTouch]} {
        continue
      }
      set worst 0.0
      foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [sta_pin $iterm]
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
      if {$worst > $tree_slew_aim} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$index + 1}]]]
        incr resized
      }
    }
    estimate_parasitics -placement
    puts "Tree slew round $round: $resized cells sized up"
    if {$resized == 0} {
      break
    }
  }
}

# Trees behind the gates first, so that the leaf trees balance the free
# registers against them
set gated_nets [lmap net $gated_roots {$net getName}]
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis \
    -clk_nets                     $gated_nets \
    -buf_list                     $gated_tree_buffers \
    -root_buf                     $gated_root_buffer \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $gated_cluster_diameter \
    -max_skew                     $clock_max_skew \
    -max_slew                     $clock_max_slew
}

# Nets and cells behind the gates, from the gate to the registers
set gated_tree  [dict create]
set gated_cells {}
set queue [lmap gate $gates {[$gate findITerm GCLK] getNet}]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set gated_tree [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $clock_buffers} {
      if {![$inst isDoNotTouch]} {
        lappend gated_cells $inst
      }
      lappend queue [output_net $inst]
    }
  }
}

# The gated trees are sized before the leaf trees balance against them.
# The leaf trees would otherwise balance by sizing every cell behind the
# gates up to a buf_16 (1,523 of them), so those cells are held while the
# leaf trees are built.
estimate_parasitics -placement
size_up_tree_cells $gated_cells
detailed_placement
foreach cell $gated_cells {
  $cell setDoNotTouch 1
}
clock_tree_synthesis \
  -clk_nets                     $tree_nets \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew                     $clock_max_skew \
  -max_slew                     $clock_max_slew
foreach cell $gated_cells {
  $cell setDoNotTouch 0
}
estimate_parasitics -placement
set held [dict create]
foreach cell $gated_cells {
  dict set held [$cell getName] 1
}
set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![dict exists $held [$inst getName]]} {
    lappend tree_cells $inst
  }
}
size_up_tree_cells $tree_cells
detailed_placement
estimate_parasitics -placement

# The search for a macro clock feed, as the shared one but never behind a
# gate, where the macro would stop with its bank's enable
proc tree_net_near {clock scene target x y reach fanout_limit} {
  global clock_buffers gated_tree
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set best ""
  set best_error 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $gated_tree [$net getName]]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] - 1 >= $fanout_limit} {
      continue
    }
    if {[[[$driver getInst] getMaster] getName] ni $clock_buffers || [string match *_clock [$net getName]]} {
      continue
    }
    lassign [iterm_location $driver] net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > $reach * $dbu} {
      continue
    }
    set arrival [rise_arrival [sta_pin $driver] $clock $scene]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# ------------------------------------------------------------ Leaf delays --
# In the shift mode every register runs on clk_core, so the short pclk tree
# waits for the band's clk_core registers. In the functional mode each
# clk_link leaf tree waits for the clk_core registers of its own eighth of
# the band, whose tree is deeper.
set core_registers [register_clock_pins clk_core]

# The band's clk_core leaf trees wait for the partitions' own registers,
# which sit behind the partitions' internal trees
set part_latency [view_clock_latency [dict get $block_libs slow] clk_core]
set part_pins [lmap partition $partitions {sta_pin [$partition findITerm clk_core]}]
proc partition_arrival {} {
  global part_pins part_latency
  return [expr {[mean_arrival $part_pins clk_core func_slow] + $part_latency}]
}
puts [format "Partition registers: %.3f ns inside, %.3f ns in all" $part_latency [partition_arrival]]
foreach net $leaf_nets {
  set core_tap [[driver_iterm $net] getInst]
  if {![string match clock_tap_clk_core_* [$core_tap getName]]} {
    continue
  }
  set region_registers [sinks_below [sta_pin [$core_tap findITerm X]]]
  lassign [iterm_location [$core_tap findITerm A]] x y
  pad_clock [list [$core_tap findITerm A]] \
    {expr {[partition_arrival] - [mean_arrival $region_registers clk_core func_slow]}} \
    $leaf_delay_target $leaf_delay_limit $root_delay_coarse $root_delay_buffer $root_delay_step \
    clock_core_delay_[lindex [split [$core_tap getName] _] end] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
set core_registers [register_clock_pins clk_core]

set pclk_mux [$block findInst [dict get $root_muxes pclk]]
set pclk_registers [sinks_below [sta_pin [$pclk_mux findITerm X]]]
set pclk_loads [lmap iterm [[[$pclk_mux findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
pad_clock $pclk_loads \
  {expr {[mean_arrival $core_registers clk_core shift_slow] - [mean_arrival $pclk_registers clk_core shift_slow]}} \
  $leaf_delay_target $leaf_delay_limit $root_delay_coarse $root_delay_buffer $root_delay_step \
  clock_pclk_delay [expr {$root_x + $root_pitch}] [expr {$root_y + 3 * $root_pitch}]

foreach net $leaf_nets {
  set link_tap [[driver_iterm $net] getInst]
  if {![string match clock_tap_clk_link_* [$link_tap getName]]} {
    continue
  }
  set index [lindex [split [$link_tap getName] _] end]
  set core_tap [$block findInst clock_tap_clk_core_$index]
  set link_registers [sinks_below [sta_pin [$link_tap findITerm X]]]
  set region_registers [sinks_below [sta_pin [$core_tap findITerm X]]]
  if {[llength $link_registers] == 0 || [llength $region_registers] == 0} {
    puts "clock_link_delay_$index: no registers to match on this tap"
    continue
  }
  lassign [iterm_location [$link_tap findITerm A]] x y
  pad_clock [list [$link_tap findITerm A]] \
    {expr {[mean_arrival $region_registers clk_core func_slow] - [mean_arrival $link_registers clk_link func_slow]}} \
    $leaf_delay_target $leaf_delay_limit $root_delay_coarse $root_delay_buffer $root_delay_step \
    clock_link_delay_$index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
# Each lane_clk inverter hangs on its leaf tap ahead of the tree. Cells in
# front of it put the forwarded edge after the lane's output registers, as
# the lane budget assumes.
foreach fifo $fifos {
  regexp {g_lane\\?\[(\d+)\\?\]} [$fifo getName] -> lane
  set inverter [$block findInst "g_lane\\\[$lane\\\].u_link.u_lane_clk.u_cell"]
  if {$inverter eq "NULL"} {
    set inverter [$block findInst "g_lane\[$lane\].u_link.u_lane_clk.u_cell"]
  }
  if {$inverter eq "NULL"} {
    error "no lane_clk inverter for lane $lane"
  }
  set lane_registers {}
  foreach port [port_bits lane_data] {
    regexp {\[(\d+)\]} $port -> bit
    if {$bit / 16 == $lane} {
      foreach start [get_fanin -to [get_ports $port] -startpoints_only] {
        if {[string match */CLK [get_full_name $start]]} {
          lappend lane_registers $start
        }
      }
    }
  }
  set input [$inverter findITerm A]
  lassign [iterm_location $input] x y
  pad_clock [list $input] \
    {expr {[mean_arrival $lane_registers clk_link func_slow] + $lane_clock_lag - [rise_arrival [sta_pin $input] clk_link func_slow]}} \
    $leaf_delay_target $leaf_delay_limit $root_delay_coarse $root_delay_buffer $root_delay_step \
    clock_lane_delay_$lane [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]

  # At 175 MHz half a lane period leaves the outputs 0.21 ns after the
  # serializers' 5.3 ns, against about 0.39 ns that the registers and port
  # buffers take. The forwarded edge is therefore delayed behind the
  # inverter as well, from the outputs' hold margin of about 5 ns.
  set output [$inverter findITerm Y]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "lane_clk inverter of lane $lane drives [llength $loads] pins, not its port buffer alone"
  }
  set load_pin [sta_pin [lindex $loads 0]]
  set output_pin [sta_pin $output]
  lassign [iterm_location [lindex $loads 0]] x y
  pad_clock $loads \
    [list expr "$lane_clock_delay - (\[fall_arrival $load_pin clk_link func_slow\] - \[fall_arrival $output_pin clk_link func_slow\])"] \
    $leaf_delay_target $leaf_delay_limit $root_delay_coarse $root_delay_buffer $root_delay_step \
    clock_lane_forward_$lane [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------ Partition clocks --
# clk_fe must reach each partition's pin partition_fe_lag after clk_core,
# so that the partition's own clk_fe lag holds at the top as well. The root
# gives most of it, and a pad at each tap the rest. The clock cells are held
# first, so that their nets are estimated as clock nets from here on.
hold_clock_cells $held_clock_cells
estimate_parasitics -placement
foreach partition $partitions {
  set fe_pin   [sta_pin [$partition findITerm clk_fe]]
  set core_pin [sta_pin [$partition findITerm clk_core]]
  set tap [[driver_iterm [[$partition findITerm clk_fe] getNet]] getInst]
  lassign [iterm_location [$tap findITerm A]] x y
  pad_clock [list [$tap findITerm A]] \
    [list expr "\[rise_arrival $core_pin clk_core func_slow\] - \[rise_arrival $fe_pin clk_fe func_slow\] + $partition_fe_lag"] \
    $leaf_delay_target $leaf_delay_limit $root_delay_buffer $root_delay_buffer $root_delay_step \
    clock_fe_delay_[$partition getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ FIFO leads --
set fifo_pads 0
# Each FIFO port's clock pin takes a buffer off its own clock's leaf tree,
# where it arrives the lead ahead of the registers on that port
foreach fifo $fifos {
  foreach {pin clock} {A_CLK clk_core B_CLK clk_link} {
    set items {}
    foreach item $detached {
      if {[lindex $item 0] eq $fifo && [lindex $item 1] eq $pin} {
        lappend items $item
      }
    }
    set port [string index $pin 0]
    set inputs {}
    set outputs {}
    foreach iterm [$fifo getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![string match ${port}_* [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [sta_pin $iterm]
      } else {
        lappend inputs [sta_pin $iterm]
      }
    }
    set neighbours {}
    if {[llength $outputs] > 0} {
      set neighbours [fanout_register_clock_pins $outputs]
    }
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[string match */CLK [get_full_name $start]]} {
        lappend neighbours $start
      }
    }
    set feed [hang_macro_clocks $items $clock [dict get $fifo_clock_lead $pin] $neighbours func_slow \
                $fifo_clock_reach $clock_fanout_limit $fifo_clock_buffer]

    # A lead beyond the limit is taken back with a buffer ahead of the
    # macro's own clock buffer, which may overshoot down to the least lead
    set clock_pin [sta_pin [$fifo findITerm $pin]]
    set macro_buffer [[driver_iterm [[$fifo findITerm $pin] getNet]] getInst]
    lassign [iterm_location [$macro_buffer findITerm A]] x y
    pad_clock [list [$macro_buffer findITerm A]] \
      [list expr "\[mean_arrival {$neighbours} $clock func_slow\] - \[rise_arrival $clock_pin $clock func_slow\] - $fifo_clock_lead_limit"] \
      0.0 2 $root_delay_buffer $root_delay_buffer $root_delay_step \
      clock_fifo_delay_[incr fifo_pads] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {$fifo_clock_lead_limit - $fifo_clock_lead_least}]
    lappend fifo_groups [list "[$fifo getName] $pin" $clock [sta_pin [$fifo findITerm $pin]]]
    lappend fifo_groups [list "[$fifo getName] $pin registers" $clock $neighbours]
  }
}
detailed_placement
estimate_parasitics -placement

# The leads hang on leaf nets that were sized without them. One such net
# at the FIFO of lane 2 read 0.272 ns at the slow corner once routed.
size_up_tree_cells [concat $tree_cells $gated_cells]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------ Report --
set part_pin_groups {}
foreach partition $partitions {
  foreach clock {clk_core clk_fe} {
    lappend part_pin_groups [list "[$partition getName] $clock pin" $clock [list [sta_pin [$partition findITerm $clock]]]]
  }
}
set gated_pins [dict create]
foreach gate $gates {
  foreach pin [sinks_below [sta_pin [$gate findITerm GCLK]]] {
    dict set gated_pins [get_full_name $pin] 1
  }
}
set gate_groups {}
foreach clock {clk_core clk_link pclk} {
  set gated {}
  set free {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $gated_pins [get_full_name $pin]]} {
      lappend gated $pin
    } else {
      lappend free $pin
    }
  }
  lappend gate_groups [list "$clock gated registers" $clock $gated] [list "$clock free registers" $clock $free]
}
report_clock_tree $build_dir/clock.summary.txt $timing_scenes [concat $part_pin_groups $gate_groups $fifo_groups]
set out [open $build_dir/clock.summary.txt a]
puts $out ""
foreach clock {clk_core clk_fe} {
  set latency [view_clock_latency [dict get $block_libs slow] $clock]
  set pins [lmap partition $partitions {sta_pin [$partition findITerm $clock]}]
  puts $out [format "%-36s %-12s %9.3f %9.3f" "partition $clock registers, latest" func_slow $latency \
               [expr {[lindex [arrival_spread $pins $clock func_slow] 2] + $latency}]]
}
close $out
report_cts -out_file $build_dir/clock.cts.rpt

# Repair steps keep their hands off the hand-built clock cells and nets
hold_clock_cells $held_clock_cells
save_stage clock
