# ----------------------------------------------------------------------------
# floorplan.tcl : dlp_part outline, cluster store, pins and scan flops
# ----------------------------------------------------------------------------

source flow/dlp_part/setup.tcl
set input_db ""
source flow/common/load.tcl
source flow/common/util.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------ Outline --
# The outline is frozen with the RTL. The specification derives it from the
# synthesized cells at 62% utilization with the growth to routing. The
# derivation is printed for comparison only.
set die_width   1065.60
set die_height  763.56
set core_width  [expr {$die_width  - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

set scan_growth [expr {[master_area [$db findMaster $scan_flop]] - [master_area [$db findMaster $scan_flop_plain]]}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getName] eq $scan_flop_plain} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}
set site_width [microns [[core_site] getWidth]]
set row_height [microns [[core_site] getHeight]]
set planned [expr {($cell_area * $layout_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um; cells %.0f um2, macros %.0f um2, %.1f%% planned against %.0f%%" \
        $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100 * $planned}] [expr {100 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_margin_x + $core_width}]
set core_uy [expr {$core_margin_y + $core_height}]

# ------------------------------------------------------------ Cluster store --
# All pins of this SRAM lie on its bottom edge. The upper macro is mirrored
# so that its pins face north to the finder, and the lower one stays upright
# with its pins to the read port registers along the south edge.
lassign [instances_of $store_master] upper lower
set store_width  [microns [[$upper getMaster] getWidth]]
set store_height [microns [[$upper getMaster] getHeight]]
set store_x  [snap [expr {$core_lx + ($core_width - $store_width) / 2}] $site_width]
set lower_y  [expr {$core_ly + $store_channel}]
set upper_y  [expr {$core_ly + ceil(($store_channel + $store_height + $store_gap) / $row_height) * $row_height}]

place_macro -macro_name [$lower getName] -location [list $store_x $lower_y] -orientation R0 -exact
place_macro -macro_name [$upper getName] -location [list $store_x $upper_y] -orientation MX -exact

foreach store [list $upper $lower] {
  $store setPlacementStatus FIRM
  set box [$store getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                                [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------- Pins --
# Hits in strip order west to east, the forwarded clock in the middle
set hits [port_bits hit]
set north [concat [lrange $hits 0 127] fe_clk [lrange $hits 128 255]]
place_pin_row $north north $pin_layer_vertical $core_lx $core_ux

# Neighbour bits at the masking registers, in matching slots on both sides so
# that the wires cross the channel straight
set neighbour_top [expr {$core_uy - $neighbour_depth}]
set neighbour_low [expr {$neighbour_top - 4 * $neighbour_pitch}]
place_pin_row [concat [lreverse [port_bits nbr_lo_out]] nbr_lo_in] west \
  $pin_layer_horizontal $neighbour_low $neighbour_top
place_pin_row [concat [lreverse [port_bits nbr_hi_in]] nbr_hi_out] east \
  $pin_layer_horizontal $neighbour_low $neighbour_top

# Both clock pins side by side at the middle of the south edge, under the tap
# of the top's H-tree
set middle [snap [expr {($core_lx + $core_ux) / 2}] $site_width]
place_pin -pin_name clk_core -layer $pin_layer_vertical -force_to_die_boundary \
  -location [list [expr {$middle - $clock_pin_gap / 2}] 0]
place_pin -pin_name clk_fe -layer $pin_layer_vertical -force_to_die_boundary \
  -location [list [expr {$middle + $clock_pin_gap / 2}] 0]

# Everything else faces the top's band on the south edge
set placed [concat $north [port_bits nbr_lo_out] nbr_lo_in [port_bits nbr_hi_in] nbr_hi_out clk_core clk_fe]
set south {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend south [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# --------------------------------------------------------------------- Scan --
scan_swap

save_stage floorplan
