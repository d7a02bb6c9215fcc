# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------- Swap --
# The kit's scan flop has two pins more than its plain twin, so the database
# refuses a master swap. Each register is rebuilt under its own name instead.
proc scan_swap {} {
  global scan_flop scan_flop_plain
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_flop]
  set count 0
  foreach inst [instances_of $scan_flop_plain] {
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
  }
  puts "Scan swap: $count registers now $scan_flop"
  return $count
}

# ---------------------------------------------------------------- Stitch --
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# A flop's tree is the net that drives its clock pin, traced back through
# plain buffers and clock gates, so registers behind one root share a domain.
# Every gate is open in shift, so a gated bank shifts on its root's edge.
proc clock_root {inst} {
  set net [net_of $inst CLK]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [net_of $driver A]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [net_of $driver CLK]
    } else {
      break
    }
  }
  if {$net eq "NULL"} {
    return unclocked
  }
  return [$net getName]
}

proc detach {iterm} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

# Serpentine order in bands from north to south
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    set box  [$inst getBBox]
    set x    [microns [$box xMin]]
    set y    [microns [$box yMin]]
    set row  [expr {int(-$y / $band)}]
    set sort [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $sort $inst]
  }
  # lsort is stable, so the last sort, on the band, is the primary key
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops of every tree in serpentine order, the smallest tree first, cut into
# as many chains as the design has scan_in bits. A lockup latch joins two
# flops of different trees. A chain never ends on a synchronizer's first
# stage, and its scan ports get buffers of their own.
proc scan_stitch {report_file} {
  global scan_flops lockup_latch tie_high tie_low scan_chain_max sync_first_stage port_buffer scan_exclude
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # Registers left out of the chains hold their scan enable low
  set excluded 0
  set domains [dict create]
  foreach pattern $scan_flops {
    foreach inst [instances_of $pattern] {
      set skip 0
      foreach name $scan_exclude {
        if {[string match $name [$inst getName]]} {
          set skip 1
        }
      }
      if {$skip} {
        set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] "[$inst getName]_scan_tie"]
        set tie_net [odb::dbNet_create $block "[$inst getName]_scan_tie_net"]
        [$tie findITerm [lindex $tie_low 1]] connect $tie_net
        foreach pin {SCD SCE} {
          detach [$inst findITerm $pin]
          [$inst findITerm $pin] connect $tie_net
        }
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        incr excluded
        continue
      }
      dict lappend domains [clock_root $inst] $inst
    }
  }
  set order {}
  set sizes {}
  dict for {root members} $domains {
    lappend sizes [list [llength $members] $root]
  }
  # A synchronizer's first stage never ends a tree's stretch of a chain,
  # where it would feed a lockup latch or a chain end
  foreach item [lsort -integer -index 0 $sizes] {
    set stretch [serpentine [dict get $domains [lindex $item 1]] 20.0]
    set last [expr {[llength $stretch] - 1}]
    if {$last > 0 && [string match $sync_first_stage [[lindex $stretch $last] getName]]} {
      for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![string match $sync_first_stage [[lindex $stretch $i] getName]]} {
          set swap [lindex $stretch $i]
          lset stretch $i [lindex $stretch $last]
          lset stretch $last $swap
          break
        }
      }
    }
    lappend order {*}$stretch
  }

  # Chains of this level: scan inputs that drive nothing yet, and scan
  # outputs still on a tie cell. At the top, the partitions' own bits are
  # already wired through.
  set scan_in {}
  foreach name [port_bits scan_in] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend scan_in $name
    }
  }
  set scan_out {}
  foreach name [port_bits scan_out] {
    set net [[$block findBTerm $name] getNet]
    set tied 1
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 0
        }
      }
    }
    if {$tied} {
      lappend scan_out $name
    }
  }
  if {[llength $scan_in] != [llength $scan_out] || [llength $scan_in] == 0} {
    error "scan ports: [llength $scan_in] free inputs against [llength $scan_out] tied outputs"
  }
  set chains   [llength $scan_in]
  set flops    [llength $order]
  set length   [expr {($flops + $chains - 1) / $chains}]
  set needed   [expr {($flops + $scan_chain_max - 1) / $scan_chain_max}]

  # Scan enable from behind its port buffer, which is added here where the
  # design had no load on the port yet
  set port_net [[$block findBTerm scan_en] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $port_net
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
    set scan_en [net_of [[lindex $loads 0] getInst] X]
  } else {
    set buffer  [odb::dbInst_create $block [$db findMaster $port_buffer] scan_en_buffer]
    set scan_en [odb::dbNet_create $block scan_en_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $scan_en
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $scan_en
    $buffer setDoNotTouch 1
  }

  set latch_master [[ord::get_db] findMaster $lockup_latch]
  set tie_master   [$db findMaster [lindex $tie_high 0]]
  set buffer_master [$db findMaster $port_buffer]
  set report [open $report_file w]
  puts $report [format "%-8s %8s %8s  %-40s %s" chain flops lockups first last]
  set lockups 0

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[llength $members] == 0} {
      continue
    }

    # Chain end
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $members $last] getName]]} {
      incr last -1
    }
    set end [lindex $members $last]
    set members [concat [lreplace $members $last $last] [list $end]]

    # Scan input through a buffer of its own
    set port_net [[$block findBTerm [lindex $scan_in $chain]] getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm [lindex $scan_in $chain]] connect $port_net
    }
    set buffer     [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set source_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $source_net
    $buffer setLocation {*}[port_location [$block findBTerm [lindex $scan_in $chain]]]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    set source_root ""
    set source_inst ""
    set chain_lockups 0

    foreach inst $members {
      set root [clock_root $inst]
      if {$source_inst ne "" && $root ne $source_root} {
        set name    "scan_lockup_${chain}_$chain_lockups"
        set latch   [odb::dbInst_create $block $latch_master $name]
        set tie     [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_tie_net"]
        set out_net [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm [lindex $tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $source_net
        [$latch findITerm GATE_N] connect [net_of $source_inst CLK]
        [$latch findITerm Q] connect $out_net
        set location [$inst getLocation]
        $latch setLocation {*}$location
        $latch setPlacementStatus PLACED
        $tie setLocation {*}$location
        $tie setPlacementStatus PLACED
        set source_net $out_net
        incr chain_lockups
      }
      foreach pin {SCD SCE} {
        detach [$inst findITerm $pin]
      }
      [$inst findITerm SCD] connect $source_net
      [$inst findITerm SCE] connect $scan_en
      set source_net  [net_of $inst Q]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm Q] connect $source_net
      }
      set source_inst $inst
      set source_root $root
    }

    # The scan output's tie cell gives way to a buffer from the last flop
    set port    [$block findBTerm [lindex $scan_out $chain]]
    set out_net [$port getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out_$chain"]
      $port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[port_location $port]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $out_net setDoNotTouch 1

    incr lockups $chain_lockups
    puts $report [format "%-8d %8d %8d  %-40s %s" $chain [llength $members] $chain_lockups \
                    [[lindex $members 0] getName] [$end getName]]
  }

  puts $report ""
  puts $report [format "%-22s %d" scan_flops $flops]
  puts $report [format "%-22s %d" scan_chains $chains]
  puts $report [format "%-22s %d" longest_chain $length]
  puts $report [format "%-22s %d" chains_needed $needed]
  puts $report [format "%-22s %d" lockup_latches $lockups]
  puts $report [format "%-22s %d" clock_trees [dict size $domains]]
  puts $report [format "%-22s %d" excluded_flops $excluded]
  close $report
  puts "Scan stitch: $flops flops in $chains chains of up to $length, $lockups lockup latches; $needed chains needed at $scan_chain_max flops a chain"
}

# Repeaters on a wire from a point to one load, along x and then y, a cell
# every step. The new cells and the nets between them are held, so that
# repair keeps the line as laid. The last net stays free for hold repair at
# the load. Returns the number of cells.
proc repeat_wire {source_net load from to master step prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  lassign $from x0 y0
  lassign $to   x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count  [expr {int(ceil($length / $step)) - 1}]
  set net $source_net
  set held {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1) * $dbu}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$i]
    set out  [odb::dbNet_create $block ${prefix}_${i}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    lappend held $out
    set net $out
  }
  if {$count > 0} {
    set held_load [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $net
    [$load getInst] setDoNotTouch $held_load
  }
  foreach out [lrange $held 0 end-1] {
    $out setDoNotTouch 1
  }
  return [expr {max($count, 0)}]
}

# The scan ports stand on one edge, while a chain may start or end across
# the die. The wire between a scan port's buffer and its chain end takes a
# repeater every step, since repair otherwise lines it with small inverters
# that the input and output budgets cannot afford.
proc scan_port_repeaters {master step} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^scan_in_buffer_(\d+)$} $name -> chain]} {
      set net   [[$inst findITerm X] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        error "scan input $chain: [llength $loads] loads on [$net getName]"
      }
      set load [lindex $loads 0]
      incr cells [repeat_wire $net $load [iterm_location [$inst findITerm X]] [iterm_location $load] \
                    $master $step scan_in_repeater_$chain]
    } elseif {[regexp {^scan_out_buffer_(\d+)$} $name -> chain]} {
      set load  [$inst findITerm A]
      set net   [$load getNet]
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      incr cells [repeat_wire $net $load [iterm_location [lindex $drivers 0]] [iterm_location $load] \
                    $master $step scan_out_repeater_$chain]
    }
  }
  puts "Scan port repeaters: $cells"
  return $cells
}
