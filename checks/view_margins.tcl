# ----------------------------------------------------------------------------
# view_margins.tcl : port check margins of a partition, one corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set corner   $::env(CORNER)
set design   $::env(DESIGN)
set netlist  $::env(NETLIST)
set spef     $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set out_file $::env(OUT_FILE)

foreach file [list $netlist $spef $sdc_file] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

set out [open $out_file.part w]
proc record {args} {
  puts $::out [join $args "\t"]
}
record SESSION $design $corner

# ----------------------------------------------------------------- Design --
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# As the view is written: the tree built, clocks propagated and the
# constraints' own derates in force. Their input delays are left out, since
# one with a reference pin can be neither replaced nor unset, and each port
# gets its own below.
set handle [open $sdc_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set lines {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_input_delay\s} $line]} {
    lappend lines $line
  }
}
set handle [open $out_file.sdc w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_sdc $out_file.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------- Ports --
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
record GATES [llength $gates]
if {![llength $gates]} {
  error "no clock gate in $design"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend ports $port
  }
}
record PORTS [llength $ports]

# ----------------------------------------------------------------- Margins --
# The view's arc from a port to a clock is the worst of these margins over
# every check of that clock that the port reaches: setup is the data delay
# from the port less the clock latency plus the setup time, hold is the
# clock latency less the data delay plus the hold time. The port arrives on
# the capture clock's own edge, so that the data delay is its arrival.
set capture_clocks {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {$source ne "" && [get_ports -quiet [get_full_name $source]] ne ""
      && [get_property [get_ports [get_full_name $source]] direction] eq "input"} {
    lappend capture_clocks $clock [get_full_name $source]
  }
}

foreach object $ports {
  set port [get_full_name $object]
  foreach {clock clock_port} $capture_clocks {
    set_input_delay 0 -clock $clock $object
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set worst [dict create]
        foreach path_end [find_timing_paths -path_delay $delay -${edge}_from $object -group_path_count 10000000 \
                            -endpoint_path_count 1 -slack_max 1e30] {
          if {!([$path_end is_check] || [$path_end is_gated_clock]) || [$path_end target_clk] ne $clock} {
            continue
          }
          set end [get_property $path_end endpoint]
          set class [expr {[get_property [get_cells -of_objects $end] is_clock_gate] ? "gating" : "other"}]
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set value [expr {($delay eq "max" ? $arrival - $latency : $latency - $arrival) + [$path_end margin]}]
          if {![dict exists $worst $class] || $value > [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $value [get_full_name $end]]
          }
        }
        dict for {class item} $worst {
          lassign $item value end
          record MARGIN $port $clock_port $edge $check $class [format %.5f [expr {$value * 1e9}]] $end
        }
      }
    }
    unset_input_delay -clock $clock $object
  }
}

record END
close $out
file delete $out_file.sdc
file rename -force $out_file.part $out_file
