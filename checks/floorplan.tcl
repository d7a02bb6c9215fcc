# -----------------------------------------------------------------------------
# floorplan.tcl : placed level against floorplan and scan targets
# -----------------------------------------------------------------------------

source checks/read_layout.tcl

# =============================================================================
# Targets
# =============================================================================

dict set top_layer_target dlp_part Metal5
dict set top_layer_target dlp_top  TopMetal1
set chain_limit 1000

# =============================================================================
# Helpers
# =============================================================================

# A box grown by a margin, clipped to the core
proc grow {box margin} {
  global core
  lassign $box lx ly ux uy
  lassign $core clx cly cux cuy
  return [list [expr {max($lx - $margin, $clx)}] [expr {max($ly - $margin, $cly)}] \
               [expr {min($ux + $margin, $cux)}] [expr {min($uy + $margin, $cuy)}]]
}

# Placement blockages that cover a region whole, alone or side by side in x
proc blocked {region} {
  global block
  set pieces {}
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[overlaps $box $region]} {
      lappend pieces $box
    }
  }
  lassign $region lx ly ux uy
  set reach $lx
  foreach piece [lsort -real -index 0 $pieces] {
    lassign $piece plx ply pux puy
    if {$ply > $ly + 1e-3 || $puy < $uy - 1e-3 || $plx > $reach + 1e-3} {
      continue
    }
    set reach [expr {max($reach, $pux)}]
  }
  return [expr {$reach >= $ux - 1e-3}]
}

# Edge of the die that a port's pin lies on
proc pin_edge {bterm} {
  global die
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] lx ly ux uy
  lassign $die dlx dly dux duy
  if {abs($uy - $duy) < 0.01} { return north }
  if {abs($ly - $dly) < 0.01} { return south }
  if {abs($lx - $dlx) < 0.01} { return west }
  if {abs($ux - $dux) < 0.01} { return east }
  return inside
}

proc pin_center {bterm} {
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

# Port bits of a bus in index order
proc bus_bits {bus} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    } elseif {[$bterm getName] eq $bus} {
      lappend bits [list 0 $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Side of a macro that its signal pins face
proc macro_pins_face {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] lx ly ux uy
    set sum [expr {$sum + ($ly + $uy) / 2}]
    incr count
  }
  lassign [box_um [$inst getBBox]] lx ly ux uy
  return [expr {$sum / $count > ($ly + $uy) / 2 ? "north" : "south"}]
}

proc by_x {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

# =============================================================================
# Cells and macros
# =============================================================================

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_fill $master]} {
    lappend cells $inst
  }
}
set partitions [partitions]

# =============================================================================
# Utilization
# =============================================================================

set target [expr {[dict get $utilization_target $level] / 100}]
if {$level eq "dlp_part"} {
  result settings/utilization [expr {abs($utilization - $target) < 1e-6}] "flow sets $utilization, target $target"
} else {
  result settings/utilization [expr {abs($band_utilization - $target) < 1e-6}] \
    "flow sets $band_utilization over the band, target $target"
}
utilization_result

# =============================================================================
# Keep-outs
# =============================================================================

set sram_keepouts {}
foreach master $sram_masters {
  foreach inst [instances_of $master] {
    lappend sram_keepouts [grow [box_um [$inst getBBox]] $macro_halo]
  }
}
set uncovered 0
foreach keepout $sram_keepouts {
  if {![blocked $keepout]} {
    incr uncovered
  }
}
result keepouts/sram_halo [expr {[llength $sram_keepouts] > 0 && $uncovered == 0}] \
  "[llength $sram_keepouts] SRAM halos of $macro_halo um, $uncovered without a placement blockage"

set intruders {}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach keepout $sram_keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keepouts/sram_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside an SRAM halo [lrange $intruders 0 4]"

if {$level eq "dlp_top"} {
  set band_top  [tcl::mathfunc::min {*}[lmap part $partitions {microns [[$part getBBox] yMin]}]]
  set strip_low [tcl::mathfunc::max {*}[lmap part $partitions {microns [[$part getBBox] yMax]}]]

  # Channels between partitions and the end gaps, up to the north strip
  set edges [list $core_lx]
  foreach part $partitions {
    lassign [box_um [$part getBBox]] lx ly ux uy
    lappend edges $lx $ux
  }
  lappend edges $core_ux
  set channels {}
  foreach {left right} $edges {
    if {$right - $left > 1e-3} {
      lappend channels [list $left $band_top $right $strip_low]
    }
  }
  set open 0
  foreach channel $channels {
    if {![blocked $channel]} {
      incr open
    }
  }
  result keepouts/channels [expr {[llength $channels] > 0 && $open == 0}] \
    "[llength $channels] channels and end gaps, $open without a placement blockage"

  # Cells in the channels, and cells in the north strip that drive no port
  set strays {}
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    lassign $box lx ly ux uy
    if {$ly >= $strip_low - 1e-3} {
      set port_net 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
          set port_net 1
        }
      }
      if {!$port_net} {
        lappend strays [$inst getName]
      }
    } elseif {$uy > $band_top + 1e-3} {
      foreach channel $channels {
        if {[overlaps $box $channel]} {
          lappend strays [$inst getName]
          break
        }
      }
    }
  }
  result keepouts/strip [expr {[llength $strays] == 0}] \
    "[llength $strays] cells in the channels or in the north strip that drive no port [lrange $strays 0 4]"
}

# =============================================================================
# Pins by interface
# =============================================================================

proc edge_rule {item bterms edge} {
  set wrong {}
  foreach bterm $bterms {
    if {[pin_edge $bterm] ne $edge} {
      lappend wrong [$bterm getName]
    }
  }
  result pins/$item [expr {[llength $bterms] > 0 && [llength $wrong] == 0}] \
    "[llength $bterms] pins on the $edge edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

set hits [bus_bits hit]
edge_rule hits [concat $hits [bus_bits fe_clk]] north
set last -1e30
set misplaced 0
foreach bterm $hits {
  set x [lindex [pin_center $bterm] 0]
  if {$x < $last} {
    incr misplaced
  }
  set last $x
}
result pins/hit_order [expr {$misplaced == 0}] "$misplaced hit pins west of a lower strip"

if {$level eq "dlp_part"} {
  set lower [concat [bus_bits nbr_lo_in] [bus_bits nbr_lo_out]]
  set upper [concat [bus_bits nbr_hi_in] [bus_bits nbr_hi_out]]
  edge_rule neighbours_lo $lower west
  edge_rule neighbours_hi $upper east

  # Beside the masking registers along the north edge
  set depth [expr {($core_uy - $core_ly) / 10}]
  set low {}
  foreach bterm [concat $lower $upper] {
    if {[lindex [pin_center $bterm] 1] < $core_uy - $depth} {
      lappend low [$bterm getName]
    }
  }
  result pins/neighbour_height [expr {[llength $low] == 0}] \
    "[llength $low] neighbour pins more than [format %.0f $depth] um below the core's north edge"

  set placed [concat $hits [bus_bits fe_clk] $lower $upper]
  set south {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed $bterm] < 0} {
      lappend south $bterm
    }
  }
  edge_rule crossbar $south south
} else {
  set west {}
  foreach bus {clk_core rst_n pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr
               scan_en test_mode scan_in scan_out} {
    lappend west {*}[bus_bits $bus]
  }
  edge_rule west $west west
  set lowest [lindex [lsort -real -index 1 [lmap bterm $west {list [$bterm getName] [lindex [pin_center $bterm] 1]}]] 0 0]
  result pins/clk_core [expr {$lowest eq "clk_core"}] "lowest pin on the west edge is $lowest"

  # Lane k between the east ends of FIFO k-1 and FIFO k
  set fifos      [by_x [instances_of $fifo_master]]
  set lane_data  [bus_bits lane_data]
  set lane_valid [bus_bits lane_valid]
  set lane_clk   [bus_bits lane_clk]
  edge_rule lanes [concat $lane_data $lane_valid $lane_clk] south
  set strays {}
  set left $core_lx
  for {set k 0} {$k < [llength $fifos]} {incr k} {
    set right [microns [[[lindex $fifos $k] getBBox] xMax]]
    foreach bterm [concat [lrange $lane_data [expr {16 * $k}] [expr {16 * $k + 15}]] \
                          [lindex $lane_valid $k] [lindex $lane_clk $k]] {
      set x [lindex [pin_center $bterm] 0]
      if {$x < $left || $x > $right} {
        lappend strays [$bterm getName]
      }
    }
    set left $right
  }
  result pins/lane_beside_fifo [expr {[llength $fifos] == 8 && [llength $strays] == 0}] \
    "[llength $fifos] FIFOs, [llength $strays] lane pins outside their FIFO's span [lrange $strays 0 4]"
}

# =============================================================================
# Macro orientation
# =============================================================================

if {$level eq "dlp_part"} {
  set stores [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
                [instances_of $store_master]]
  result macros/count [expr {[llength $stores] == 2}] "[llength $stores] cluster-store macros"
  if {[llength $stores] == 2} {
    lassign $stores upper lower
    set face [macro_pins_face $upper]
    result macros/upper [expr {[$upper getOrient] eq "MX" && $face eq "north"}] \
      "[$upper getName] [$upper getOrient], pins face $face (MX, north)"
    set face [macro_pins_face $lower]
    result macros/lower [expr {[$lower getOrient] eq "R0" && $face eq "south"}] \
      "[$lower getName] [$lower getOrient], pins face $face (R0, south)"
  }
} else {
  set wrong {}
  foreach fifo $fifos {
    set face [macro_pins_face $fifo]
    set gap  [expr {[microns [[$fifo getBBox] yMin]] - $core_ly}]
    if {[$fifo getOrient] ne "MX" || $face ne "north" || $gap > 1.0} {
      lappend wrong "[$fifo getName]:[$fifo getOrient]:$face:[format %.1f $gap]"
    }
  }
  result macros/fifos [expr {[llength $fifos] == 8 && [llength $wrong] == 0}] \
    "[llength $fifos] FIFOs on the south edge mirrored with pins north, [llength $wrong] not [lrange $wrong 0 3]"
}

# =============================================================================
# Routing layers
# =============================================================================

set top_layer [dict get $top_layer_target $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set flow_top  [lindex [split $signal_layers -] end]
result layers/setting [expr {$flow_top eq $top_layer}] "flow routes signals up to $flow_top, target $top_layer"

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}

# Signal wiring from the DEF's NETS section, which holds no supply nets
set channel [open $def_file]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end   [string first "\nEND NETS" $text]
set wired {}
if {$start >= 0 && $end > $start} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} [string range $text $start $end]] {
    dict set wired $layer 1
  }
}
unset text
foreach layer [dict keys $wired] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high "wires on $layer"
  }
}
result layers/signals [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above $top_layer [lrange $high 0 4]"

# =============================================================================
# Scan chains
# =============================================================================

set buffer_like {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc buffer_like {master} {
  global buffer_like
  foreach pattern $buffer_like {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Scan sinks reached from a net through buffers: scan data pins, lockup
# latches, scan outputs and scan inputs of partitions
proc scan_sinks {net} {
  global scan_flops lockup_latch
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$master in $scan_flops && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq $lockup_latch && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[buffer_like $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The flow leaves the registers of scan_exclude out of the chains
set scan_total 0
set excluded   0
foreach inst $cells {
  if {[[$inst getMaster] getName] ni $scan_flops} {
    continue
  }
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
  } else {
    incr scan_total
  }
}

set visited {}
set broken  {}
set chains  {}
foreach port [bus_bits scan_in] {
  set flops 0
  set kind  none
  set sinks [scan_sinks [$port getNet]]
  while 1 {
    if {[llength $sinks] != 1} {
      lappend broken "[$port getName]:[llength $sinks] sinks"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind in {port block}} {
      break
    }
    if {[dict exists $visited [$object getId]]} {
      lappend broken "[$port getName]:loop"
      break
    }
    dict set visited [$object getId] 1
    if {$kind eq "flop"} {
      incr flops
    }
    set sinks [scan_sinks [[$object findITerm Q] getNet]]
  }

  # Chains through a partition belong to the partition
  if {$kind eq "block"} {
    continue
  }
  if {$kind eq "port" && [string map {scan_out scan_in} [$object getName]] ne [$port getName]} {
    lappend broken "[$port getName]:ends at [$object getName]"
  }
  lappend chains $flops
}
set on_chains [tcl::mathop::+ 0 {*}$chains]
set longest   [tcl::mathfunc::max 0 {*}$chains]
set needed    [expr {($scan_total + $chain_limit - 1) / $chain_limit}]

result scan/traced [expr {[llength $broken] == 0 && $on_chains == $scan_total}] \
  "$on_chains of $scan_total scan flops on [llength $chains] chains, $excluded left out by the flow [lrange $broken 0 3]"
result scan/length [expr {$longest <= $chain_limit}] "longest chain $longest flops, at most $chain_limit"
result scan/count [expr {[llength $chains] >= $needed}] \
  "[llength $chains] chains of the level's own flops, $needed needed at $chain_limit a chain"

# Spare flip-flops are plain flops placed after stitching, so they stay off
# the chains, whether idle on their island's tie net or taken by a change
set spare_flops 0
set spare_taken 0
set spare_scan  {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || ![regexp {^sg13g2_s?df} $master]} {
    continue
  }
  incr spare_flops
  if {$master in $scan_flops || [dict exists $visited [$inst getId]]} {
    lappend spare_scan [$inst getName]
  }
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL" && ![string match spare_*_tie_* [$net getName]]} {
    incr spare_taken
  }
}
result scan/spares [expr {[llength $spare_scan] == 0}] \
  "$spare_flops spare flip-flops off the chains, $spare_taken of them taken by a change [lrange $spare_scan 0 3]"

verdict floorplan
