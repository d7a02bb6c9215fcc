# ----------------------------------------------------------------------------
# util.tcl : small helpers shared by the stage scripts
# ----------------------------------------------------------------------------

# Round a length in microns down to a multiple of the step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDefUnits]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The standard cell site
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no CoreSite in the libraries"
}

# Database and DEF of a stage
proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Instances whose master matches a pattern, sorted by name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Evenly spaced pins along one edge, in list order from low to high
# coordinate. An empty name keeps its slot free.
proc place_pin_row {names edge layer low high} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    incr index
    if {$name eq ""} {
      continue
    }
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# Bits of a port bus from the lowest index up
proc port_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^[string map {* \\*} $bus]\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    } elseif {$name eq $bus} {
      lappend bits [list 0 $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Inside the core, next to a port's pin
proc port_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# A buffer on every port that switches, next to its pin. Clock inputs and
# inputs under case analysis get theirs by hand, since the port buffering
# passes them over.
proc buffer_every_port {buffer} {
  set block [ord::get_db_block]
  buffer_ports -inputs -outputs -buffer_cell $buffer

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0 ||
        ([llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $buffer)} {
      continue
    }
    set name "port_[string map {[ _ ] {}} [$bterm getName]]"
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name $name -net_name $name
  }

  # Timing repair would otherwise rebuild the wire between port and buffer,
  # or turn the buffer into a pair of inverters
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] eq $buffer} {
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
  pull_port_buffers $buffer
}

# Global placement drags port buffers after their loads. They go back to
# their pins before legalization, since the wire to the pin stays untouched.
proc pull_port_buffers {buffer} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] eq $buffer} {
      $inst setLocation {*}[port_location $bterm]
      $inst setPlacementStatus PLACED
    }
  }
}

# A diode beside each input pin of a hardened block and beside each cell
# input that the block drives. Returns the number of diodes.
proc protect_block_pins {master_name diode_name {reach_um 30.0}} {
  set block  [ord::get_db_block]
  set reach  [expr {round($reach_um * [$block getDefUnits])}]
  set diode  [[ord::get_db] findMaster $diode_name]
  set count  0
  set groups {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      lappend groups [list $group [lindex [$region getBoundaries] 0]]
    }
  }
  foreach inst [instances_of $master_name] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      } else {
        continue
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        if {!$found} {
          set box [[$target getInst] getBBox]
          set x [$box xCenter]
          set y [$box yCenter]
        }
        # A held net, such as a reset tree's, takes its diode all the same
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set cell [odb::dbInst_create $block $diode "antenna_[incr count]"]
        [$cell findITerm A] connect $net
        $net setDoNotTouch $held
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        # A pin within reach of a fenced region takes its diode into the
        # region, since the block itself leaves no room beside the pin
        foreach item $groups {
          lassign $item group box
          set gap_x [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
          set gap_y [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
          if {$gap_x + $gap_y <= $reach} {
            $group addInst $cell
            $cell setLocation [expr {min(max($x, [$box xMin]), [$box xMax])}] \
                              [expr {min(max($y, [$box yMin]), [$box yMax])}]
          }
        }
      }
    }
  }
  return $count
}

# New cells that share a net with a fenced cell join that cell's group, and
# so do the cells chained behind them, so that repair cells on the nets of
# fenced port buffers stay inside the fence. Returns the number moved in.
proc fence_new_cells {before} {
  set block [ord::get_db_block]
  set fresh {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend fresh $inst
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set rest {}
    foreach inst $fresh {
      set group NULL
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set owner [[$other getInst] getGroup]
          if {$owner ne "NULL"} {
            set group $owner
          }
        }
      }
      if {$group ne "NULL"} {
        $group addInst $inst
        incr joined
        set changed 1
      } else {
        lappend rest $inst
      }
    }
    set fresh $rest
  }
  return $joined
}

# Extra hold uncertainty at the kit's SRAM clock pins while repair runs, so
# that their inputs get the margin that the SRAM models need and no other
# register is padded for it. The stage's reports leave it out again.
proc sram_hold_margin {state} {
  global timing_modes sram_clock_pins sram_hold_uncertainty
  set pins [get_pins -quiet -hierarchical $sram_clock_pins]
  foreach mode $timing_modes {
    set_mode $mode
    if {$state eq "on"} {
      set_clock_uncertainty -hold $sram_hold_uncertainty $pins
    } else {
      unset_clock_uncertainty -hold $pins
    }
  }
  set_mode [lindex $timing_modes 0]
  puts "SRAM hold margin $state at [llength $pins] clock pins"
}

# Hold the hand-built parts of the clock network as they stand: the cells
# that the clock scripts placed, their nets on both sides and the nets
# into and out of the root muxes, whose selects stay free. Repair otherwise buffers the long net from
# a root mux to its trunk, which moved clk_fe 0.56 ns ahead of clk_core at
# the partitions' pins.
proc hold_clock_cells {patterns} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {!$match} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $pin ne "S" &&
          ([$iterm isOutputSignal] || [$iterm isInputSignal])} {
        $net setSigType CLOCK
        $net setDoNotTouch 1
      }
    }
    incr cells
  }
  puts "Clock cells held: $cells"
}
