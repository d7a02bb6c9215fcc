# -----------------------------------------------------------------------------
# scan_wire.tcl : routed wire of the scan hops of one level
# -----------------------------------------------------------------------------

source checks/read_layout.tcl

# Each scan data pin and the output that drives it
proc origin {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

set hops 0
set length 0.0
foreach inst [instances_of $scan_flop] {
  set iterm [$inst findITerm SCD]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set from {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set from [origin [[$other getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set from [origin [$bterm getBBox]]
    }
  }
  if {$from eq {}} {
    puts "scan_wire: [$net getName] into [$inst getName] has no driver"
    exit 1
  }
  set to [origin [$inst getBBox]]
  incr hops
  set length [expr {$length + abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
if {$hops == 0} {
  puts "scan_wire: no scan data pin in $def_file"
  exit 1
}

# Manhattan distance from each driver's origin to its flop's
puts [format "%-24s %d" scan_hops $hops]
puts [format "%-24s %.4f" hop_length_m [expr {$length * 1e-6}]]
puts [format "%-24s %.1f" mean_hop_um [expr {$length / $hops}]]
