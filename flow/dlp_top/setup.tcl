# ----------------------------------------------------------------------------
# setup.tcl : dlp_top settings by stage
# ----------------------------------------------------------------------------

set design     dlp_top

# Placed partition views
set block_dir    $::env(BLOCK_DIR)
set block_master dlp_part
set block_libs   [dict create slow $block_dir/dlp_part_slow.lib fast $block_dir/dlp_part_fast.lib]
set block_lefs   [list $block_dir/dlp_part.lef]

# ---------------------------------------------------------------- Floorplan --
# Utilization is counted over the band alone, since the north strip and the
# channels hold only port buffers and wires
set band_utilization 0.60
set core_margin_x    4.80
set core_margin_y    7.56
set strip_rows       5
set channel_width    30.00
set end_gap          15.00

# Lane FIFOs
set fifo_master      RM_IHPSG13_2P_256x16_c2_bm_bist
set macro_halo       5.0

set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3

# ------------------------------------------------------------------ Routing --
# TopMetal2 carries power only
set signal_layers    Metal2-TopMetal1

# --------------------------------------------------------------- Power grid --
set rail_width        0.44
set top_width         2.20
set top_pitch         75.60
set top_offset        13.60
set power_width       4.00
set power_pitch       60.00
set power_offset      10.00
set sram_strap_width  1.80
set sram_strap_pitch  15.12
set sram_strap_offset 3.78

# ---------------------------------------------------------------- Placement --
set place_density     0.70
set setup_margin      0.0
