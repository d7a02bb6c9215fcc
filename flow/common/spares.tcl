# ----------------------------------------------------------------------------
# spares.tcl : spare cell islands for metal-only changes
# ----------------------------------------------------------------------------

# Island kinds, each a list of master and count, and the tie cell of all
set spare_tie_master sg13g2_tielo
set spare_islands [dict create \
  general {
    sg13g2_dfrbp_1 2  sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_and2_1 2  sg13g2_or2_1 2
    sg13g2_inv_1 4  sg13g2_mux2_1 2  sg13g2_xor2_1 2  sg13g2_xnor2_1 2  sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1  sg13g2_a22oi_1 1  sg13g2_buf_8 2  sg13g2_buf_2 2
    sg13g2_dlygate4sd3_1 2  sg13g2_antennanp 2
  } \
  compare {
    sg13g2_or2_1 10  sg13g2_nor2_1 10  sg13g2_nand2_1 4  sg13g2_inv_1 3  sg13g2_a21oi_1 2
    sg13g2_mux2_1 1  sg13g2_buf_2 1
  } \
  register {
    sg13g2_dfrbp_1 4  sg13g2_mux2_1 8  sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_inv_1 2
    sg13g2_buf_8 1  sg13g2_buf_2 1
  } \
  queue {
    sg13g2_dfrbp_1 1  sg13g2_xnor2_1 5  sg13g2_xor2_1 1  sg13g2_nand2_1 7  sg13g2_nor2_1 3
    sg13g2_inv_1 2  sg13g2_mux2_1 2  sg13g2_or2_1 1  sg13g2_and2_1 1  sg13g2_buf_8 2  sg13g2_buf_2 2
  }]

# Number of the next island, so that names stay unique over several calls,
# the boxes that islands already take, and the spare and tie cells of each
set spare_next_island 0
set spare_taken {}
set spare_counts [dict create]

# Signal inputs of a master
proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Boxes that no island may overlap: macros and partitions with their halo
proc spare_keep_outs {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                          [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
  }
  return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# One island centred near (x, y) microns, inside the region and clear of the
# keep-outs. Its cells sit side by side in two rows; the legaliser finds them
# their sites. Returns the island's name, or an empty string if no place near
# the point is free.
proc place_spare_island {kind x y region keep_outs reset_net} {
  global spare_islands spare_tie_master spare_next_island spare_taken spare_counts fanout_limit
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

  set masters {}
  set width 0.0
  foreach {name count} [dict get $spare_islands $kind] {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $master
      set width [expr {$width + [microns [$master getWidth]]}]
    }
  }
  set row_width [expr {$width / 2.0 + 20.0}]
  set height [expr {2.0 * $row_height}]

  # Nearest free spot along y, then along x
  lassign $region rx0 ry0 rx1 ry1
  set found 0
  foreach dx {0 60 -60 120 -120 240 -240} {
    foreach dy {0 20 -20 40 -40 80 -80 120 -120 160 -160} {
      set x0 [expr {max($rx0, min($rx1 - $row_width, $x + $dx - $row_width / 2.0))}]
      set y0 [expr {max($ry0, min($ry1 - $height, $y + $dy - $height / 2.0))}]
      if {![spare_overlaps $x0 $y0 [expr {$x0 + $row_width}] [expr {$y0 + $height}] [concat $keep_outs $spare_taken]]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    return ""
  }

  set island [format "spare_%02d" $spare_next_island]
  incr spare_next_island
  lappend spare_taken [list [expr {$x0 - 5.0}] [expr {$y0 - 5.0}] [expr {$x0 + $row_width + 5.0}] [expr {$y0 + $height + 5.0}]]

  # Cells, two rows from the lower left
  set cells {}
  set cursor_x $x0
  set row 0
  set counts {}
  foreach master $masters {
    set short [string range [$master getName] 7 end]
    dict incr counts $short
    set inst [odb::dbInst_create $block $master ${island}_${short}_[dict get $counts $short]]
    set cell_y [expr {$y0 + $row * $row_height}]
    $inst setLocation [expr {round($cursor_x * [$block getDefUnits])}] [expr {round($cell_y * [$block getDefUnits])}]
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set cursor_x [expr {$cursor_x + [microns [$master getWidth]]}]
    if {$row == 0 && $cursor_x - $x0 >= $row_width - 20.0} {
      set row 1
      set cursor_x $x0
    }
  }

  # Inputs tied low, at most a fanout limit of pins on each tie cell. A
# flip-flop's reset joins the level's reset net where one is given, so that
# the reset tree built after this has room for it.
  set tie_master [$db findMaster $spare_tie_master]
  set tie_index 0
  set tie_net NULL
  set tie_nets {}
  set tie_loads $fanout_limit
  foreach inst $cells {
    foreach pin [spare_input_pins [$inst getMaster]] {
      if {$pin eq "RESET_B" && $reset_net ne "NULL"} {
        set held [$reset_net isDoNotTouch]
        $reset_net setDoNotTouch 0
        [$inst findITerm $pin] connect $reset_net
        $reset_net setDoNotTouch $held
        continue
      }
      if {$tie_loads >= $fanout_limit} {
        incr tie_index
        set tie [odb::dbInst_create $block $tie_master ${island}_tie_$tie_index]
        $tie setLocation [expr {round(($x0 + $row_width / 2.0) * [$block getDefUnits])}] \
                         [expr {round(($y0 + $row_height) * [$block getDefUnits])}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${island}_tie_${tie_index}_net]
        [$tie findITerm L_LO] connect $tie_net
        $tie setDoNotTouch 1
        lappend tie_nets $tie_net
        set tie_loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_loads
    }
  }

  dict set spare_counts $island [list [llength $cells] $tie_index]

  # Kept from repair, but for the flip-flops, which the tree builder must
  # be free to pass over
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    if {![string match *dfrbp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $island
}

# Centre of the instances whose names match any of the patterns, in microns:
# the one nearest to all the others, so that cells in two distant clusters
# give a centre in one of them
proc spare_centre {patterns} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend points [list [microns $x] [microns $y]]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "spare islands: no instance matches $patterns"
  }
  # Large groups are sampled for the candidates
  set step [expr {max(1, [llength $points] / 200)}]
  set best {}
  set best_sum 1e30
  for {set index 0} {$index < [llength $points]} {incr index $step} {
    lassign [lindex $points $index] x y
    set sum 0.0
    foreach point $points {
      lassign $point px py
      set sum [expr {$sum + abs($px - $x) + abs($py - $y)}]
    }
    if {$sum < $best_sum} {
      set best [list $x $y]
      set best_sum $sum
    }
  }
  return $best
}

# Islands on a grid over the region, then the extra islands of each hot spot
# in a ring around its centre. Writes one line per island to the report.
proc place_spare_cells {region pitch_x pitch_y hot_spots halo report_file {reset_net NULL}} {
  global spare_counts
  set keep_outs [spare_keep_outs $halo]
  lassign $region rx0 ry0 rx1 ry1
  set columns [expr {max(1, int(($rx1 - $rx0) / $pitch_x))}]
  set rows    [expr {max(1, int(($ry1 - $ry0) / $pitch_y))}]
  set step_x  [expr {($rx1 - $rx0) / $columns}]
  set step_y  [expr {($ry1 - $ry0) / $rows}]

  set report [open $report_file w]
  set header_format "%-9s %-8s %-24s %9s %9s %6s %5s"
  set line_format  "%-9s %-8s %-24s %9.1f %9.1f %6d %5d"
  puts $report [format $header_format island kind place x_um y_um spares ties]
  set placed {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$rx0 + ($column + 0.5) * $step_x}]
      set y [expr {$ry0 + ($row + 0.5) * $step_y}]
      set island [place_spare_island general $x $y $region $keep_outs $reset_net]
      if {$island ne ""} {
        lappend placed $island
        puts $report [format $line_format $island general grid $x $y {*}[dict get $spare_counts $island]]
      }
    }
  }

  # Hot spots: each island of the list goes on a ring 80 um out
  foreach {patterns kinds} $hot_spots {
    set pattern [lindex $patterns 0]
    lassign [spare_centre $patterns] cx cy
    set count [llength $kinds]
    set index 0
    foreach kind $kinds {
      set angle [expr {2.0 * acos(-1) * $index / $count}]
      set x [expr {$cx + 80.0 * cos($angle)}]
      set y [expr {$cy + 40.0 * sin($angle)}]
      set island [place_spare_island $kind $x $y $region $keep_outs $reset_net]
      if {$island eq ""} {
        error "spare islands: no room by $pattern"
      }
      lappend placed $island
      puts $report [format $line_format $island $kind $pattern $x $y {*}[dict get $spare_counts $island]]
      incr index
    }
  }
  set spares 0
  set ties   0
  foreach island $placed {
    lassign [dict get $spare_counts $island] island_spares island_ties
    incr spares $island_spares
    incr ties $island_ties
  }
  puts $report [format "%-9s %-8s %-24s %9s %9s %6d %5d" all "" "" "" "" $spares $ties]
  close $report
  puts "Spare islands: [llength $placed] placed, $spares spare cells and $ties tie cells, see $report_file"
  return $placed
}
