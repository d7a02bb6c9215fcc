# ----------------------------------------------------------------------------
# report.tcl : timing, area and placement reports of a stage
# ----------------------------------------------------------------------------

# Worst and total negative slack of a path group in one scene, in ns
proc group_slack {group scene {delay max}} {
  set ends [find_timing_paths -path_delay $delay -path_group $group -scenes $scene \
              -group_path_count 1000000 -slack_max 1e30 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst [expr {[[lindex $ends 0] slack] * 1e9}]
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total [llength $ends] $failing]
}

# Names of all instances, to tell new cells after a repair
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The layout's hold cells after a stage: the earlier stage's that remain,
# those that this stage's repair names as hold cells, and every delay cell
# off the clock network, since repair also pads hold by sizing a buffer into
# one. The names before the stage are taken ahead of repair_design, which
# in the layout tool also pads hold where a mode misses.
# A spare cell whose inputs are all on its island's tie net serves nothing yet
proc idle_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc record_hold_cells {before stage {previous {}}} {
  global build_dir hold_delay_cells
  set block [ord::get_db_block]

  # The earlier stage's cells that the layout still holds
  set listed [dict create]
  if {$previous ne ""} {
    set in [open $build_dir/hold_cells.$previous.txt r]
    while {[gets $in line] >= 0} {
      set inst [$block findInst [lindex $line 0]]
      if {$inst ne "NULL"} {
        dict set listed [$inst getName] [[$inst getMaster] getName]
      }
    }
    close $in
  }

  # Cells that this stage's repair added, and delay cells off the clock
  foreach inst [$block getInsts] {
    set new [expr {![dict exists $before [$inst getName]]}]
    set delay [expr {[lsearch -exact $hold_delay_cells [[$inst getMaster] getName]] >= 0}]
    if {$delay} {
      set net [[$inst findITerm X] getNet]
      if {($net ne "NULL" && [$net getSigType] eq "CLOCK") || [idle_spare $inst]} {
        set delay 0
      }
    }
    if {($new && [string match hold* [$inst getName]]) || $delay} {
      dict set listed [$inst getName] [[$inst getMaster] getName]
    }
  }

  set out [open $build_dir/hold_cells.$stage.txt w]
  dict for {name master} $listed {
    puts $out "$name $master"
  }
  close $out
  puts "Hold cells after $stage: [dict size $listed]"
}

# Count and area of the listed hold cells that the design still holds
proc hold_cell_area {} {
  global build_dir
  set block [ord::get_db_block]
  set names [dict create]
  foreach file [glob -nocomplain $build_dir/hold_cells.*.txt] {
    set in [open $file r]
    while {[gets $in line] >= 0} {
      dict set names [lindex $line 0] 1
    }
    close $in
  }
  set area 0.0
  set count 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
      incr count
    }
  }
  return [list $count $area]
}

# The box that utilization is counted over: the core, or at a level with
# hardened blocks the band below them
proc utilization_box {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set top   [$core yMax]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_* [$master getName]]} {
      set top [expr {min($top, [[$inst getBBox] yMin])}]
    }
  }
  return [list [$core xMin] [$core yMin] [$core xMax] $top]
}

# Cells and macros whose origin lies in a box, over the box (dbu)
proc utilization_in {box} {
  lassign $box lx ly ux uy
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[$master isFiller] || $x < $lx || $x >= $ux || $y < $ly || $y >= $uy} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set box_area [expr {[microns [expr {$ux - $lx}]] * [microns [expr {$uy - $ly}]]}]
  return [list $cell_area $macro_area $box_area]
}

# Count and area of the spare cells and of the tie cells that hold their
# inputs, which are named after the island's tie nets
proc spare_figures {} {
  set spare_count 0
  set spare_area  0.0
  set tie_count   0
  set tie_area    0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set area [master_area [$inst getMaster]]
    if {[regexp {^spare_\d+_tie_\d+$} $name]} {
      incr tie_count
      set tie_area [expr {$tie_area + $area}]
    } else {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
    }
  }
  return [list $spare_count $spare_area $tie_count $tie_area]
}

# Slack of every path group in every scene, area and the hold cells' share.
# Without scenes, setup is read at slow and hold at fast.
proc report_stage {stage {scenes {}} {box {}}} {
  global build_dir
  set file $build_dir/$stage.timing.rpt
  if {[llength $scenes] == 0} {
    set scenes {slow fast}
  }

  set summary [open $build_dir/$stage.summary.txt w]
  puts $summary [format "%-12s %-12s %-6s %10s %12s %9s %8s" clock scene check wns_ns tns_ns endpoints failing]
  set worst [dict create]
  # A stage that times setup and hold on different parasitics names the
  # command that reads them in stage_parasitics
  foreach {check delay} {setup max hold min} {
    if {[info exists ::stage_parasitics]} {
      {*}$::stage_parasitics $delay
    }
    foreach scene $scenes {
      set mode [lindex [split $scene _] 0]
      if {$mode ne $scene} {
        set_mode $mode
      }
      set groups {}
      foreach clock [all_clocks] {
        lappend groups [get_name $clock]
      }
      foreach group [concat [lsort $groups] asynchronous] {
        set slack [group_slack $group $scene $delay]
        if {$slack eq ""} {
          continue
        }
        lassign $slack wns tns count failing
        puts $summary [format "%-12s %-12s %-6s %10.3f %12.3f %9d %8d" $group $scene $check $wns $tns $count $failing]
        set key "$check $scene"
        if {![dict exists $worst $key]} {
          dict set worst $key [list $wns $tns]
        } else {
          lassign [dict get $worst $key] old_wns old_tns
          dict set worst $key [list [expr {min($old_wns, $wns)}] [expr {$old_tns + $tns}]]
        }
      }
    }
  }
  puts $summary ""
  puts $summary [format "%-6s %-12s %10s %12s" check scene wns_ns tns_ns]
  dict for {key value} $worst {
    lassign $key check scene
    puts $summary [format "%-6s %-12s %10.3f %12.3f" $check $scene {*}$value]
  }

  # Area
  if {$box eq ""} {
    set box [utilization_box]
  }
  lassign [utilization_in $box] cell_area macro_area box_area
  set all_cells [lindex [utilization_in [list -1e12 -1e12 1e12 1e12]] 0]
  lassign [hold_cell_area] hold_count hold_area
  puts $summary ""
  puts $summary [format "%-24s %12.0f" cell_area_um2 $cell_area]
  puts $summary [format "%-24s %12.0f" macro_area_um2 $macro_area]
  puts $summary [format "%-24s %12.0f" area_um2 $box_area]
  puts $summary [format "%-24s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $box_area}]]
  puts $summary [format "%-24s %12d" instances [llength [[ord::get_db_block] getInsts]]]
  puts $summary [format "%-24s %12d" hold_cells $hold_count]
  puts $summary [format "%-24s %12.0f" hold_cell_area_um2 $hold_area]
  puts $summary [format "%-24s %12.2f" hold_cell_share_pct [expr {100.0 * $hold_area / $all_cells}]]

  # Spare cells and their tie cells, counted above like any other
  lassign [spare_figures] spare_count spare_area tie_count tie_area
  puts $summary [format "%-24s %12d" spare_cells $spare_count]
  puts $summary [format "%-24s %12.0f" spare_cell_area_um2 $spare_area]
  puts $summary [format "%-24s %12.2f" spare_cell_share_pct [expr {100.0 * $spare_area / $all_cells}]]
  puts $summary [format "%-24s %12d" spare_tie_cells $tie_count]
  puts $summary [format "%-24s %12.0f" spare_tie_cell_area_um2 $tie_area]
  puts $summary [format "%-24s %12.2f" spare_tie_cell_share_pct [expr {100.0 * $tie_area / $all_cells}]]
  puts $summary [format "%-24s %12.1f" utilization_without_spares_pct \
                   [expr {100.0 * ($cell_area + $macro_area - $spare_area - $tie_area) / $box_area}]]
  close $summary

  report_design_area > $build_dir/$stage.area.rpt
  set rpt [open $file w]
  close $rpt
  foreach scene $scenes {
    set mode [lindex [split $scene _] 0]
    if {$mode ne $scene} {
      set_mode $mode
    }
    with_output_to_variable text [list report_checks -path_delay max -scenes $scene -group_path_count 3 \
      -fields {slew capacitance fanout input_pin} -digits 3]
    with_output_to_variable ends [list report_checks -path_delay min -scenes $scene -group_path_count 10 -format end]
    set rpt [open $file a]
    puts $rpt "==================== $scene setup"
    puts $rpt $text
    puts $rpt "==================== $scene hold"
    puts $rpt $ends
    close $rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.drv.rpt
  check_setup -verbose > $build_dir/$stage.check.rpt
}

# ------------------------------------------------------------ Route checks --
# Counts that decide whether a routed level may pass, one per line
proc route_checks {file antennas} {
  global build_dir timing_modes drc_report
  set block [ord::get_db_block]
  set die   [$block getDieArea]

  # Signal nets with more than one pin and no wire
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }

  # Router markers left at the end
  set markers 0
  if {![info exists drc_report]} {
    set drc_report $build_dir/route.drc.rpt
  }
  if {[file exists $drc_report]} {
    set in [open $drc_report r]
    while {[gets $in line] >= 0} {
      if {[string match -nocase "*violation type*" $line]} {
        incr markers
      }
    }
    close $in
  }

  # Macros outside the die, unplaced or overlapping
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr illegal
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr illegal
      }
    }
  }

  # Supply pins on no net
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }

  # Endpoints without a check, forwarded clock ports aside, in each mode
  set unconstrained 0
  set unconstrained_names {}
  foreach mode $timing_modes {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set forwarded {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend forwarded [get_full_name $source]
      }
    }
    set listing 0
    foreach line [split $text \n] {
      if {[string match -nocase "*unconstrained endpoint*" $line]} {
        set listing 1
        continue
      }
      if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        # An input port that drives nothing is no endpoint of a path
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
          continue
        }
        if {$name ni $forwarded} {
          incr unconstrained
          lappend unconstrained_names "$mode $name"
        }
      } elseif {$listing} {
        set listing 0
      }
    }
  }
  set_mode [lindex $timing_modes 0]

  # Constraints that match nothing, read again into a mode of their own
  set unmatched 0
  foreach mode $timing_modes {
    set sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    with_output_to_variable text [list read_sdc -mode check_$mode $sdc]
    foreach line [split $text \n] {
      if {[string match "*not found*" $line] || [string match "*does nothing*" $line]} {
        incr unmatched
      }
    }
  }
  set_mode [lindex $timing_modes 0]

  set out [open $file w]
  puts $out [format "%-24s %d" unrouted_nets $unrouted]
  puts $out [format "%-24s %d" router_violations $markers]
  puts $out [format "%-24s %d" antenna_violations $antennas]
  puts $out [format "%-24s %d" illegal_macros $illegal]
  puts $out [format "%-24s %d" floating_supply_pins $floating]
  puts $out [format "%-24s %d" unconstrained_endpoints $unconstrained]
  puts $out [format "%-24s %d" unmatched_constraints $unmatched]
  close $out

  set out [open [file rootname $file].unconstrained.txt w]
  foreach item $unconstrained_names {
    puts $out $item
  }
  close $out
}

# ------------------------------------------------------------- Hold share --
# Area of the hold cells that each scene needs: a cell counts for a scene
# where the worst hold slack through it is below its own delay there, that
# is, where the paths through it would fail without it
proc report_hold_share {file} {
  global build_dir timing_scenes
  set block [ord::get_db_block]
  set all_cells [lindex [utilization_in [list -1e12 -1e12 1e12 1e12]] 0]
  set names [dict create]
  foreach list_file [glob -nocomplain $build_dir/hold_cells.*.txt] {
    set in [open $list_file r]
    while {[gets $in line] >= 0} {
      dict set names [lindex $line 0] 1
    }
    close $in
  }
  set out [open $file w]
  puts $out [format "%-12s %8s %14s %10s" scene cells area_um2 share_pct]
  foreach scene $timing_scenes {
    set_mode [lindex [split $scene _] 0]
    set area 0.0
    set count 0
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/X"]
      if {$pin eq ""} {
        continue
      }
      set ends [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e9}]
      set input [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/A"]
      set delay 0.0
      if {$input ne ""} {
        set delay [expr {[rise_arrival_min $pin $scene] - [rise_arrival_min $input $scene]}]
      }
      if {$slack < $delay} {
        set area [expr {$area + [master_area [$inst getMaster]]}]
        incr count
      }
    }
    puts $out [format "%-12s %8d %14.0f %10.2f" $scene $count $area [expr {100.0 * $area / $all_cells}]]
  }
  set_mode func
  close $out
}

# Earliest arrival of any edge at a pin in one scene, in ns
proc rise_arrival_min {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  set best 1e9
  foreach {all early} [regexp -all -inline {[rf] ([-0-9.]+):} $text] {
    set best [expr {min($best, $early)}]
  }
  return $best
}
