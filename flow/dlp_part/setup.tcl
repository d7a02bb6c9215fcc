# ----------------------------------------------------------------------------
# setup.tcl : dlp_part settings by stage
# ----------------------------------------------------------------------------

set design     dlp_part
set block_libs {slow {} fast {}}
set block_lefs {}

# ---------------------------------------------------------------- Floorplan --
set utilization     0.62
set aspect          [expr {1220.0 / 860.0}]
set core_margin_x   4.80
set core_margin_y   7.56

# Cluster store
set store_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set store_channel   37.80
set store_gap       7.56
set macro_halo      5.0

# Pins
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set neighbour_depth      30.0
set neighbour_pitch      4.2

# ------------------------------------------------------------------ Routing --
set signal_layers   Metal2-Metal5

# --------------------------------------------------------------- Power grid --
set rail_width      0.44
set top_width       2.20
set top_pitch       75.60
set top_offset      13.60
set sram_strap_width  1.80
set sram_strap_pitch  15.12
set sram_strap_offset 3.78

# ---------------------------------------------------------------- Placement --
set place_density   0.72
set setup_margin    0.0
