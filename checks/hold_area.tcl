# -----------------------------------------------------------------------------
# hold_area.tcl : hold cells of a routed level against their budget
# -----------------------------------------------------------------------------

source checks/read_layout.tcl

set hold_limit  2.0
set hold_scenes {func_slow func_fast shift_slow shift_fast}
set records     [file dirname $def_file]
set share_file  [file rootname $def_file].hold_share.txt

# =============================================================================
# Cell area
# =============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_fill $master]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# =============================================================================
# Recorded hold cells
# =============================================================================

# Each stage writes the layout's hold cells after it, so the record of the
# layout's own stage must name exactly the hold cells that it holds
set stage     [file rootname [file tail $def_file]]
set absent    {}
set recorded  [dict create]
set malformed 0
if {[file exists $records/hold_cells.$stage.txt]} {
  set in [open $records/hold_cells.$stage.txt]
  while {[gets $in line] >= 0} {
    if {[llength $line] == 2} {
      dict set recorded [lindex $line 0] 1
    } else {
      incr malformed
    }
  }
  close $in
} else {
  lappend absent hold_cells.$stage.txt
}

set present       0
set missing       {}
set recorded_area 0.0
foreach name [dict keys $recorded] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    incr present
    set recorded_area [expr {$recorded_area + [master_area [$inst getMaster]]}]
  } else {
    lappend missing $name
  }
}

# =============================================================================
# Unrecorded hold cells
# =============================================================================

# The resizer names its hold buffers holdN and the ECO round its own
# hold_mend_*. Delay cells serve hold alone, except as padding in a clock tree.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A spare cell with its inputs on its island's tie net serves nothing yet
proc idle_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

set unrecorded      {}
set unrecorded_area 0.0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $recorded $name] || [idle_spare $inst]} {
    continue
  }
  if {[regexp {^hold([0-9]+$|_mend_)} $name] ||
      ([$master getName] in $hold_delay_cells && ![drives_clock $inst])} {
    lappend unrecorded $name
    set unrecorded_area [expr {$unrecorded_area + [master_area $master]}]
  }
}

result hold/records [expr {[llength $absent] == 0 && $malformed == 0 && [llength $unrecorded] == 0 &&
                            [llength $missing] == 0}] \
  [format "%d cells listed, %d in the layout (%.0f um2), %d not in it %s, %d unrecorded (%.0f um2) %s%s" \
     [dict size $recorded] $present $recorded_area [llength $missing] [lrange $missing 0 2] \
     [llength $unrecorded] $unrecorded_area [lrange $unrecorded 0 2] \
     [expr {$malformed + [llength $absent] > 0 ? " $malformed bad lines, absent $absent" : ""}]]

set hold_area [expr {$recorded_area + $unrecorded_area}]
set share     [expr {100.0 * $hold_area / $cell_area}]
result hold/area [expr {$share < $hold_limit}] \
  [format "%.0f um2 of hold cells, %.2f%% of %.0f um2 of cells, under %.1f%%" $hold_area $share $cell_area $hold_limit]

# =============================================================================
# Share by mode and corner
# =============================================================================

# The flow's hold share report counts a listed cell in each scene whose
# paths would fail without it
set shares [dict create]
set unparsed 0
if {[file exists $share_file]} {
  set in [open $share_file]
  gets $in header
  if {[regexp {^scene\s+cells\s+area_um2\s+share_pct$} $header]} {
    while {[gets $in line] >= 0} {
      if {[regexp {^(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> scene count area]} {
        dict lappend shares $scene $area
      } elseif {[string trim $line] ne ""} {
        incr unparsed
      }
    }
  } else {
    incr unparsed
  }
  close $in
}

set passed [expr {[file exists $share_file] && $unparsed == 0}]
set figures {}
foreach scene $hold_scenes {
  if {![dict exists $shares $scene] || [llength [dict get $shares $scene]] != 1} {
    set passed 0
    lappend figures "$scene absent"
    continue
  }
  set area [dict get $shares $scene]
  set scene_share [expr {100.0 * $area / $cell_area}]
  if {$scene_share >= $hold_limit || $area > $recorded_area + 1} {
    set passed 0
  }
  lappend figures [format "%s %.2f%%" $scene $scene_share]
}
result hold/scenes $passed "[join $figures {, }] of listed cells[expr {$unparsed > 0 ? ", $unparsed lines unread" : ""}]"

verdict hold
