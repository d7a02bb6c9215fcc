# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing and clock tree of one mode and corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set corner     $::env(CORNER)
set mode       $::env(MODE)
set design     $::env(DESIGN)
set netlists   $::env(NETLISTS)
set sdc_file   $::env(SDC_FILE)
set top_spef   $::env(SPEF_FILE)
set out_file   $::env(OUT_FILE)
set blocks     [expr {[info exists ::env(BLOCK_SPEFS)] ? $::env(BLOCK_SPEFS) : {}}]
set extra_sdc  [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

set inputs [concat $netlists [list $sdc_file $top_spef] $extra_sdc]
foreach {instance spef} $blocks {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Records go to a temporary file, which is renamed only once the session ends
set out [open $out_file.part w]
proc record {args} {
  puts $::out [join $args "\t"]
}
record SESSION $design $mode $corner

# Warning lines of a step's output, printed to the log as well
proc warnings_of {text} {
  set found {}
  foreach line [split $text \n] {
    if {[string match {*WARNING*} $line] || [string match {*not found*} $line] ||
        [string match {*does nothing*} $line]} {
      lappend found [string trim $line]
    }
  }
  puts $text
  return $found
}

# ---------------------------------------------------------------- Netlists --
# One corner a session, since the Liberty of a single corner is read
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $design

# Every leaf cell must have a timing view
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] cells without a Liberty view, such as [lindex $unlinked 0]"
}

# -------------------------------------------------------------- Parasitics --
# Read ahead of the constraints, whose port budgets pick their reference
# register from the arrivals on the routed wires
read_spef $top_spef
record PARASITICS $design $top_spef
foreach {instance spef} $blocks {
  read_spef -path $instance $spef
  record PARASITICS $instance $spef
}

# ------------------------------------------------------------- Constraints --
# Clock-path transition limits are noted as the constraints set them
set slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  set clock_path 1
  set words {}
  foreach word $args {
    switch -- $word {
      -data_path  { set clock_path 0 }
      -clock_path -
      -rise -
      -fall       {}
      default     { lappend words $word }
    }
  }
  lassign $words value objects
  if {$clock_path} {
    if {$objects eq [current_design]} {
      lappend ::slew_limits design $value
    } else {
      foreach object $objects {
        if {[string match {*_p_Clock} $object]} {
          lappend ::slew_limits [get_name $object] $value
        }
      }
    }
  }
  uplevel 1 [list flat_set_max_transition {*}$args]
}

# Port budgets count from the registers' mean arrival on the built tree
set ::clock_tree_built 1
set unmatched {}
foreach file [concat [list $sdc_file] $extra_sdc] {
  with_output_to_variable text [list read_sdc $file]
  set unmatched [concat $unmatched [warnings_of $text]]
}
set_propagated_clock [all_clocks]
record SDC_WARNINGS [llength $unmatched]
foreach line $unmatched {
  record SDC_WARNING $line
}

# A driver without parasitics counts only where its net has loads
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
record UNANNOTATED [llength $unannotated]
foreach name $unannotated {
  record UNANNOTATED_PIN $name
}

# Warnings of the first timing update, such as loads that the parasitics
# leave apart from their drivers
with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 1}
set update_warnings [warnings_of $text]
record TIMING_WARNINGS [llength $update_warnings]
foreach line $update_warnings {
  record TIMING_WARNING $line
}

# ------------------------------------------------------------------ Slack --
# Worst and total negative slack of each path group, one path an endpoint
foreach {check delay} {setup max hold min} {
  set groups [dict create]
  set misses {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -slack_max 1e30 \
                      -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e9}]
    dict lappend groups [$path_end path_group_name] $slack
    if {$slack < 0} {
      lappend misses [list $slack $path_end]
    }
  }
  foreach item [lrange [lsort -real -index 0 $misses] 0 [expr {$path_count - 1}]] {
    lassign $item slack path_end
    record FAILING $check [format %.4f $slack] [$path_end path_group_name] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
  }
  foreach group [lsort [dict keys $groups]] {
    set slacks [dict get $groups $group]
    set failing {}
    foreach slack $slacks {
      if {$slack < 0} {
        lappend failing $slack
      }
    }
    set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
    record TIMING $group $check [format %.4f [tcl::mathfunc::min {*}$slacks]] [format %.4f $total] \
      [llength $slacks] [llength $failing]
  }
}

# ------------------------------------------------------ Partition crossings --
# Worst paths through a pin of a hardened block's instance, with the block
# pins that each crosses
proc scope_of {name} {
  foreach {instance spef} $::blocks {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

if {[llength $blocks]} {
  set block_pins {}
  foreach {instance spef} $blocks {
    set block_pins [concat $block_pins [get_pins $instance/*]]
  }
  foreach {check delay} {setup max hold min} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -through $block_pins \
                        -group_path_count $path_count -sort_by_slack] {
      lappend found [list [expr {[$path_end slack] * 1e9}] $path_end]
    }
    foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]] {
      lassign $item slack path_end
      set crossed {}
      set previous {}
      foreach point [get_property $path_end points] {
        set pin   [get_property $point pin]
        set scope [scope_of [get_full_name $pin]]
        if {$previous ne "" && $scope ne $previous} {
          if {$previous ne "top"} {
            lappend crossed [get_full_name [get_nets -of_objects $last_pin]]
          }
          if {$scope ne "top"} {
            lappend crossed [get_full_name [get_nets -of_objects $pin]]
          }
        }
        set previous $scope
        set last_pin $pin
      }
      record CROSSING $check [format %.4f $slack] [$path_end path_group_name] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        [join $crossed " "]
    }
  }
}

# ------------------------------------------------------------ Worst paths --
# The ten worst paths of each check, one an endpoint, each with the kinds of
# path that it belongs to
set lockups [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set lockups [get_full_name $cell] 1
}

proc path_causes {path_end} {
  set start  [get_property $path_end startpoint]
  set end    [get_property $path_end endpoint]
  set causes {}
  if {[get_property $start is_port] || [get_property $end is_port]} {
    lappend causes port
  }
  set previous {}
  foreach point [get_property $path_end points] {
    set scope [scope_of [get_full_name [get_property $point pin]]]
    if {$previous ne "" && $scope ne $previous} {
      lappend causes crossing
      break
    }
    set previous $scope
  }
  set cells {}
  foreach pin [list $start $end] {
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  foreach cell $cells {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      lappend causes macro
      break
    }
  }
  set scan [string match */SC? [get_full_name $end]]
  foreach cell $cells {
    if {[dict exists $::lockups [get_full_name $cell]]} {
      set scan 1
    }
  }
  if {$scan} {
    lappend causes scan
  }
  if {[$path_end path_group_name] eq "asynchronous"} {
    lappend causes reset
  }
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $side]
    lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
  }
  if {[lindex $clocks 0] ne [lindex $clocks 1]} {
    lappend causes clocks
  }
  if {![llength $causes]} {
    lappend causes internal
  }
  return [list [join $causes +] {*}$clocks]
}

set worst_count 10
foreach {check delay} {setup max hold min} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $worst_count -slack_max 1e30 \
                      -sort_by_slack] {
    lappend found [list [expr {[$path_end slack] * 1e9}] $path_end]
  }
  set rank 0
  foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$worst_count - 1}]] {
    lassign $item slack path_end
    lassign [path_causes $path_end] causes start_clock end_clock
    record WORST $check [incr rank] [format %.4f $slack] [$path_end path_group_name] $start_clock $end_clock \
      $causes [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
  }
}

# ------------------------------------------------------------- Clock tree --
# Each register's clock pin is traced back to its source. The trace notes
# every pin of the tree, and where it enters a block instance, the input
# pin that the block's clock pin drives.
set tree_pins [dict create]
set entry_of  [dict create]

proc clock_inputs {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend found $pin
    }
  }
  return $found
}

# The leaf cell pin that drives a net, looked for inside a block instance
# where the net is driven through the instance's pin
proc leaf_driver {net} {
  while {$net ne ""} {
    set inner {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $pin is_hierarchical]} {
        return $pin
      }
      set inner [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    }
    set net $inner
  }
  return {}
}

proc trace_clock {pin} {
  global tree_pins entry_of
  dict set tree_pins [get_full_name $pin] $pin
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $entry_of $key]} {
    return [dict get $entry_of $key]
  }
  set entry {}
  set driver [leaf_driver $net]
  if {$driver ne ""} {
    dict set tree_pins [get_full_name $driver] $driver
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_sequential]} {
      foreach input [clock_inputs $cell] {
        set above [trace_clock $input]
        if {$entry eq ""} {
          set entry $above
        }
      }
    }
  } else {
    # A net without a driver at its own level enters through the pin of its
    # block instance, named like the net
    set boundary [get_pins -quiet [string map {[ \\[ ] \\]} $key]]
    if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
      trace_clock $boundary
      set entry [list $key $pin]
    } elseif {[llength [get_ports -quiet -of_objects $net]]} {
      set entry [list [get_full_name [lindex [get_ports -of_objects $net] 0]] $pin]
    }
  }
  dict set entry_of $key $entry
  return $entry
}

# A register whose output reaches a clock within a few cells divides a clock
proc drives_clock {cell depth} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      return 1
    }
    if {$depth == 0 || [get_property $output is_hierarchical]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      set next [get_cells -of_objects $load]
      if {![get_property $next is_sequential] && [drives_clock $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Rising-edge flops of the kit are the sinks. Macros, latches and clock
# gates are traced for the tree's pins but measured apart.
set sinks [all_registers -clock_pins]
record SINKS [llength $sinks]
foreach pin $sinks {
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[dict exists $lockups [get_full_name $cell]]} {
    set kind latch
  } elseif {[string match sg13g2_*df* $master]} {
    set kind [expr {[drives_clock $cell 3] ? "divider" : "flop"}]
  } else {
    error "[get_full_name $pin]: register $master of unknown clock edge"
  }
  if {[llength $clocks] == 0} {
    record SINK [get_full_name $pin] $kind - - - - - -
    continue
  }
  set entry [trace_clock $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$entry eq ""} {
    set entry_fields {- - -}
  } else {
    lassign $entry boundary entry_pin
    set entry_fields [list $boundary [get_property $entry_pin arrival_min_rise] \
                        [get_property $entry_pin arrival_max_rise]]
  }
  record SINK [get_full_name $pin] $kind [join $clocks ,] $early $late {*}$entry_fields
}

# Forwarded clocks leave through output ports, whose trees count for slew
foreach port [all_outputs] {
  if {[llength [get_property $port clocks]]} {
    trace_clock $port
  }
}

# ------------------------------------------------------- Tree from sources --
# Each clock is also followed forward from its sources through every cell
# that passes it on, dividers included. Only this trace reaches the wire from
# a divider to its root mux, which carries no clock in the timer, so those
# pins take the clock that the trace started from.
set traced_clocks [dict create]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc follow_clock {clock} {
  global tree_pins traced_clocks
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [get_nets -quiet -of_objects $source]
  }
  set visited [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      dict set tree_pins [get_full_name $port] $port
      dict lappend traced_clocks [get_full_name $port] $clock_name
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      # A block pin joins the wire inside the instance to the one outside
      if {[get_property $pin is_hierarchical]} {
        lappend queue [get_nets -quiet [escaped $name]] [get_nets -quiet -of_objects $pin]
        continue
      }
      dict set tree_pins $name $pin
      dict lappend traced_clocks $name $clock_name
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] &&
          ![llength [get_property $pin clocks]]} {
        continue
      }
      if {![drives_clock $cell 3]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set tree_pins [get_full_name $output] $output
        dict lappend traced_clocks [get_full_name $output] $clock_name
        lappend queue [get_nets -quiet -of_objects $output]
      }
    }
  }
}

foreach clock [all_clocks] {
  follow_clock $clock
}

# Kind of a tree pin, for the slew table
set sink_pins [dict create]
foreach pin $sinks {
  dict set sink_pins [get_full_name $pin] 1
}

# A port's name holds no divider
proc tree_kind {name pin} {
  if {[string first / $name] < 0} {
    return port
  }
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return macro
  }
  if {[dict exists $::sink_pins $name]} {
    return register
  }
  if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    return divider
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[string match *mux* $master]} {
    return mux
  }
  if {[string match *_buf_* $master] || [string match *_inv_* $master] || [string match *dlygate* $master]} {
    return buffer
  }
  return other
}

# ------------------------------------------------------------ Clock slew --
# Every pin of the tree is held to the limits that the constraints set on
# clock paths. Without such a limit no slew is read.
record SLEW_LIMITS [expr {[llength $slew_limits] / 2}]
foreach {object value} $slew_limits {
  record SLEW_LIMIT $object $value
}
record TREE_PINS [dict size $tree_pins]
if {[llength $slew_limits]} {
  dict for {name pin} $tree_pins {
    if {[string first / $name] >= 0 && [get_property $pin is_hierarchical]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks] && [dict exists $traced_clocks $name]} {
      set clocks [lsort -unique [dict get $traced_clocks $name]]
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    record SLEW $name [join $clocks ,] [format %.4f $slew] [tree_kind $name $pin]
  }
}

# ----------------------------------------------------------------- Paths --
set rpt_file [file rootname $out_file].paths.rpt
foreach {check delay} {setup max hold min} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 3]
  set rpt [open $rpt_file [expr {$check eq "setup" ? "w" : "a"}]]
  puts $rpt "==================== $mode $corner $check"
  puts $rpt $text
  close $rpt
}

record END
close $out
file rename -force $out_file.part $out_file
