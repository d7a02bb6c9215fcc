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

# The routed band holds 25% more cell area than the synthesized top with its
# scan flops, measured on the routed top of run r74
set layout_growth    1.25
set core_margin_x    4.80
set core_margin_y    3.78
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
set clock_layers     Metal5-TopMetal1

# Clock nets are estimated with the trunk's extracted figures at the slow
# corner (run r14), in kohm and pF per um. The platform's clock figure has
# 3.4 times that resistance and put 0.2 ns on each trunk segment before
# routing, which drew hold cells onto the lane outputs. Metal5's own figure
# has 0.7 times that capacitance and left the pclk tree 0.6 ns early in
# the shift mode.
set clock_wire_rc    {0.735e-3 0.123e-3}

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

# Reset trees from the release registers of the clock and reset unit
# Each region has its own copies: region r is partition u_part<r> and the
# band below it
set reset_releases   {}
for {set region 0} {$region < 4} {incr region} {
  foreach release {core_part fe_part core_band link_band} {
    lappend reset_releases "u_crg.${release}_release\\\[$region\\\]"
  }
}
# A partition's release cells stand this far below its reset pin, in um
set release_gap      6.0
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_root_cell  sg13g2_buf_16
set fanout_limit     8

# A gated bank whose registers placement leaves in runs more than this apart
# along x takes a copy of its gate at each further run. The queue entries of
# lanes 5 to 7 and lane 1's stream bank lie in runs 1.0 to 2.4 mm apart, by
# the crossbar and by their lane's FIFO. Fed from one gate over a repeated
# wire, their registers were the block's latest in run r30, 4.35 ns from the
# clk_core pin, and held its skew at 0.756 ns. Banks with runs 0.6 to 0.7 mm
# apart keep one gate and read 0.17 ns of clock slew at most.
set gate_copy_gap    1000.0

# Scan ports on the west edge, chain ends and partition scan pins up to 4 mm
# away. Repair had lined such a wire with ten small inverters, 3 ns of the
# 4 ns that the input budget leaves at the slow corner.
set scan_repeater_cell sg13g2_buf_8
set scan_repeater_step 600.0

# ------------------------------------------------------------------ Repair --
# The FIFO clock pins lead their registers by 0.5 ns, which covers the SRAMs'
# input hold, so a small margin serves behind the tree. From global routing
# on, a margin just under zero pads only the ends that miss hold, since a
# margin of zero also pads every end that meets hold narrowly.
set hold_margin          0.03
set route_hold_margin    -0.001
set hold_buffer_percent  10

# The routed database is timed as sign-off times it, setup on the slow
# corner's extraction and hold on the fast corner's. On the router's own
# extraction at nominal capacitance, scan hops between the lanes' gated
# banks read 0.1 ns more hold than sign-off. Hold ends within this margin
# are padded there.
set eco_corner_wires     1
set eco_hold_margin      0.02

# Setup ends within this margin on the slow corner's wires are repaired by
# the ECO round. With no margin the routed top kept whatever slack repair had
# reached before routing: three builds of run r25 gave +0.46, +0.19 and
# +0.04 ns at sign-off, on paths that repair had lined with small inverters.
set eco_setup_margin     0.15

# scan_en is held by case analysis in both modes, so repair sees no slew on
# its nets. The ECO round reads their slew with scan_en free and buffers a
# net over 2.3 ns, under the 2.507 ns that the clock gates' test enables
# allow: a repair inverter of release 2.4's first layout (run r68) drove
# seven of them across two lanes' writers at 2.81 ns.
set eco_case_ports       {func {scan_en 0} shift {scan_en 1}}
set eco_case_slew_limit  2.3
set eco_case_buffer      sg13g2_buf_4

# Delay cell for the hold ends that repair leaves on the routed database
set hold_mend_cell       sg13g2_dlygate4sd1_1
set hold_mend_limit      3

# Hold ends on the routed database each take a delay cell of their own. The
# repair's own hold pass put 2,060 buffers on 52 ends of the top, each short
# by 0.055 ns at most, which took the hold cells over their 2% budget.
set eco_mend_only        1

# ------------------------------------------------------------------ Routing --
# Metal2 and Metal3 carry most pin access, so they keep the widest reserve
set layer_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 100
set antenna_diode         sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iter       64

# -------------------------------------------------------------- Clock tree --
# Root cells in a row beside the clk_core pin
set root_cells {
  u_crg.u_core_mux.u_cell u_crg.u_fe_mux.u_cell u_crg.u_link_mux.u_cell u_crg.u_pclk_mux.u_cell
  u_crg.clk_fe_div$_DFF_PN0_ u_crg.clk_link_div$_DFF_PN0_
}
set root_muxes [dict create \
  clk_core u_crg.u_core_mux.u_cell \
  clk_fe   u_crg.u_fe_mux.u_cell \
  clk_link u_crg.u_link_mux.u_cell \
  pclk     u_crg.u_pclk_mux.u_cell]
set root_offset   10.0
set root_pitch    12.0
set root_dividers {u_crg.clk_fe_div$_DFF_PN0_ u_crg.clk_link_div$_DFF_PN0_}
set divider_buffer sg13g2_buf_2

# Three matched H-trees, one above the other over the FIFO row. A buf_16
# every 1.3 mm of double-width Metal5 leaves one repeater on the way to the
# middle and none on the branches. The quarter nodes drive the taps at the
# eighths straight, without a node of their own.
set trunk_offsets {20.0 35.0 50.0}
set trunk_step    1000.0
set trunk_eighth_nodes 0
set trunk_buffer  sg13g2_buf_16
set tap_buffer    sg13g2_buf_8
set trunk_net_pattern  clock_trunk_*
# Double spacing only. A DEF read back gives the trunk's wires the default
# width whatever the rule says, so that sign-off's extraction saw twice the
# resistance that the flow's own did on a double-width trunk.
set trunk_ndr_width    {Metal5 *1 TopMetal1 *1}
set trunk_ndr_spacing  {Metal5 *2 TopMetal1 *2}

# Register banks' clock gates. A bank is spread thinner than the band's
# registers, so its tree takes wider clusters and no buf_16. With the band's
# cells and 60 um clusters, a trial on the placed top took a buf_8 or buf_16
# for every two gated registers.
set clock_gate_master      sg13g2_slgcp_1
set gated_root_buffer      sg13g2_buf_4
set gated_tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set gated_cluster_diameter 150

# Leaf trees; the kit's Liberty limits every net to a fanout of 8
set clock_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 60
set clock_fanout_limit     8
# The tree builder aims below the constraints' 0.25 ns clock slew, leaving
# room for the slow corner's extracted wires
set clock_max_skew         0.25
set clock_max_slew         0.20
# Estimated slew inside the trees above which a tree cell is sized up
set tree_slew_aim          0.15

# FIFO clock pins lead their registers by 0.5 ns to 0.6 ns. The read port
# aims lower, because its lead came out about 0.08 ns over the aim on the
# coarser clk_link tree.
set fifo_clock_lead    {A_CLK 0.55 B_CLK 0.48}
set fifo_clock_lead_limit 0.60
set fifo_clock_lead_least 0.50
set fifo_clock_reach   400.0
set fifo_clock_buffer  sg13g2_buf_8

# Clock padding: delay cells while the gap is large, buffers to finish
set root_delay_coarse  sg13g2_dlygate4sd3_1
set root_delay_buffer  sg13g2_buf_2
set root_delay_step    0.5
set root_delay_target  0.05
set root_delay_limit   16
set leaf_delay_target  0.05
set leaf_delay_limit   12

# clk_fe after clk_core at the partitions' pins, in the estimate behind the tree
set partition_fe_lag   0.20

# Cells of the hand-built clock network, held against repair with their nets
set held_clock_cells   {clock_* *_clock u_crg.u_*_mux.u_cell}

# lane_clk inverter input after the lane registers' clock pins
set lane_clock_lag     0.50
# and lane_clk at its port buffer after the inverter's output
set lane_clock_delay   0.45

# ------------------------------------------------------------- Spare cells --
# About 1% of the band's cell area: a grid of general islands, comparison
# islands beside the allocator's backlog registers, whose lane choice forces
# each backlog bit in both polarities, a queue island by each lane writer's
# queue pointers, register islands by the APB registers and a general
# island by the allocator. The mix of the
# extra islands follows the trial mapping of the lane-enable change.
set spare_pitch     {860.0 260.0}
set spare_halo      10.0
set spare_hot_spots {
  u_alloc.backlog*           {compare compare compare compare compare compare}
  u_apb.u_core.*             {register register}
  u_alloc.b_quad*            {general}
  {g_lane*0*.u_writer.tail* g_lane*0*.u_writer.head*} {queue}
  {g_lane*1*.u_writer.tail* g_lane*1*.u_writer.head*} {queue}
  {g_lane*2*.u_writer.tail* g_lane*2*.u_writer.head*} {queue}
  {g_lane*3*.u_writer.tail* g_lane*3*.u_writer.head*} {queue}
  {g_lane*4*.u_writer.tail* g_lane*4*.u_writer.head*} {queue}
  {g_lane*5*.u_writer.tail* g_lane*5*.u_writer.head*} {queue}
  {g_lane*6*.u_writer.tail* g_lane*6*.u_writer.head*} {queue}
  {g_lane*7*.u_writer.tail* g_lane*7*.u_writer.head*} {queue}
}

# ---------------------------------------------------------- Metal-only ECO --
# Hold on the changed paths is mended with spare delay cells, antennas with
# spare diodes; both on the global route's wires, round by round
set lanes_hold_cell      sg13g2_dlygate4sd3_1
set lanes_hold_margin    0.02
set lanes_hold_rounds    3
set lanes_antenna_rounds 3
