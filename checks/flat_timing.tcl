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
set pin_map    [expr {[info exists ::env(BOUNDARY_FILE)] ? $::env(BOUNDARY_FILE) : {}}]
set extra_sdc  [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set pin_paths  [expr {[info exists ::env(PIN_SLACKS)] ? $::env(PIN_SLACKS) : 1}]

set inputs [concat $netlists [list $sdc_file $top_spef] $extra_sdc $pin_map]
foreach {instance spef} $blocks {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
if {[llength $blocks] && $pin_map eq ""} {
  error "no partition pin map for the joined parasitics"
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

# Object names in patterns
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The net of a pin, or of a port through its terminal, since the timer ties
# no net to a port's own pin
proc net_of {pin} {
  if {$pin in {"" NULL}} {
    return {}
  }
  if {[get_property $pin is_port]} {
    set net [[$pin term] net]
    return [expr {$net eq "NULL" ? "" : $net}]
  }
  return [get_nets -quiet -of_objects $pin]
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
# Linked flat. With -hier, OpenROAD stores the parasitics of a net that
# crosses a partition pin under one of the net's objects and looks them up
# under another, so every such net would time without wires. The flat link
# has no partition pins, and the pin map below names them instead.
link_design $design

# Every cell must have a timing view
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] cells without a Liberty view, such as [lindex $unlinked 0]"
}

# -------------------------------------------------------------- Parasitics --
# At the top, one file holds the top's wires and every partition copy's,
# joined at the partition pins. Its pin map names the files it was joined
# from and, for each cell pin on a partition port's net, that partition pin.
set sources [list $design $top_spef]
set boundary_of [dict create]
if {$pin_map ne ""} {
  set sources {}
  set in [open $pin_map r]
  foreach line [split [read $in] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      SOURCE { lappend sources [lindex $fields 1] [lindex $fields 2] }
      PIN    { dict set boundary_of [lindex $fields 1] [lindex $fields 2] }
    }
  }
  close $in
  dict for {name boundary} $boundary_of {
    if {[get_pins -quiet [escaped $name]] eq ""} {
      error "$pin_map: no pin $name"
    }
  }
}

# Read ahead of the constraints, whose port budgets pick their reference
# register from the arrivals on the routed wires
proc read_parasitics {} {
  read_spef $::top_spef
}
read_parasitics
foreach {scope spef} $sources {
  record PARASITICS $scope $spef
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

# Port budgets count from the registers' mean arrival on the built tree.
# Sign-off times the top on the partition's views, so its constraints find
# the mean and the reference register among the top's own registers. While
# the constraints are read here, the partition copies' registers are left
# out of that search alike, so that each port budget has sign-off's
# reference.
set ::clock_tree_built 1
set ::block_prefixes [lmap {instance spef} $blocks { string cat $instance / }]
if {[llength $::block_prefixes]} {
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set found {}
    foreach object [::sta::flat_all_registers {*}$args] {
      set name [get_full_name $object]
      set inside 0
      foreach prefix $::block_prefixes {
        if {[string first $prefix $name] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend found $object
      }
    }
    return $found
  }
}
# The timer's output capture returns an error in a constraints file as its
# result and goes on, so the rest of that file would be left unread
set unmatched {}
foreach file [concat [list $sdc_file] $extra_sdc] {
  set result [with_output_to_variable text [list read_sdc $file]]
  set unmatched [concat $unmatched [warnings_of $text]]
  if {[string match {Error*} $result]} {
    error "constraints not read in full: $result"
  }
}
if {[llength $::block_prefixes]} {
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  record REFERENCE {*}[split $key ,]
}
set_propagated_clock [all_clocks]

# The port loads that the constraints set count only once the parasitics
# are read again
read_parasitics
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
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [net_of $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
record UNANNOTATED [llength $unannotated]
foreach name $unannotated {
  record UNANNOTATED_PIN $name
}

# Warnings of the first timing update, such as loads that the parasitics
# leave apart from their drivers. Clocks without a common period (pclk
# against the core's) are only noted, because sign-off's timer warns of them
# alike on the same constraints.
with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 1}
set update_warnings {}
set update_notes [dict create]
foreach line [warnings_of $text] {
  if {[string match {*STA-1010*} $line]} {
    dict set update_notes $line 1
  } else {
    lappend update_warnings $line
  }
}
foreach line [dict keys $update_notes] {
  record TIMING_NOTE $line
}
record TIMING_WARNINGS [llength $update_warnings]
foreach line $update_warnings {
  record TIMING_WARNING $line
}

# ------------------------------------------------------------ Path kinds --
proc scope_of {name} {
  foreach {instance spef} $::blocks {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# The leaf cell pin that drives a net
proc leaf_driver {net} {
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# Partition pin of a pin on a partition port's net, or the net's name
proc boundary_name {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::boundary_of $name]} {
    return [dict get $::boundary_of $name]
  }
  return [get_full_name [net_of $pin]]
}

# Path group as the timer forms it without group_path: the asynchronous
# checks and one group a capturing clock
proc path_group {path_end} {
  if {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  set clock [get_property $path_end endpoint_clock]
  return [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
}

# Kinds of a listed path
set lockups [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  if {![get_property $cell is_clock_gate]} {
    dict set lockups [get_full_name $cell] 1
  }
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
  if {[path_group $path_end] eq "asynchronous"} {
    lappend causes reset
  }
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $side]
    lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
  }
  if {[lindex $clocks 0] ne [lindex $clocks 1]} {
    lappend causes clocks
  }
  if {![llength $causes]} {
    lappend causes internal
  }
  return [list [join $causes +] {*}$clocks]
}

# ------------------------------------------------------------------ Slack --
# Worst and total negative slack of each path group, one path an endpoint.
# Each end also falls in a class as sign-off counts them, with the checks at
# a clock gate's enable pins as gating. A path is read before the next
# search, which retires it.
proc path_class {path_end delay} {
  set end [get_property $path_end endpoint]
  if {![get_property $end is_port] && [get_property [get_cells -of_objects $end] is_clock_gate]} {
    return [expr {$delay eq "max" ? "gating_setup" : "gating_hold"}]
  }
  set role [$path_end check_role]
  if {$role in {recovery removal}} {
    return $role
  }
  return [expr {$delay eq "max" ? "setup" : "hold"}]
}

# The search over every end keeps only each end's pin, and each listed end's
# path is found again on its own, because the paths of such a search can go
# stale before they are read.
proc worst_path_to {end delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -to $end -group_path_count 1 -slack_max 1e30] 0]
  if {$path_end eq ""} {
    error "no path to [get_full_name $end] found again"
  }
  return $path_end
}

set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"]
record GATES [llength $gates]
set worst_count 10

# Every end's slack and class also goes to a table beside the records, for
# comparison with sign-off's reports
set ends_file [open [file rootname $out_file].ends.tsv w]
foreach {check delay classes} {setup max {setup recovery gating_setup} hold min {hold removal gating_hold}} {
  set groups [dict create]
  set class_ends [dict create]
  set misses {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -slack_max 1e30 \
                      -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e9}]
    dict lappend groups [path_group $path_end] $slack
    set end [get_property $path_end endpoint]
    set class [path_class $path_end $delay]
    dict lappend class_ends $class [list $slack $end]
    puts $ends_file [join [list $class [format %.4f $slack] [get_full_name $end] \
                             [get_full_name [get_property $path_end startpoint]]] \t]
    if {$slack < 0} {
      lappend misses [list $slack $end]
    }
  }
  foreach item [lrange [lsort -real -index 0 $misses] 0 [expr {$path_count - 1}]] {
    lassign $item slack end
    set path_end [worst_path_to $end $delay]
    record FAILING $check [format %.4f $slack] [path_group $path_end] \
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
  foreach class $classes {
    set found [expr {[dict exists $class_ends $class] ? [dict get $class_ends $class] : {}}]
    record CLASS $class [llength $found]
    set rank 0
    foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$worst_count - 1}]] {
      lassign $item slack end
      set path_end [worst_path_to $end $delay]
      lassign [path_causes $path_end] causes start_clock end_clock
      record WORST $class [incr rank] [format %.4f $slack] [path_group $path_end] $start_clock $end_clock \
        $causes [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
    }
  }
}

close $ends_file

# ------------------------------------------------------ Partition crossings --
# Worst paths through a pin of a hardened block's instance, with the block
# pins that each crosses. A path crosses a partition pin where it reaches a
# load of that pin's net on the other side from the net's driver.
if {[llength $blocks]} {
  set crossing [dict create]
  dict for {name boundary} $boundary_of {
    set net    [net_of [get_pins [escaped $name]]]
    set driver [leaf_driver $net]
    set side   [expr {$driver eq "" ? "top" : [scope_of [get_full_name $driver]]}]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[scope_of [get_full_name $load]] ne $side} {
        dict set crossing [get_full_name $load] $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      if {$side ne "top"} {
        dict set crossing [get_full_name $port] $port
      }
    }
  }
  set block_pins [dict values $crossing]

  # Worst slack through each partition data input, at the loads that it
  # drives inside, which sign-off times as the partition pin's own checks.
  # Each is the worst path through the load, because the timer's own slack
  # of a pin read up to 0.115 ns above that path at the reset pins of three
  # of the four partitions.
  set pin_slacks [dict create]
  dict for {name load} $crossing {
    if {!$pin_paths} {
      break
    }
    set boundary [boundary_name $load]
    if {[get_property $load is_port] || [scope_of $name] eq "top" || ![string match [scope_of $name]/* $boundary]
        || [llength [get_property $load clocks]]} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -through $load -group_path_count 1 -endpoint_path_count 1 \
                   -sort_by_slack]
      if {![llength $paths]} {
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack] || $slack > 1e20} {
        continue
      }
      if {![dict exists $pin_slacks $check $boundary] || $slack < [dict get $pin_slacks $check $boundary]} {
        dict set pin_slacks $check $boundary $slack
      }
    }
  }
  dict for {check slacks} $pin_slacks {
    dict for {boundary slack} $slacks {
      record PIN_SLACK $check $boundary [format %.4f $slack]
    }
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
            lappend crossed [boundary_name $last_pin]
          }
          if {$scope ne "top"} {
            lappend crossed [boundary_name $pin]
          }
        }
        set previous $scope
        set last_pin $pin
      }
      record CROSSING $check [format %.4f $slack] [path_group $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        [join $crossed " "]
    }
  }
}

# ------------------------------------------------------------- Clock tree --
# Registers, latches and clock gates hold state
set stateful [dict create]
foreach cell [concat [all_registers -cells] $gates] {
  dict set stateful [get_full_name $cell] 1
}
proc sequential {cell} {
  return [dict exists $::stateful [get_full_name $cell]]
}

# Each register's clock pin is traced back to its source. The trace notes
# every pin of the tree, and where it enters a block instance, the partition
# pin and the input pin that the partition pin drives.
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

# Partition pin through which a pin's net enters the pin's partition
proc entry_boundary {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::boundary_of $name]} {
    return {}
  }
  set driver [leaf_driver [net_of $pin]]
  if {$driver ne "" && [scope_of [get_full_name $driver]] eq [scope_of $name]} {
    return {}
  }
  return [dict get $::boundary_of $name]
}

proc trace_clock {pin} {
  global tree_pins entry_of
  dict set tree_pins [get_full_name $pin] $pin
  set net [net_of $pin]
  set boundary [entry_boundary $pin]
  set key [list [get_full_name $net] $boundary]
  if {[dict exists $entry_of $key]} {
    return [dict get $entry_of $key]
  }
  set entry {}
  set driver [leaf_driver $net]
  if {$driver ne ""} {
    dict set tree_pins [get_full_name $driver] $driver
    set cell [get_cells -of_objects $driver]
    if {![sequential $cell] || [get_property $cell is_clock_gate]} {
      foreach input [clock_inputs $cell] {
        set above [trace_clock $input]
        if {$entry eq ""} {
          set entry $above
        }
      }
    }
  } elseif {[llength [get_ports -quiet -of_objects $net]]} {
    set entry [list [get_full_name [lindex [get_ports -of_objects $net] 0]] $pin]
  }
  if {$boundary ne ""} {
    set entry [list $boundary $pin]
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
    if {$depth == 0} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set next [get_cells -of_objects $load]
      if {![sequential $next] && [drives_clock $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# A register behind a clock gate, through buffers and inverters
set gated_nets [dict create]
proc behind_gate {pin} {
  global gated_nets
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {![dict exists $gated_nets $key]} {
    dict set gated_nets $key 0
    set driver [leaf_driver $net]
    if {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_clock_gate]} {
        dict set gated_nets $key 1
      } elseif {![sequential $cell]} {
        foreach input [clock_inputs $cell] {
          if {[behind_gate $input]} {
            dict set gated_nets $key 1
          }
        }
      }
    }
  }
  return [dict get $gated_nets $key]
}

# Rising-edge flops of the kit are the sinks, those behind a clock gate
# apart. The timer counts no clock gate among the registers, so the gates'
# clock pins are added, and their arrivals count for insertion. Macros and
# latches are traced for the tree's pins but measured apart.
set sinks [all_registers -clock_pins]
foreach cell $gates {
  set sinks [concat $sinks [clock_inputs $cell]]
}

# An idle spare flip-flop has its clock tied low, so it has no clock to time
set idle_spares 0
set clocked {}
foreach pin $sinks {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [string match *spare_*_tie_* [get_full_name $net]]} {
    incr idle_spares
  } else {
    lappend clocked $pin
  }
}
set sinks $clocked
record IDLE_SPARES $idle_spares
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
    if {[drives_clock $cell 3]} {
      set kind divider
    } else {
      set kind [expr {[behind_gate $pin] ? "gated" : "flop"}]
    }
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
foreach port [get_ports -quiet *] {
  set pin [sta::get_port_pin $port]
  if {$pin ne "" && [get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
    trace_clock $pin
  }
}

# ------------------------------------------------------- Tree from sources --
# Each clock is also followed forward from its sources through every cell
# that passes it on, dividers included. Only this trace reaches the wire from
# a divider to its root mux, which carries no clock in the timer, so those
# pins take the clock that the trace started from.
set traced_clocks [dict create]

proc follow_clock {clock} {
  global tree_pins traced_clocks
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [net_of $source]
  }
  set visited [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in {"" NULL} || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      set port [sta::get_port_pin $port]
      if {$port in {"" NULL}} {
        continue
      }
      dict set tree_pins [get_full_name $port] $port
      dict lappend traced_clocks [get_full_name $port] $clock_name
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      dict set tree_pins $name $pin
      dict lappend traced_clocks $name $clock_name
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[sequential $cell] && ![get_property $cell is_clock_gate] &&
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
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[dict exists $::sink_pins $name]} {
    return register
  }
  if {[sequential $cell]} {
    return divider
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
if {[llength $gates]} {
  set gate_pins [get_pins -of_objects $gates -filter "direction == input"]
  foreach {check delay} {gating_setup max gating_hold min} {
    with_output_to_variable text [list report_checks -path_delay $delay -to $gate_pins -group_path_count 3 \
      -fields {slew capacitance fanout} -digits 3]
    set rpt [open $rpt_file a]
    puts $rpt "==================== $mode $corner $check"
    puts $rpt $text
    close $rpt
  }
}

record END
close $out
file rename -force $out_file.part $out_file
