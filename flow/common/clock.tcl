# ----------------------------------------------------------------------------
# clock.tcl : clock tree helpers shared by both levels
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------- Arrivals --
# Mean of early and late rising arrival at a pin in one scene, in ns, or an
# empty string where the pin sees no rising edge of that clock
proc rise_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrival of a clock's rising edge where it has been inverted, in ns
proc fall_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  set at [string first "($clock ^) r " $text]
  if {$at < 0} {
    return ""
  }
  set at [string first " f " $text $at]
  if {$at < 0 || [scan [string range $text [expr {$at + 3}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Smallest, mean and largest arrival over a list of pins
proc arrival_spread {pins clock scene} {
  set values {}
  foreach pin $pins {
    set value [rise_arrival $pin $clock $scene]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Register clock pins that a clock reaches, macros, latches and dividers left
# out
proc register_clock_pins {clock} {
  global scan_exclude
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    # The clock divider's registers sit ahead of the root muxes
    set divider 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [get_full_name [$pin instance]]]} {
        set divider 1
      }
    }
    if {!$divider} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers that a group of pins drives, one stage on
proc fanout_register_clock_pins {pins} {
  set found {}
  foreach endpoint [get_fanout -from $pins -endpoints_only] {
    set clock_pin [get_pins -quiet [get_full_name [$endpoint instance]]/CLK]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Output pins of the instances behind a list of pins
proc output_pins_of {pins} {
  set found {}
  foreach pin $pins {
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      lappend found $out
    }
  }
  return $found
}

# ------------------------------------------------------------------- Netlist --
# Timer pin of a database pin
proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

# A new cell on its own output net, placed at a point in microns. The net
# takes the cell's name with a suffix, since a netlist reader can confuse
# a net and a cell of one name.
proc make_clock_cell {master name input_net x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# ------------------------------------------------------------ Buffer trees --
# Groups of loads split in two across their longer side, each half taking
# its share of the groups, until there are as many groups as asked
proc split_by_location {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 3}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 3}]
  set sorted [lsort -real -index $index $loads]
  set low_count [expr {$count / 2}]
  set low_size [expr {int(round(double([llength $loads]) * $low_count / $count))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$low_size - 1}]] $low_count] \
                 [split_by_location [lrange $sorted $low_size end] [expr {$count - $low_count}]]]
}

# A balanced buffer tree over load pins, each given as {pin x y height},
# built from the loads up. Each level groups the pins below it by location,
# at most fanout a group, and drives each group from a buffer at its centre.
# The root stands at the given point. Returns the tree's cells, root last.
proc build_buffer_tree {loads cells root_cell fanout prefix root_x root_y} {
  set made {}
  set level 0
  while {[llength $loads] > $fanout} {
    set master [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set groups [split_by_location $loads [expr {int(ceil(double([llength $loads]) / $fanout))}]]
    set loads {}
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set height [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
      set name ${prefix}_${level}_[incr index]
      set cell [insert_buffer -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $master \
                  -buffer_name $name -net_name $name -location [list $x $y]]
      lappend made $cell
      lappend loads [list [sta_pin [$cell findITerm A]] $x $y $height]
    }
    incr level
  }
  lappend made [insert_buffer -load_pins [lmap load $loads {lindex $load 0}] -buffer_cell $root_cell \
                  -buffer_name ${prefix}_root -net_name ${prefix}_root -location [list $root_x $root_y]]
  return $made
}

# Buffers from a tree's root down to its first load that is no buffer
proc tree_depth {root} {
  set depth 0
  set cell $root
  while {$cell ne "NULL" && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    incr depth
    set next NULL
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    set cell $next
  }
  return $depth
}

# ------------------------------------------------------------ Macro clocks --
# Move the macros' clock pins off their nets before the tree is built, so
# that the tree balances registers only
proc detach_macro_clocks {masters pins} {
  set detached {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          lappend detached [list $inst $pin $net]
        }
      }
    }
  }
  return $detached
}

# A net behind a clock gate, through buffers
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Tree net nearest in arrival to a target, within reach of a point and below
# the fanout limit, or an empty string. Held nets and nets behind a clock
# gate take no new load.
proc tree_net_near {clock scene target x y reach fanout_limit} {
  global clock_buffers
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set best ""
  set best_error 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [behind_gate $net]} {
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

# Input pins of some cells onto another net, and their old nets away
proc move_cell_inputs {cells net} {
  foreach cell $cells {
    set input [$cell findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $input connect $net
  }
}

# Hang each macro's clock pins on a buffer of their own beside the macro.
# All these buffers share one tree net, chosen so that the macro clock pins
# arrive the lead ahead of the given registers. The buffers' own delay is
# measured and the feed chosen again, up to three times. A corner, given as
# {x y master}, puts one more buffer there ahead of the macro buffers, and
# the feed is then sought within reach of the corner.
proc hang_macro_clocks {detached clock lead registers scene reach fanout_limit buffer {corner {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set target [expr {[lindex [arrival_spread $registers $clock $scene] 1] - $lead}]

  set by_inst [dict create]
  foreach item $detached {
    lassign $item inst pin net
    dict lappend by_inst [$inst getName] $item
  }
  set count [dict size $by_inst]

  # Buffers, and the pins that time them
  set cells {}
  set pins  {}
  set sum_x 0
  set sum_y 0
  dict for {name items} $by_inst {
    set inst [$block findInst $name]
    set pin_iterm [$inst findITerm [lindex [lindex $items 0] 1]]
    lassign [iterm_location $pin_iterm] pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
    set label "${name}_[lindex [lindex $items 0] 1]"
    set net  [odb::dbNet_create $block "${label}_feed"]
    set cell [make_clock_cell $buffer "${label}_clock" $net \
                [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    foreach item $items {
      lassign $item inst pin
      [$inst findITerm $pin] connect [output_net $cell]
    }
    lappend cells $cell
    lappend pins [sta_pin $pin_iterm]
  }
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  if {[llength $corner] == 3} {
    lassign $corner corner_x corner_y corner_master
    set name [regsub {_clock$} [[lindex $cells 0] getName] {_corner_clock}]
    set cell [make_clock_cell $corner_master $name [odb::dbNet_create $block ${name}_feed] $corner_x $corner_y]
    move_cell_inputs $cells [output_net $cell]
    set cells [list $cell]
    set count 1
    set middle_x [expr {round($corner_x * $dbu)}]
    set middle_y [expr {round($corner_y * $dbu)}]
  }

  # The first guess takes a fifth of a nanosecond for the buffer. The best
  # feed so far is kept, since a net that now carries the buffers falls out
  # of the search by its fanout.
  set delay 0.2
  set feed  ""
  set best  ""
  set best_error 1e9
  for {set round 0} {$round < 4} {incr round} {
    set next [tree_net_near $clock $scene [expr {$target - $delay}] $middle_x $middle_y $reach \
                [expr {$fanout_limit - $count + 1}]]
    if {$next eq "" || $next eq $feed} {
      break
    }
    move_cell_inputs $cells $next
    set feed $next
    estimate_parasitics -placement
    set source  [rise_arrival [sta_pin [driver_iterm $feed]] $clock $scene]
    set arrival [lindex [arrival_spread $pins $clock $scene] 1]
    if {$source eq "" || $arrival eq ""} {
      break
    }
    set delay   [expr {$arrival - $source}]
    puts [format "Macro clocks: feed %s at %.3f ns, clock pins at %.3f ns, target %.3f ns" \
            [$feed getName] $source $arrival $target]
    if {abs($arrival - $target) < $best_error} {
      set best $feed
      set best_error [expr {abs($arrival - $target)}]
    }
    if {$best_error < 0.05} {
      break
    }
  }
  if {$best eq ""} {
    error "no tree net within $reach um of the macros"
  }
  if {$best ne $feed} {
    move_cell_inputs $cells $best
    set feed $best
  }
  return [$feed getName]
}

# Move a hand-built branch onto the tree net that brings the registers
# below it nearest to a target arrival, searched within reach of the
# branch's first cell, up to three times. Returns the mean arrival.
proc hang_branch {cell clock scene target reach fanout_limit} {
  set pins [sinks_below [sta_pin [$cell findITerm X]]]
  lassign [iterm_location [$cell findITerm A]] x y
  set best [[$cell findITerm A] getNet]
  set best_error [expr {abs([lindex [arrival_spread $pins $clock $scene] 1] - $target)}]
  for {set round 0} {$round < 3} {incr round} {
    set feed [[$cell findITerm A] getNet]
    set arrival [lindex [arrival_spread $pins $clock $scene] 1]
    set delay [expr {$arrival - [rise_arrival [sta_pin [driver_iterm $feed]] $clock $scene]}]
    set next [tree_net_near $clock $scene [expr {$target - $delay}] $x $y $reach $fanout_limit]
    if {$next eq "" || $next eq $feed} {
      break
    }
    move_cell_inputs [list $cell] $next
    estimate_parasitics -placement
    set arrival [lindex [arrival_spread $pins $clock $scene] 1]
    puts [format "Branch %s: feed %s, registers at %.3f ns, target %.3f ns" \
            [$cell getName] [$next getName] $arrival $target]
    if {abs($arrival - $target) < $best_error} {
      set best $next
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  if {[[$cell findITerm A] getNet] ne $best} {
    move_cell_inputs [list $cell] $best
    estimate_parasitics -placement
  }
  return [lindex [arrival_spread $pins $clock $scene] 1]
}

# ------------------------------------------------------------------ Reports --
# Insertion delay and skew of each clock at its registers, and the lead of
# each macro clock pin over the registers around it
proc report_clock_tree {file scenes {groups {}}} {
  set out [open $file w]
  puts $out [format "%-12s %-12s %9s %9s %9s %9s %7s" clock scene min_ns mean_ns max_ns skew_ns sinks]
  foreach scene $scenes {
    set_mode [lindex [split $scene _] 0]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {[catch {register_clock_pins $name} pins] || [llength $pins] == 0} {
        continue
      }
      set spread [arrival_spread $pins $name $scene]
      if {$spread eq ""} {
        continue
      }
      lassign $spread low mean high count
      puts $out [format "%-12s %-12s %9.3f %9.3f %9.3f %9.3f %7d" $name $scene $low $mean $high \
                   [expr {$high - $low}] $count]
    }
  }

  # Named groups, each {label clock pins}, in the functional mode
  set_mode [lindex [split [lindex $scenes 0] _] 0]
  if {[llength $groups] > 0} {
    puts $out ""
    puts $out [format "%-36s %-12s %9s %9s %9s %7s" group scene min_ns mean_ns max_ns pins]
    foreach scene $scenes {
      if {[lindex [split $scene _] 0] ne [lindex [split [lindex $scenes 0] _] 0]} {
        continue
      }
      foreach group $groups {
        lassign $group label clock pins
        set spread [arrival_spread $pins $clock $scene]
        if {$spread eq ""} {
          continue
        }
        lassign $spread low mean high count
        puts $out [format "%-36s %-12s %9.3f %9.3f %9.3f %7d" $label $scene $low $mean $high $count]
      }
    }
  }
  close $out
}

# ------------------------------------------------------------------ Padding --
# Delay cells ahead of some clock loads, one at a time, until the gap that a
# measuring script returns falls below the target. The coarse cell serves
# while the gap is over its step, the fine one after. Returns the cells.
proc pad_clock {loads measure target limit coarse fine coarse_step prefix x y {overshoot 0.0}} {
  set added {}
  set gap [uplevel #0 $measure]
  while {$gap > $target && [llength $added] < $limit} {
    set master [expr {$gap > $coarse_step ? $coarse : $fine}]
    set held {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    set name ${prefix}_[llength $added]
    set cell [insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] -buffer_cell $master \
                -buffer_name $name -net_name $name -location [list $x $y]]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    [[$cell findITerm X] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set last $gap
    set gap [uplevel #0 $measure]
    puts [format "%s: %d cells, %.3f ns left" $prefix [expr {[llength $added] + 1}] $gap]

    # A cell that overshoots by more than the gap it closed, and by more
    # than the overshoot allowed, goes again
    if {$gap < 0 && -$gap > max($last, $overshoot)} {
      # An empty list would strip every buffer, the trees too
      set doomed [get_cells [string map {[ \\[ ] \\]} [$cell getName]]]
      if {[llength $doomed] != 1} {
        error "pad_clock: cannot find [$cell getName] again"
      }
      remove_buffers $doomed
      estimate_parasitics -placement
      set gap [uplevel #0 $measure]
      puts [format "%s: last cell taken out, %.3f ns left" $prefix $gap]
      break
    }
    lappend added $cell
  }
  return $added
}

# Register clock pins below a pin of the tree
proc sinks_below {pin} {
  set pins {}
  foreach end [get_fanout -from $pin -endpoints_only] {
    if {[string match */CLK [get_full_name $end]]} {
      lappend pins $end
    }
  }
  return $pins
}

# Mean arrival over pins, in a scene of its mode
proc mean_arrival {pins clock scene} {
  set_mode [lindex [split $scene _] 0]
  set mean [lindex [arrival_spread $pins $clock $scene] 1]
  set_mode func
  return $mean
}

# Latest clock tree delay inside a hardened block from its Liberty view, at
# the smallest input slew, in ns
proc view_clock_latency {lib pin} {
  set in [open $lib r]
  set text [read $in]
  close $in
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    set at [string first "pin($pin)" $text]
  }
  if {$at < 0} {
    error "no pin $pin in $lib"
  }
  set at [string first "max_clock_tree_path" $text $at]
  if {$at < 0 || ![regexp -start $at {cell_rise[^\{]*\{\s*values\("([0-9.]+)} $text -> value]} {
    error "no clock tree delay for $pin in $lib"
  }
  return $value
}
