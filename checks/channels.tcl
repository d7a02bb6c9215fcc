# -----------------------------------------------------------------------------
# channels.tcl : channel width between the top's partitions
# -----------------------------------------------------------------------------

source checks/read_layout.tcl

set channel_limit 30.0
set parts [partitions]

result channels/partitions [expr {[llength $parts] == 4}] "[llength $parts] instances of $block_master"

# One row, so that every channel runs the partitions' full height
set rows [lsort -unique [lmap part $parts {format %.2f [microns [[$part getBBox] yMin]]}]]
result channels/row [expr {[llength $rows] == 1}] "lower edges at [join $rows {, }] um"

# Overlapping partitions give a negative width
set widths {}
set misses 0
foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] {
  set width [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
  if {$width > $channel_limit + 1e-6 || $width < 0} {
    incr misses
  }
  lappend widths [format %.2f $width]
}
result channels/width [expr {[llength $widths] > 0 && $misses == 0}] \
  "[llength $widths] channels of [join $widths {, }] um, $misses over $channel_limit um or overlapping"

verdict channels
