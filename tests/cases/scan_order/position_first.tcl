# ----------------------------------------------------------------------------
# position_first.tcl : serpentine sorted with the band as the tie-break
# ----------------------------------------------------------------------------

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
  set ordered {}
  foreach item [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
