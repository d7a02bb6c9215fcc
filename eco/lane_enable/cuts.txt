# -----------------------------------------------------------------------------
# cuts.txt : where the difference's ports meet the base top
# -----------------------------------------------------------------------------
#
# port        the difference module's port; [a:b] expands bit by bit
# kind        net      the base net of that name
#             net_near the same, and the gates that read it sit by its driver,
#                      for a driver on a tight base path
#             pin_net  the net on a base pin now (an input of the difference)
#             pin      the base pin, moved onto the difference's output
#             split    the output takes the base net's loads whose logic
#                      reaches only the named registers, in the net's own
#                      polarity; split_n takes them behind the net's inverters
#             clock    each flip-flop joins the nearest leaf net of that tree that
#                      drives flip-flops alone
#             reset    each flip-flop joins the nearest leaf net of that tree
# object      the base object; ranges expand outermost first

# port               kind      object
clk_core             clock     clknet_leaf_*_clock_tap_clk_core_*
clk_decode           clock     clknet_leaf_*_u_apb_u_core_u_gate_decode_gated_clock_net
rst_n                reset     u_crg_core_release_tree_*

copy_addr[0:11]      net       u_apb.u_core.copy_addr[0:11]
copy_wdata[0:7]      net       u_apb.u_core.copy_wdata[0:7]
copy_write           net       u_apb.u_core.copy_write
state[0:2]           net_near  u_apb.u_core.state[0:2]
access_error         net       u_apb.u_core.access_error
access_local         net       u_apb.u_core.access_local

decode_error_old     pin_net   u_apb.u_core.access_error$*/D
decode_error_new     pin       u_apb.u_core.access_error$*/D
decode_local_old     pin_net   u_apb.u_core.access_local$*/D
decode_local_new     pin       u_apb.u_core.access_local$*/D
reg_select3_old      pin_net   u_apb.u_core.reg_select[3]$*/D
reg_select3_new      pin       u_apb.u_core.reg_select[3]$*/D
response_old[0:7]    pin_net   u_apb.u_core.response_data[0:7]$*/D
response_new[0:7]    pin       u_apb.u_core.response_data[0:7]$*/D

tail[0:31]           net       g_lane[0:7].u_writer.tail[0:3]
head[0:31]           net       g_lane[0:7].u_writer.head[0:3]

backlog[0:63]        net       u_alloc.backlog[0:63]
effective[0:63]      split     u_alloc.backlog[0:63] u_alloc.b_quad_*
effective_n[0:63]    split_n   u_alloc.backlog[0:63] u_alloc.b_quad_*
