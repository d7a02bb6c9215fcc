# ----------------------------------------------------------------------------
# clock.tcl : dlp_part clock trees, store clock lead and clk_fe offset
# ----------------------------------------------------------------------------

source flow/dlp_part/setup.tcl
set input_db     place
set timing_modes {func shift}
set tree_built   0
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/clock.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------- Clock ports --
# The clock ports' buffers drive the trees' first branches, which a port
# buffer of the usual size left at 0.41 ns of slew
foreach port {clk_core clk_fe} {
  set inst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $clock_port_buffer]
  $inst setDoNotTouch 1
}
estimate_parasitics -placement

# ------------------------------------------------------------------- Trees --
# The store macros come off the tree while it is built, or the tree builder
# balances them against the registers and takes away their lead
set detached [detach_macro_clocks $store_master $store_clock_pins]

# ------------------------------------------------------------ Store shadow --
# The store macros block vertical wires below Metal5. Registers between
# them and the south edge, fed from a branch above the store, hung on wires
# twice their estimated length that run round its ends, and one leaf of r20
# reached 0.247 ns of slew there. These registers get a tree of their own,
# one from each end of the store, whose root the tree builder reaches from
# the open side column.
set store_low  1e12
set store_high -1e12
set store_west 1e12
set store_east -1e12
foreach inst [instances_of $store_master] {
  set box [$inst getBBox]
  set store_low  [expr {min($store_low, [$box yMin])}]
  set store_high [expr {max($store_high, [$box yMax])}]
  set store_west [expr {min($store_west, [$box xMin])}]
  set store_east [expr {max($store_east, [$box xMax])}]
}
set dbu [$block getDefUnits]
set core_net [[[[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst] findITerm X] getNet]
proc in_shadow {iterm} {
  global store_low store_west store_east
  lassign [iterm_location $iterm] x y
  return [expr {$y < $store_low && $x > $store_west && $x < $store_east}]
}
set shadow_nets [list $core_net]
foreach gate [instances_of $clock_gate_pattern] {
  if {![in_shadow [$gate findITerm GCLK]]} {
    lappend shadow_nets [[$gate findITerm GCLK] getNet]
  }
}
set shadow_roots {}

# A clock gate in the shadow gets a buffer of its own at the store's end,
# since the tree behind the gate comes later than the registers' leaves.
# Shadow registers behind a gate above the store get a tree of their own
# on the gate's net.
set index 0
foreach net $shadow_nets {
  set shadow {west {} east {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[in_shadow $iterm]} {
      lassign [iterm_location $iterm] x y
      set side [expr {$x < ($store_west + $store_east) / 2 ? "west" : "east"}]
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      dict lappend shadow $side [list [sta_pin $iterm] $x $y $y]
    }
  }
  set prefix [expr {$net eq $core_net ? "store" : "store_gated_[incr index]"}]
  dict for {side loads} $shadow {
    if {[llength $loads] == 0} {
      continue
    }
    set root_x [expr {$side eq "west" ? double($store_west) / $dbu - $store_corner_gap
                                      : double($store_east) / $dbu + $store_corner_gap}]
    set root_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set registers {}
    set cells {}
    foreach load $loads {
      set pin [lindex $load 0]
      if {[string match $clock_gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
        set cell [insert_buffer -load_pins [list $pin] -buffer_cell $shadow_root_buffer \
                    -buffer_name ${prefix}_${side}_gate_clock -net_name ${prefix}_${side}_gate_clock \
                    -location [list $root_x $root_y]]
        lappend cells $cell
        lappend shadow_roots $cell
      } else {
        lappend registers $load
      }
    }
    if {[llength $registers] > 0} {
      set tree [build_buffer_tree $registers [list $shadow_leaf_buffer] $shadow_root_buffer $clock_fanout_limit \
                  ${prefix}_${side}_clock $root_x $root_y]
      lappend cells {*}$tree
      if {$net eq $core_net} {
        lappend shadow_roots [lindex $tree end]
      }
    }
    foreach cell $cells {
      $cell setDoNotTouch 1
      set cell_net [[$cell findITerm X] getNet]
      $cell_net setSigType CLOCK
      $cell_net setDoNotTouch 1
    }
    puts [format "Store shadow %s %s: %d registers and %d gates under %d buffers, root at %.0f, %.0f um" \
            $prefix $side [llength $registers] [expr {[llength $loads] - [llength $registers]}] [llength $cells] \
            $root_x $root_y]
  }
}
estimate_parasitics -placement

clock_tree_synthesis \
  -buf_list                     $clock_branch_buffers \
  -sink_clustering_buffer       $clock_leaf_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew                     $clock_max_skew \
  -max_slew                     $clock_max_slew
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------- Root wires --
# Corners of a wire from a point below the store to one above it, round the
# store's nearer end, in um
proc around_store {from_x from_y to_x to_y} {
  global store_low store_high store_west store_east store_corner_gap
  set dbu  [[ord::get_db_block] getDefUnits]
  set low  [expr {double($store_low) / $dbu}]
  set west [expr {double($store_west) / $dbu - $store_corner_gap}]
  set east [expr {double($store_east) / $dbu + $store_corner_gap}]
  if {$from_y >= $low || $to_y <= $low || $from_x <= $west || $from_x >= $east} {
    return [list [list $from_x $from_y] [list $to_x $to_y]]
  }
  set side [expr {abs($from_x - $west) + abs($to_x - $west) <= abs($from_x - $east) + abs($to_x - $east) ? $west : $east}]
  return [list [list $from_x $from_y] [list $side $from_y] [list $side $to_y] [list $to_x $to_y]]
}

# Point at a distance along a wire of corners
proc point_along {corners distance} {
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {$distance / $length}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $corners end]
}

# Each port buffer drove its tree's first branches across the partition at
# up to 0.41 ns of slew. A strong driver now stands at the middle of those
# branches, with repeaters on the way from the port every reach or less.
# The way runs round the store, whose macros block the wire's vertical run.
# Returns the driver.
proc drive_root {port} {
  global clock_root_buffer clock_wire_reach
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set root_net [[$port_buffer findITerm X] getNet]
  set loads {}
  set load_x 0.0
  set load_y 0.0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
      lassign [iterm_location $iterm] x y
      set load_x [expr {$load_x + double($x) / $dbu}]
      set load_y [expr {$load_y + double($y) / $dbu}]
    }
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  lassign [iterm_location [$port_buffer findITerm X]] x y
  set port_x [expr {double($x) / $dbu}]
  set port_y [expr {double($y) / $dbu}]

  set driver [insert_buffer -load_pins $loads -buffer_cell $clock_root_buffer \
                -buffer_name ${port}_root_clock -net_name ${port}_root_clock -location [list $load_x $load_y]]
  [[$driver findITerm X] getNet] setSigType CLOCK
  set corners [around_store $port_x $port_y $load_x $load_y]
  set length 0.0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set count  [expr {int(ceil($length / $clock_wire_reach)) - 1}]
  set next   $driver
  for {set i $count} {$i >= 1} {incr i -1} {
    set cell [insert_buffer -load_pins [list [sta_pin [$next findITerm A]]] -buffer_cell $clock_root_buffer \
                -buffer_name ${port}_repeat_${i}_clock -net_name ${port}_repeat_${i}_clock \
                -location [point_along $corners [expr {$length * $i / ($count + 1)}]]]
    [[$cell findITerm X] getNet] setSigType CLOCK
    set next $cell
  }
  puts [format "%s: driver at %.0f, %.0f um, %d repeaters over %.0f um" $port $load_x $load_y $count $length]
  return $driver
}

drive_root clk_core
set fe_driver [drive_root clk_fe]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ Clock gates --
# The kit's clock gate comes in one weak size. Where the tree builder left
# a gate driving several branches, its bank's leaves reached 0.236 ns of
# routed slew, so such a gate, and one whose branch starts beyond reach,
# now drives one strong buffer beside it.
set gate_count 0
foreach gate [instances_of $clock_gate_pattern] {
  set output [[$gate findITerm GCLK] getNet]
  lassign [iterm_location [$gate findITerm GCLK]] x y
  set far 0
  foreach iterm [$output getITerms] {
    lassign [iterm_location $iterm] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $clock_gate_reach * $dbu} {
      set far 1
    }
  }
  if {[llength [$output getITerms]] <= 2 && !$far} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_drive
  set cell [insert_buffer -net [$output getName] -buffer_cell $clock_gate_buffer \
              -buffer_name $name -net_name $name \
              -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  [[$cell findITerm X] getNet] setSigType CLOCK
  incr gate_count
}
puts "Clock gates given a driver: $gate_count of [llength [instances_of $clock_gate_pattern]]"
detailed_placement
estimate_parasitics -placement

# The tree builder takes the shadow roots for registers and leaves the
# shadow late by the depth of its own trees. Each root is hung again where
# its registers meet the mean of the rest.
set shadow_pins {}
foreach root $shadow_roots {
  lappend shadow_pins {*}[sinks_below [sta_pin [$root findITerm X]]]
}
set open_pins {}
foreach pin [register_clock_pins clk_core] {
  if {$pin ni $shadow_pins} {
    lappend open_pins $pin
  }
}
set open_mean [lindex [arrival_spread $open_pins clk_core func_slow] 1]
foreach root $shadow_roots {
  $root setDoNotTouch 0
  set arrival [hang_branch $root clk_core func_slow $open_mean $shadow_reach $clock_fanout_limit]
  $root setDoNotTouch 1
  puts [format "Store shadow %s: registers at %.3f ns, the rest at %.3f ns" [$root getName] $arrival $open_mean]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ Store clocks --
# Each macro's two clock pins share one buffer, taken off the clk_core tree
# where it arrives about store_clock_lead before the registers that feed the
# macro and take its read data. The lower macro's clock pins face the south
# edge, so its buffer is fed along the shadow from a corner buffer at the
# store's west end.
set store_neighbours {}
set store_pads 0
foreach inst [instances_of $store_master] {
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta_pin $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set neighbours [fanout_register_clock_pins $outputs]
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend neighbours $pin
    }
  }
  lappend store_neighbours {*}$neighbours

  set items {}
  set pin_y 0
  foreach item $detached {
    if {[lindex $item 0] eq $inst} {
      lappend items $item
      set pin_y [lindex [iterm_location [$inst findITerm [lindex $item 1]]] 1]
    }
  }
  set corner {}
  if {$pin_y < ($store_low + $store_high) / 2} {
    set corner [list [expr {double($store_west) / $dbu - $store_corner_gap}] \
                     [expr {double($pin_y) / $dbu - $store_corner_gap}] $store_corner_buffer]
  }
  set feed [hang_macro_clocks $items clk_core $store_clock_lead $neighbours func_slow \
              $store_clock_reach $clock_fanout_limit $store_clock_buffer $corner]
  puts "Store clock of [$inst getName] fed from $feed"

  # A lead beyond the limit is taken back with buffers ahead of the macro's
  # own clock buffer, which may overshoot down to the least lead
  set clock_iterm  [$inst findITerm [lindex [lindex $items 0] 1]]
  set clock_pin    [sta_pin $clock_iterm]
  set macro_buffer [[driver_iterm [$clock_iterm getNet]] getInst]
  lassign [iterm_location [$macro_buffer findITerm A]] x y
  pad_clock [list [$macro_buffer findITerm A]] \
    [list expr "\[mean_arrival {$neighbours} clk_core func_slow\] - \[rise_arrival $clock_pin clk_core func_slow\] - $store_clock_lead_limit"] \
    0.0 3 $store_delay_buffer $store_delay_buffer 1.0 store_clock_delay_[incr store_pads] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$store_clock_lead_limit - $store_clock_lead_least}]
}
detailed_placement
estimate_parasitics -placement


# --------------------------------------------------------- clk_fe offset --
# The capture registers on clk_fe must see their edge 0.2 ns to 0.4 ns after
# the masking registers see clk_core. Buffers go in ahead of the whole
# clk_fe tree, so that the forwarded fe_clk moves with the captures.
set capture [register_clock_pins clk_fe]
set masking [fanout_register_clock_pins [output_pins_of $capture]]

proc fe_offset {} {
  global capture masking
  set fe   [lindex [arrival_spread $capture clk_fe func_slow] 1]
  set core [lindex [arrival_spread $masking clk_core func_slow] 1]
  return [expr {$fe - $core}]
}

# The delay buffers go in ahead of the clk_fe driver, so that each drives a
# short net
set offset [fe_offset]
set driver $fe_driver
lassign [iterm_location [$driver findITerm A]] x y
set dbu [$block getDefUnits]
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set added 0
while {$offset < $fe_offset_target && $added < $fe_delay_limit} {
  incr added
  set cell [insert_buffer -load_pins [list [sta_pin [$driver findITerm A]]] -buffer_cell $fe_delay_buffer \
              -buffer_name fe_delay_$added -net_name fe_delay_$added -location $location]
  [[$cell findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set offset [fe_offset]
  puts [format "clk_fe offset with %d delay buffers: %.3f ns" $added $offset]
}
if {$offset < $fe_offset_low || $offset > $fe_offset_high} {
  puts [format "Warning: clk_fe offset %.3f ns outside %.1f to %.1f ns" $offset $fe_offset_low $fe_offset_high]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------ Report --
set store_pins {}
foreach item $detached {
  lassign $item inst pin
  lappend store_pins [sta_pin [$inst findITerm $pin]]
}
report_clock_tree $build_dir/clock.summary.txt $timing_scenes [list \
  [list "capture registers (clk_fe)"  clk_fe   $capture] \
  [list "masking registers (clk_core)" clk_core $masking] \
  [list "store clock pins (clk_core)"  clk_core $store_pins] \
  [list "store neighbour registers (clk_core)" clk_core $store_neighbours]]
report_cts -out_file $build_dir/clock.cts.rpt

# Repair steps keep their hands off the hand-built clock cells and nets
hold_clock_cells $held_clock_cells

save_stage clock
