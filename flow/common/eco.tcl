# ----------------------------------------------------------------------------
# eco.tcl : repair round on the routed database
# ----------------------------------------------------------------------------

source flow/$::env(DESIGN)/setup.tcl
set input_db     route
set timing_modes {func shift}
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/report.tcl

set block [ord::get_db_block]

# Setup ends under this margin on the routed wires are repaired here
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}

# ----------------------------------------------------------- Violations --
# Timing from the routed wires. A clean level passes through unchanged and
# still writes its own database. Where eco_corner_wires is set, setup is
# timed on the slow corner's extraction and hold on the fast corner's, as
# sign-off times them; otherwise on the router's extraction at nominal
# capacitance.
set corner_wires [expr {[info exists eco_corner_wires] && $eco_corner_wires}]

proc extract_routed {} {
  global rcx_rules corner_wires build_dir
  if {$corner_wires} {
    write_corner_spefs [dict create slow $build_dir/eco_slow.spef fast $build_dir/eco_fast.spef]
  } else {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
  }
}

proc time_on {delay} {
  global corner_wires build_dir
  if {$corner_wires} {
    read_spef $build_dir/eco_[expr {$delay eq "max" ? "slow" : "fast"}].spef
  }
}

# Hold is timed in each scene on its own corner's wires where
# eco_corner_wires is set. The slow corner's hold ends between a partition
# and the top were left at +0.008 ns when only the fast corner's wires were
# read. Returns pairs of a corner's wires and the scenes timed on them.
proc hold_passes {} {
  global corner_wires timing_scenes
  if {!$corner_wires} {
    return [list {} $timing_scenes]
  }
  set passes {}
  foreach corner {fast slow} {
    lappend passes $corner [lsearch -all -inline $timing_scenes *_$corner]
  }
  return $passes
}

proc read_wires {corner} {
  global build_dir
  if {$corner ne ""} {
    read_spef $build_dir/eco_$corner.spef
  }
}

extract_routed

proc violations {} {
  global timing_scenes
  set count 0
  time_on max
  foreach scene $timing_scenes {
    set_mode [lindex [split $scene _] 0]
    set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                -slack_max [expr {$::eco_setup_margin - 1e-12}]]
    incr count [llength $ends]
  }
  foreach {corner scenes} [hold_passes] {
    read_wires $corner
    foreach scene $scenes {
      set_mode [lindex [split $scene _] 0]
      set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                  -slack_max [expr {$::eco_hold_margin - 1e-12}]]
      incr count [llength $ends]
    }
  }
  set_mode func
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  return $count
}

file delete $build_dir/hold_cells.eco.txt
set found [violations]
puts "ECO: $found violations on the routed database"

# Hold ends that the repair leaves, each given a delay cell of its own
# ahead of its pin, round by round
proc mend_hold {cell rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach {corner scenes} [hold_passes] {
      if {$round == 1} {
        read_wires $corner
      }
      foreach scene $scenes {
        set_mode [lindex [split $scene _] 0]
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                            -slack_max [expr {$::eco_hold_margin - 1e-12}]] {
          set pin [$path_end pin]
          if {[get_property $pin is_port]} {
            continue
          }
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
    set_mode func
    if {[dict size $pins] == 0} {
      return
    }
    set index 0
    dict for {name pin} $pins {
      set label "hold_mend_${round}_[incr index]"
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name $label -net_name $label
    }
    puts "Hold mend round $round: [dict size $pins] pins"
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------- Case-held nets --
# A net held at a constant by case analysis shows the repair no slew, while
# sign-off times its slew all the same. Where eco_case_ports names such ports
# and their values in each mode, the slew is read with those ports free, and a
# net over eco_case_slew_limit gets a buffer beside its driver that takes all
# of its loads. Held nets are left as they are.
proc case_free_violators {case_ports limit} {
  global timing_modes
  set pins {}
  foreach mode $timing_modes {
    set_mode $mode
    dict for {port value} [dict get $case_ports $mode] {
      unset_case_analysis [get_ports $port]
    }
    with_output_to_variable text {report_check_types -max_slew -violators}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin max slew]
          && [string is double -strict $slew] && $slew > $limit} {
        dict set pins $pin 1
      }
    }
    dict for {port value} [dict get $case_ports $mode] {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode [lindex $timing_modes 0]
  return [dict keys $pins]
}

proc buffer_case_nets {case_ports limit cell} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [case_free_violators $case_ports $limit] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set index 0
  dict for {name net} $nets {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set label "case_slew_[incr index]"
    insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $label -net_name $label \
      -location [list [microns $x] [microns $y]]
  }
  puts "Case-held nets buffered for slew: $index"
  return $index
}

# ------------------------------------------------------------------- Round --
# The round repairs only what the routed wires show. The SRAMs' extra hold
# uncertainty of the earlier stages stays off here: at the top it once
# padded 1,262 buffers for two ends and rerouted 894 nets, which took a path
# across the band from +0.78 ns to -0.28 ns of setup at sign-off.
if {$found > 0} {
  remove_fillers
  global_route -start_incremental
  set placed [instance_names]
  time_on max
  repair_design -case_ports
  if {[info exists eco_case_ports]} {
    buffer_case_nets $eco_case_ports $eco_case_slew_limit $eco_case_buffer
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_delay_cells
  if {!([info exists eco_mend_only] && $eco_mend_only)} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  }
  mend_hold $hold_mend_cell $hold_mend_limit
  record_hold_cells $placed eco groute
  puts "Fenced repair cells: [fence_new_cells $placed]"
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter $droute_end_iter -verbose 0
  filler_placement $fill_cells
  global_connect
  set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
  extract_routed
  puts "ECO: [violations] violations after the round"
} else {
  record_hold_cells [instance_names] eco groute
  set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
  file copy -force $build_dir/route.drc.rpt $build_dir/eco.drc.rpt
}

# ------------------------------------------------------------------ Results --
time_on max
save_stage eco
if {$corner_wires} {
  set ::stage_parasitics time_on
}
write_verilog $build_dir/eco.v
report_stage eco $timing_scenes
report_hold_share $build_dir/eco.hold_share.txt
set drc_report $build_dir/eco.drc.rpt
route_checks $build_dir/eco.checks.txt $antennas
