# ----------------------------------------------------------------------------
# slack_profile.tcl : setup slack histogram, failing endpoints by unit and
# class, and the worst path of each class, of one saved stage
# ----------------------------------------------------------------------------
# STAGE names the saved database (place, cts or groute). Timed in the
# functional mode at the slow corner, on estimated wires up to the tree and
# on the global router's wires at groute, as the flow's own stage reports do.

source flow/$::env(DESIGN)/setup.tcl
set input_db     $::env(STAGE)
set timing_modes {func}
set tree_built   [expr {$::env(STAGE) ne "place"}]
source flow/common/load.tcl

if {$::env(STAGE) eq "groute"} {
  estimate_parasitics -global_routing
} elseif {$::env(STAGE) in {place cts}} {
  estimate_parasitics -placement
} else {
  error "slack_profile.tcl: stage $::env(STAGE) is not place, cts or groute"
}

set scene  func_slow
set out    [open $build_dir/$::env(STAGE).slack.txt w]
set bin    0.1
set top_ns 1.0

# Unit of a pin: the first level of its instance's name, or the port
proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return ports
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  return [lindex [split $name "./"] 0]
}

# Class of an endpoint by what it is
proc end_class {pin} {
  if {[get_property $pin is_port]} {
    return output
  }
  set pin_name [get_property $pin lib_pin_name]
  set cell     [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_slgcp_* $cell] || [string match sg13g2_lgcp_* $cell]} {
    return gating
  }
  if {$pin_name in {RESET_B SET_B}} {
    return recovery
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return macro_input
  }
  if {![string match sg13g2_* $cell]} {
    return block_input
  }
  return register
}

proc start_class {pin} {
  if {[get_property $pin is_port]} {
    return input
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return macro_output
  }
  if {![string match sg13g2_* $cell]} {
    return block_output
  }
  return register
}

set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $top_ns -sort_by_slack]
set histogram [dict create]
set by_unit   [dict create]
set by_class  [dict create]
set worst     [dict create]
set all_failing 0
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set index [expr {int(floor($slack / $bin))}]
  dict incr histogram $index
  if {$slack >= 0} {
    continue
  }
  incr all_failing
  set end   [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set unit  [pin_unit $end]
  set class "[start_class $start] to [end_class $end]"
  dict incr by_unit "[pin_unit $start] -> $unit"
  dict incr by_class $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
  }
}

puts $out "Setup slack of $::env(DESIGN) at stage $::env(STAGE), scene $scene"
puts $out "endpoints with slack below $top_ns ns: [llength $ends]; below zero: $all_failing"
puts $out ""
puts $out [format "%-18s %9s" "slack_ns" endpoints]
foreach index [lsort -integer [dict keys $histogram]] {
  puts $out [format "%+6.2f to %+6.2f  %9d" [expr {$index * $bin}] [expr {($index + 1) * $bin}] \
               [dict get $histogram $index]]
}
puts $out ""
puts $out "failing endpoints by start unit -> end unit"
foreach key [lsort [dict keys $by_unit]] {
  puts $out [format "  %-40s %6d" $key [dict get $by_unit $key]]
}
puts $out ""
puts $out "failing endpoints by class, with the worst path of each"
foreach key [lsort [dict keys $by_class]] {
  lassign [dict get $worst $key] slack start end
  puts $out [format "  %-30s %6d  worst %+.3f ns  %s -> %s" $key [dict get $by_class $key] $slack $start $end]
}
close $out
