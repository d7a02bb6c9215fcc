# ----------------------------------------------------------------------------
# floorplan.tcl : dlp_top outline, partitions, lane FIFOs and pins
# ----------------------------------------------------------------------------

source flow/dlp_top/setup.tcl
set input_db ""
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set site_width [microns [[core_site] getWidth]]
set row_height [microns [[core_site] getHeight]]

# Instances in the order of the last number in their names
proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    set index 0
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend keyed [list $index $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

set partitions  [by_index [instances_of $block_master]]
set fifos       [by_index [instances_of $fifo_master]]
set part_master [$db findMaster $block_master]
set fifo_view   [$db findMaster $fifo_master]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set fifo_width  [microns [$fifo_view getWidth]]
set fifo_height [microns [$fifo_view getHeight]]

# ------------------------------------------------------------------ Outline --
# The outline is frozen with the RTL. The width follows the partitions and
# their channels, and the band under them holds the top's cells and FIFOs at
# 60% utilization, as the specification derives. The derivation is printed
# for comparison only. The height is the most that the die-area limit allows
# in whole rows, and the band takes every row below the partitions that the
# north strip and the margins leave.
set die_width   4392.00
set die_height  1341.90
set band_height 551.88

set scan_growth [expr {[master_area [$db findMaster $scan_flop]] - [master_area [$db findMaster $scan_flop_plain]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master getName] eq $scan_flop_plain} {
    set cell_area [expr {$cell_area + $scan_growth}]
  }
}
set fifo_area [expr {[llength $fifos] * [master_area $fifo_view]}]

set core_lx     $core_margin_x
set core_ly     $core_margin_y
set core_ux     [expr {$die_width  - $core_margin_x}]
set core_uy     [expr {$die_height - $core_margin_y}]
set core_width  [expr {$core_ux - $core_lx}]
set part_pitch  [snap [expr {$part_width + $channel_width}] $site_width]
set part_x0     [snap_up [expr {$core_lx + $end_gap}] $site_width]
set band_top    [expr {$core_ly + $band_height}]
set strip_low   [expr {$core_ly + [snap_up [expr {$band_height + $part_height}] $row_height]}]
if {$part_x0 + ([llength $partitions] - 1) * $part_pitch + $part_width + $end_gap > $core_ux + 1e-3 ||
    $strip_low + $strip_rows * $row_height > $core_uy + 1e-3} {
  error "the partitions do not fit the frozen outline"
}
set planned [expr {($cell_area * $layout_growth + $fifo_area) / ($band_height * $core_width)}]
puts [format "Outline: die %.2f x %.2f um (%.2f mm2), band %.2f um; band cells %.0f um2, FIFOs %.0f um2, %.1f%% planned against %.0f%%" \
        $die_width $die_height [expr {$die_width * $die_height / 1e6}] $band_height $cell_area $fifo_area \
        [expr {100 * $planned}] [expr {100 * $band_utilization}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# --------------------------------------------------------------- Partitions --
set index 0
foreach partition $partitions {
  set x [expr {$part_x0 + $index * $part_pitch}]
  place_macro -macro_name [$partition getName] -location [list $x $band_top] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr index
}

# Channels and end gaps hold wires only
set edges [list $core_lx]
foreach partition $partitions {
  set box [$partition getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges $core_ux
foreach {left right} $edges {
  create_blockage -region [list $left $band_top $right $strip_low]
}

# ------------------------------------------------------------------- FIFOs --
# Mirrored so that their pins face north to the lane writers. Each FIFO
# stands at the east end of its eighth of the width, and its lane's output
# registers and pins fill the west end, which at lane 0 also leaves the
# southwest corner to the clock and reset unit.
set lane_pitch [expr {$core_width / [llength $fifos]}]
set index 0
foreach fifo $fifos {
  set x [snap [expr {$core_lx + ($index + 1) * $lane_pitch - $macro_halo - $fifo_width}] $site_width]
  place_macro -macro_name [$fifo getName] -location [list $x $core_ly] -orientation MX -exact
  $fifo setPlacementStatus FIRM
  set box [$fifo getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $macro_halo}] $core_ly \
                                [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  incr index
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------- Pins --
# Hits and forwarded clocks straight above the matching partition pins
set index 0
foreach partition $partitions {
  set origin [microns [lindex [$partition getLocation] 0]]
  foreach mterm [$part_master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^hit\[(\d+)\]$} $name -> bit]} {
      set port "hit\[[expr {256 * $index + $bit}]\]"
    } elseif {$name eq "fe_clk"} {
      set port "fe_clk\[$index\]"
    } else {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$origin + ([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
  }
  incr index
}

# Lane k beside FIFO k
set index 0
foreach fifo $fifos {
  set box  [$fifo getBBox]
  set low  [expr {$core_lx + $index * $lane_pitch + 2 * $macro_halo}]
  set high [expr {[microns [$box xMin]] - 2 * $macro_halo}]
  set lane [concat [lrange [port_bits lane_data] [expr {16 * $index}] [expr {16 * $index + 15}]] \
                   [lindex [port_bits lane_valid] $index] [lindex [port_bits lane_clk] $index]]
  place_pin_row $lane south $pin_layer_vertical $low $high
  incr index
}

# West edge from the southwest corner up
set west [concat clk_core rst_n pclk presetn psel penable pwrite [port_bits paddr] [port_bits pwdata] \
                 [port_bits prdata] pready pslverr scan_en test_mode [port_bits scan_in] [port_bits scan_out]]
place_pin_row $west west $pin_layer_horizontal $core_ly $band_top

set placed [concat $west [port_bits hit] [port_bits fe_clk] [port_bits lane_data] \
                  [port_bits lane_valid] [port_bits lane_clk]]
set rest {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend rest [$bterm getName]
  }
}
if {[llength $rest] > 0} {
  puts "Pins left to the placer on the west edge: $rest"
  set_io_pin_constraint -pin_names $rest -region left:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# --------------------------------------------------------------------- Scan --
scan_swap

save_stage floorplan
