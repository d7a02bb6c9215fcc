# ----------------------------------------------------------------------------
# lanes.tcl : lane-enable ECO on the base top's spare cells
# ----------------------------------------------------------------------------

source flow/dlp_top/setup.tcl
set input_db     base
set timing_modes {func shift}
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/report.tcl
source flow/common/clock.tcl

set block [ord::get_db_block]
set edits_file $::env(EDITS)

# Only metal and via layers change: no cell is added, removed, moved or
# resized. The edits connect spares, which are already placed, and move pins
# of base cells between nets.
set base_cells [llength [$block getInsts]]

# ------------------------------------------------------------------- Edits --
set touched {}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists in the base"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  set net  [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "ECO: no instance $inst_name or net $net_name"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name 1
}

global_route -start_incremental
source $edits_file
puts "ECO: edits from $edits_file touch [dict size $touched] nets"
set all_touched $touched

# ------------------------------------------------------------------- Spares --
# A spare is free while every input is on its island's tie net and no
# output has a net
proc free_spares {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest {insts x y} {
  set best {}
  set best_distance 1e30
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------- Routing --
# Only the touched nets lose their wires; the router lays them again around
# the base's wiring
proc route_touched {} {
  global block touched build_dir droute_end_iter
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/lanes.drc.rpt -droute_end_iter $droute_end_iter -verbose 0
}
route_touched

# ------------------------------------------------------------- Wires --
# Each corner's wires as sign-off extracts them: the pattern rules'
# extraction with the corner's capacitance. Setup is timed on the slow
# corner's and hold in each scene on its own corner's, as in the base's
# repair round.
proc extract_corners {} {
  global build_dir
  write_corner_spefs [dict create slow $build_dir/lanes_slow.spef fast $build_dir/lanes_fast.spef]
}
proc lanes_time_on {delay} {
  global build_dir
  read_spef $build_dir/lanes_[expr {$delay eq "max" ? "slow" : "fast"}].spef
}

# ------------------------------------------------------------- Hold repair --
# Hold ends left short on the routed wires each take the nearest spare delay
# cell ahead of their pin, and the touched nets are routed again
set hold_cells_used 0
set hold_spares {}
for {set round 1} {$round <= $lanes_hold_rounds} {incr round} {
  extract_corners
  set pins {}
  foreach corner {fast slow} {
    read_spef $build_dir/lanes_$corner.spef
    foreach scene [lsearch -all -inline $timing_scenes *_$corner] {
      set_mode [lindex [split $scene _] 0]
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                          -slack_max [expr {$lanes_hold_margin - 1e-12}]] {
        set pin [$path_end pin]
        if {![get_property $pin is_port]} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
  }
  set_mode func
  if {[dict size $pins] == 0} {
    break
  }
  set delays [free_spares $lanes_hold_cell]
  set touched {}
  global_route -start_incremental
  foreach name [dict keys $pins] {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    set spare [nearest $delays $x $y]
    if {$spare eq ""} {
      error "ECO: no spare $lanes_hold_cell left for hold at $name"
    }
    set delays [lsearch -all -inline -not -exact $delays $spare]
    set old [[$inst findITerm $pin] getNet]
    set net_name "eco_lanes_hold_[incr hold_cells_used]"
    eco_net $net_name
    eco_connect [$spare getName] A [$old getName]
    eco_connect [$spare getName] X $net_name
    eco_connect $inst_name $pin $net_name
    lappend hold_spares [$spare getName] $name
  }
  puts "ECO hold round $round: [dict size $pins] pins"
  set all_touched [dict merge $all_touched $touched]
  route_touched
}

# -------------------------------------------------------------- Antennas --
# A touched net that breaks the antenna rule takes the nearest free spare
# diode at its load furthest from the driver. No diode is inserted.
set antennas [check_antennas -report_file $build_dir/lanes.antenna.rpt]
set diodes_used {}
for {set round 1} {$antennas > 0 && $round <= $lanes_antenna_rounds} {incr round} {
  set diodes [free_spares $antenna_diode]
  set mended 0
  set touched {}
  global_route -start_incremental
  foreach name [dict keys $all_touched] {
    set net [$block findNet $name]
    if {[check_antennas -net $name] == 0} {
      continue
    }
    set driver [driver_iterm $net]
    lassign [iterm_location $driver] dx dy
    set far {}
    set far_distance -1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_location $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} {
          set far $iterm
          set far_distance $distance
        }
      }
    }
    lassign [iterm_location $far] x y
    set diode [nearest $diodes $x $y]
    if {$diode eq ""} {
      error "ECO: no spare diode left for $name"
    }
    set diodes [lsearch -all -inline -not -exact $diodes $diode]
    eco_connect [$diode getName] A $name
    lappend diodes_used [$diode getName] $name
    incr mended
  }
  puts "ECO antenna round $round: $mended nets take a spare diode"
  set all_touched [dict merge $all_touched $touched]
  route_touched
  if {$mended == 0} {
    break
  }
  set antennas [check_antennas -report_file $build_dir/lanes.antenna.rpt]
}
set out [open $build_dir/lanes.diodes.txt w]
foreach {diode net} $diodes_used {
  puts $out "$diode $net"
}
close $out
global_connect

# ------------------------------------------------------------------ Results --
if {[llength [$block getInsts]] != $base_cells} {
  error "ECO: the cell count changed from $base_cells to [llength [$block getInsts]]"
}
# Hold cells: the base's record and the spares that hold repair took
file copy -force $::env(BASE_DIR)/hold_cells.eco.txt $build_dir/hold_cells.lanes.txt
set out [open $build_dir/hold_cells.lanes.txt a]
foreach {spare pin} $hold_spares {
  puts $out "$spare $lanes_hold_cell"
}
close $out
set out [open $build_dir/lanes.hold.txt w]
foreach {spare pin} $hold_spares {
  puts $out "$spare $pin"
}
close $out

set out [open $build_dir/lanes.nets.txt w]
foreach name [lsort [dict keys $all_touched]] {
  puts $out $name
}
close $out

save_stage lanes
write_verilog $build_dir/lanes.v
extract_corners
set ::stage_parasitics lanes_time_on
report_stage lanes $timing_scenes
lanes_time_on max
report_hold_share $build_dir/lanes.hold_share.txt

# The taken spare flip-flops join the tree by metal. Their clock arrivals
# stand against those of all the top's registers of the same clock.
set new_register_groups {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[catch {register_clock_pins $name} pins]} {
    continue
  }
  set taken {}
  foreach pin $pins {
    if {[string match spare_* [get_full_name [$pin instance]]]} {
      lappend taken $pin
    }
  }
  if {[llength $taken] > 0} {
    lappend new_register_groups [list "taken spare flip-flops, $name" $name $taken]
  }
}
if {[llength $new_register_groups] == 0} {
  error "ECO: no taken spare flip-flop is reached by a clock"
}
# Each corner's scenes on that corner's wires
foreach corner {slow fast} {
  read_spef $build_dir/lanes_$corner.spef
  report_clock_tree $build_dir/lanes.clock_$corner.txt [lsearch -all -inline $timing_scenes *_$corner] \
    $new_register_groups
}
set out [open $build_dir/lanes.clock.txt w]
foreach corner {slow fast} {
  set in [open $build_dir/lanes.clock_$corner.txt r]
  puts $out "# [string totitle $corner] corner's scenes, on that corner's wires"
  puts -nonewline $out [read $in]
  close $in
  file delete $build_dir/lanes.clock_$corner.txt
}
close $out
lanes_time_on max
set drc_report $build_dir/lanes.drc.rpt
route_checks $build_dir/lanes.checks.txt $antennas
