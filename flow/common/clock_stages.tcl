# ----------------------------------------------------------------------------
# clock_stages.tcl : stage table of the clock paths to the partitions
# ----------------------------------------------------------------------------

source flow/$::env(DESIGN)/setup.tcl
source flow/common/settings.tcl
source flow/common/util.tcl

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set out_file  $::env(OUT_FILE)

# ------------------------------------------------------------------- Design --
foreach lib [concat [liberty_files $corner] [dict get $block_libs $corner]] {
  read_liberty $lib
}
read_db $build_dir/$::env(INPUT_DB).odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
set_propagated_clock [all_clocks]
source $rc_settings

# A routed layout takes its extracted wires at the corner's capacitance, a
# placed one the estimate
set routed [expr {[lsearch -exact {route eco} $::env(INPUT_DB)] >= 0}]
if {$routed} {
  read_corner_parasitics $corner [file rootname $out_file].spef
  set rc_source "pattern RC, capacitance x[dict get $rcx_corner_scale $corner]"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set rc_source "placement estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------ Routed wires --
# Length in um on each layer of a routed net, vias left out
proc routed_layers {net_name} {
  global block dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return [list 0.0 {}]
  }
  set lengths [dict create]
  set shape [odb::dbShape]
  set walk  [odb::dbWireShapeItr]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set width  [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  set total 0.0
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    set um [expr {double([dict get $lengths $layer]) / $dbu}]
    set total [expr {$total + $um}]
    if {$um >= 1.0} {
      lappend text [format "%s:%.0f" $layer $um]
    }
  }
  return [list $total [join $text " "]]
}

# ---------------------------------------------------------------- Endpoints --
# A clock's path to a block pin shows in the capture path of a check at the
# block's inputs. Each entry: clock, label, pin the clock must reach, and
# the endpoints whose capture path passes through it.
proc capture_endpoint {clock_pin clock} {
  set inst [get_full_name [$clock_pin instance]]
  foreach pin [get_pins $inst/*] {
    if {[get_property $pin direction] ne "input" || $pin eq $clock_pin} {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
      continue
    }
    if {[get_full_name [get_property [lindex $path 0] endpoint_clock]] eq $clock} {
      return $pin
    }
  }
  return ""
}

set targets {}
foreach inst [get_cells -quiet * -filter "ref_name == $block_master"] {
  foreach clock {clk_core clk_fe} {
    set pin [get_pins [get_full_name $inst]/$clock]
    lappend targets [list $clock "[get_full_name $inst]/$clock" [capture_endpoint $pin $clock]]
  }
}
# clk_link reaches no partition: its farthest register stands in
if {[llength [get_clocks -quiet clk_link]]} {
  set latest ""
  set latest_at -1.0
  foreach pin [all_registers -clock [get_clocks clk_link] -edge_triggered -clock_pins] {
    set at [get_property $pin arrival_max_rise]
    if {$at ne "" && $at > $latest_at} {
      set latest $pin
      set latest_at $at
    }
  }
  if {$latest ne ""} {
    set inst [get_full_name [$latest instance]]
    lappend targets [list clk_link [get_full_name $latest] [get_pins $inst/D]]
  }
}

# -------------------------------------------------------------------- Table --
# One row a stage of the expanded capture clock path, with the routed
# wire of the net that the stage drives
set out [open $out_file w]
puts $out "Clock stages, corner $corner, mode $mode, layout $::env(INPUT_DB), $rc_source"
foreach target $targets {
  lassign $target clock label endpoint
  puts $out ""
  if {$endpoint eq ""} {
    puts $out "$clock to $label: no check at the block's inputs on this clock"
    continue
  }
  with_output_to_variable text {
    report_checks -to $endpoint -path_delay max -format full_clock_expanded \
      -fields {slew cap input_pins nets fanout} -digits 3 -group_path_count 1
  }
  puts $out [format "%s to %s" $clock $label]
  puts $out [format "%-48s %-22s %7s %7s %7s %7s %7s %8s  %s" \
               stage cell load_pf slew_ns cell_ns wire_ns at_ns wire_um layers]

  # The capture clock's lines follow the data arrival time. A line with an
  # edge mark is a pin: five numbers for a driver (fanout, load, slew, delay,
  # time), three for a load (slew, wire delay, time).
  set capture 0
  set input_pin ""
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set capture 1
      continue
    }
    if {!$capture} {
      continue
    }
    if {[regexp {clock uncertainty|clock reconvergence|library setup time|data required time} $line]} {
      break
    }
    set fields [regexp -all -inline {\S+} $line]
    set mark [lsearch -regexp $fields {^[\^v]$}]
    if {$mark < 0} {
      continue
    }
    set numbers [lrange $fields 0 [expr {$mark - 1}]]
    set pin  [lindex $fields [expr {$mark + 1}]]
    set cell [string trim [lindex $fields [expr {$mark + 2}]] ()]
    if {[llength $numbers] == 3} {
      lassign $numbers input_slew wire_delay input_at
      set input_pin $pin
      continue
    }
    if {[llength $numbers] != 5} {
      error "unparsed line in the clock path of $label: $line"
    }
    lassign $numbers fanout load slew delay at
    if {$cell eq "in"} {
      set net_name [get_full_name [get_nets -of_objects [get_ports $pin]]]
      lassign [routed_layers $net_name] length layers
      puts $out [format "%-48s %-22s %7.3f %7.3f %7.3f %7.3f %7.3f %8.0f  %s" \
                   "port $pin" port $load 0.0 $delay 0.0 $at $length $layers]
      continue
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    lassign [routed_layers $net_name] length layers
    puts $out [format "%-48s %-22s %7.3f %7.3f %7.3f %7.3f %7.3f %8.0f  %s" \
                 [file dirname $pin] $cell $load $input_slew $delay $wire_delay $at $length $layers]
    set input_pin ""
  }
  if {$input_pin ne ""} {
    puts $out [format "%-48s %-22s %7s %7.3f %7s %7.3f %7.3f" \
                 "pin $input_pin" - - $input_slew - $wire_delay $input_at]
  }
}
close $out
puts "CLOCK STAGES $out_file"
