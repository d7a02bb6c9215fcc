# ----------------------------------------------------------------------------
# report.tcl : timing, area and placement reports of a stage
# ----------------------------------------------------------------------------

# Worst and total negative setup slack of a clock at one corner, in ns
proc group_slack {group corner} {
  set ends [find_timing_paths -path_group $group -scenes $corner \
              -group_path_count 1000000 -slack_max 1e30 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst [expr {[[lindex $ends 0] slack] * 1e9}]
  set total 0.0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $ends]]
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

# The utilization box defaults to the core
proc report_stage {stage {box {}}} {
  global build_dir
  set file $build_dir/$stage.timing.rpt

  # Slack per clock
  set summary [open $build_dir/$stage.summary.txt w]
  puts $summary [format "%-10s %-6s %10s %12s %9s" clock corner wns_ns tns_ns endpoints]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group [lsort $groups] {
    foreach corner {slow fast} {
      set slack [group_slack $group $corner]
      if {$slack eq ""} {
        continue
      }
      lassign $slack worst total count
      puts $summary [format "%-10s %-6s %10.3f %12.3f %9d" $group $corner $worst $total $count]
    }
  }

  # Area
  if {$box eq ""} {
    set core [[ord::get_db_block] getCoreArea]
    set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  lassign [utilization_in $box] cell_area macro_area box_area
  puts $summary ""
  puts $summary [format "%-24s %12.0f" cell_area_um2 $cell_area]
  puts $summary [format "%-24s %12.0f" macro_area_um2 $macro_area]
  puts $summary [format "%-24s %12.0f" area_um2 $box_area]
  puts $summary [format "%-24s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $box_area}]]
  puts $summary [format "%-24s %12d" instances [llength [[ord::get_db_block] getInsts]]]
  close $summary

  report_design_area                                                        > $build_dir/$stage.area.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {slew capacitance fanout input_pin} -digits 3                 > $file
  report_checks -path_delay max -scenes slow -group_path_count 40 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators     > $build_dir/$stage.drv.rpt
  check_setup -verbose                                                      > $build_dir/$stage.check.rpt
}
