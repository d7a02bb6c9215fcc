# ----------------------------------------------------------------------------
# setup.tcl : dlp_part settings by stage
# ----------------------------------------------------------------------------

set design     dlp_part
set block_libs {slow {} fast {}}
set block_lefs {}

# ---------------------------------------------------------------- Floorplan --
# The routed cells take 20% more area than the synthesized ones with their
# scan flops (port and repair buffers, clock tree, hold cells), measured on
# the routed partition of run r03. The outline allows for it, so that the
# target holds on the routed layout.
set utilization     0.62
set layout_growth   1.20
set aspect          [expr {1220.0 / 860.0}]
set core_margin_x   4.80
set core_margin_y   7.56

# Cluster store
set store_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set store_channel   56.70
set store_gap       7.56
set macro_halo      5.0

# Pins
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set neighbour_depth      30.0
set neighbour_pitch      4.2
set clock_pin_gap        9.6

# ------------------------------------------------------------------ Routing --
set signal_layers   Metal2-Metal5
set clock_layers    Metal4-Metal5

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

# The kit's Liberty limits every net to a fanout of 8
set fanout_limit    8

# Domain resets fan out through balanced trees, weakest cells at the leaves
set reset_ports      {rst_core_n rst_fe_n}
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_root_cell  sg13g2_buf_16

# -------------------------------------------------------------- Clock tree --
# Cells of the hand-built clock network, held against repair with their nets
set held_clock_cells   {fe_delay_* store_clock_delay_* *_clock}

# The kit's Liberty limits every net to a fanout of 8, clock nets included
set clock_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A branch of buf_2 cells left its leaves at 0.203 ns of routed slew, so
# the weakest cell drives only registers
set clock_leaf_buffers     {sg13g2_buf_2 sg13g2_buf_4}
set clock_branch_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 60
set clock_fanout_limit     8
# The tree builder aims below the constraints' 0.25 ns clock slew, leaving
# room for the slow corner's extracted wires
set clock_max_skew         0.25
set clock_max_slew         0.20
set clock_port_buffer      sg13g2_buf_16
set clock_wire_reach       250.0

# Store macros lead the registers around them by about 1.0 ns, which the
# read path needs at 175 MHz (Rolleston-DLP Specification, section 16.2)
set store_clock_pins       {A_CLK B_CLK}
set store_clock_lead       1.00
set store_clock_lead_limit 1.05
set store_clock_lead_least 0.90
set store_delay_buffer     sg13g2_buf_2
set store_clock_reach      500.0
set store_clock_buffer     sg13g2_buf_8
set store_corner_buffer    sg13g2_buf_16
set store_corner_gap       10.0

# Trees of the registers between the store and the south edge
set shadow_leaf_buffer     sg13g2_buf_4
set shadow_root_buffer     sg13g2_buf_16
set shadow_reach           400.0

# The kit's integrated clock gate
set clock_gate_pattern     sg13g2_slgcp_*
set clock_gate_buffer      sg13g2_buf_8
set clock_gate_reach       20.0

# clk_fe at the capture registers after clk_core at the masking registers
set fe_offset_low          0.20
set fe_offset_high         0.40
set fe_offset_target       0.25
set fe_delay_buffer        sg13g2_buf_2
set fe_delay_limit         12

# ------------------------------------------------------------------ Repair --
# A small margin behind the tree, where timing still rests on estimated
# wires. From global routing on, a margin just under zero pads only the ends
# that miss hold, since a margin of zero also pads every end that meets hold
# narrowly.
set hold_margin          0.03
set route_hold_margin    -0.001
set hold_buffer_percent  10

# The routed database is timed on nominal wires, and sign-off's fast
# corner takes 12% less wire capacitance. Hold ends within this margin are
# padded there.
set eco_hold_margin      0.02

# Delay cell for the hold ends that repair leaves on the routed database
set hold_mend_cell       sg13g2_dlygate4sd1_1
set hold_mend_limit      3

# ------------------------------------------------------------------ Routing --
# Metal2 and Metal3 carry most pin access, so they keep the widest reserve
set layer_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100
set antenna_diode         sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iter       64

# ------------------------------------------------------------- Spare cells --
# About 1% of the cell area: a grid of general islands, one more by the
# finder's slots and one by the store's control
set spare_pitch     {520.0 370.0}
set spare_halo      10.0
set spare_hot_spots {
  u_finder.g_slot* {general}
  u_store.*        {general}
}
