==========================================================
Runs r10 to r20: clock trunk, clock slews and flat timing
==========================================================

Runs r10 to r20 rebuilt the top's clock trunk, the partition's clock roots and the
constraints behind them, on the frozen RTL and outline. Each ran at eight threads
in a build folder of its own. Runs r10, r11 and r13 took the partition of the run
before them, r15 and r16 were stopped after the partition, and the others rebuilt
both levels from the RTL. The layouts of r20 are the
final ones, at commit 8220121 with the constraints of 8d0ef51.

.. image:: images/r20_dlp_top_route.png
   :width: 100%

.. image:: images/r20_dlp_part_route.png
   :width: 60%

1 Stage table of the trunk
===========================

``flow/common/clock_stages.tcl`` lists every stage of the capture clock path from
the ``clk_core`` pin to each partition's clock pins, and to the latest ``clk_link``
register, with its load, input slew, cell and wire delay, arrival, routed length
and the layers taken. The tables below are at the slow corner in the functional
mode, from the routed database with the pattern extraction and 1.12 times its
capacitance, as sign-off takes it. Arrivals are the early ones of a capture
path and count from the clock edge (6.666 ns for ``clk_core``, 26.664 ns for
``clk_fe``).

Run r09, ``clk_core`` to ``u_part3``::

   stage                              cell                  load_pf slew_ns cell_ns wire_ns  at_ns wire_um  layers
   port_clk_core1279                  sg13g2_buf_4            0.025   0.035   0.141   0.000  6.813   104  Metal2:11 Metal3:3 Metal4:12 Metal5:78
   u_crg.u_core_mux.u_cell            sg13g2_mux2_2           0.004   0.064   0.150   0.000  6.964    19  Metal2:19
   clock_root_delay_027042            sg13g2_dlygate4sd3_1    0.004   0.041   0.540   0.000  7.504    11  Metal2:6 Metal3:4
   clock_root_delay_1 .. _5 (5 cells) sg13g2_buf_2            0.003   0.030   0.465   0.000  7.979    25  Metal2, Metal3
   clock_root_delay_627048            sg13g2_buf_2            0.101   0.030   0.296   0.000  8.275   776  Metal5:644 TopMetal1:129
   clock_trunk_clk_core_root_1        sg13g2_buf_16           0.120   0.328   0.233   0.015  8.523   800  Metal4:16 Metal5:783
   clock_trunk_clk_core_root_2        sg13g2_buf_16           0.122   0.081   0.143   0.014  8.679   792  Metal4:10 Metal5:780
   clock_trunk_clk_core_middle        sg13g2_buf_16           0.200   0.073   0.162   0.014  8.854  1123  Metal4:22 Metal5:1089
   clock_trunk_clk_core_h1_1          sg13g2_buf_16           0.100   0.099   0.148   0.009  9.012   577  Metal4:7 Metal5:569
   clock_trunk_clk_core_q1            sg13g2_buf_16           0.196   0.061   0.154   0.008  9.173  1139  Metal4:48 Metal5:1088
   clock_trunk_clk_core_n3            sg13g2_buf_16           0.137   0.097   0.159   0.009  9.341   939  Metal4:380 Metal5:556
   clock_tap_clk_core_part3           sg13g2_buf_8            0.008   0.074   0.113   0.006  9.460    14  Metal3:4 Metal4:9

Run r09, the head of ``clk_fe``::

   u_crg.clk_fe_div$_DFF_PN0_         sg13g2_sdfrbpq_1        0.086   0.064   0.652   0.001 27.464   646  Metal5:471 TopMetal1:170
   u_crg.u_fe_mux.u_cell              sg13g2_mux2_2           0.114   0.546   0.569   0.001 28.035   780  Metal5:624 TopMetal1:155
   clock_trunk_clk_fe_root_1          sg13g2_buf_16           0.130   0.373   0.245   0.016 28.295   793  Metal5:788

The table pointed to three causes. The pad that made ``clk_core`` wait for the
divided clocks took 1.3 ns, because the divided clocks themselves were slow: each
divider drove the crossing counter's gates 0.65 mm away, and each root mux drove
the first 0.8 mm of trunk, with 0.55 ns of slew and 1.2 ns between them. The pad's
last ``sg13g2_buf_2`` also drove the first 0.8 mm of the ``clk_core`` trunk. And
the trunk had seven ``sg13g2_buf_16`` stages in series, whose wires took 0.01 ns
each against 0.15 ns in every cell.

Run r20, ``clk_core`` to ``u_part3`` and the head of ``clk_fe``::

   stage                              cell                  load_pf slew_ns cell_ns wire_ns  at_ns wire_um  layers
   port_clk_core1279                  sg13g2_buf_4            0.025   0.035   0.141   0.000  6.813   111  Metal2:10 Metal3:3 Metal4:10 Metal5:88
   u_crg.u_core_mux.u_cell            sg13g2_mux2_2           0.006   0.064   0.155   0.000  6.968    26  Metal2:22 Metal3:4
   clock_root_delay_025899            sg13g2_buf_2            0.003   0.046   0.100   0.000  7.067     4  Metal3:3
   clock_root_delay_125900            sg13g2_buf_2            0.022   0.030   0.134   0.000  7.201    43  Metal5:7 TopMetal1:34
   clock_trunk_clk_core_root_0        sg13g2_buf_16           0.139   0.084   0.139   0.000  7.341  1191  Metal4:168 Metal5:1022
   clock_trunk_clk_core_root_1        sg13g2_buf_16           0.159   0.105   0.154   0.037  7.531  1183  Metal4:10 Metal5:1172
   clock_trunk_clk_core_middle        sg13g2_buf_16           0.308   0.115   0.196   0.040  7.767  2226  Metal4:26 Metal5:2198
   clock_trunk_clk_core_q1            sg13g2_buf_16           0.228   0.164   0.205   0.040  8.011  1668  Metal4:21 Metal5:1640
   clock_tap_clk_core_part3           sg13g2_buf_8            0.075   0.117   0.169   0.018  8.199   396  Metal4:380 Metal5:8

   u_crg.clk_fe_div$_DFF_PN0_         sg13g2_sdfrbpq_1        0.015   0.064   0.353   0.001 27.164    69  Metal4:12 Metal5:56
   u_crg.u_fe_mux.u_cell              sg13g2_mux2_2           0.016   0.121   0.220   0.000 27.385     8  Metal2:3 Metal3:4
   clock_trunk_clk_fe_root_0          sg13g2_buf_16           0.141   0.078   0.136   0.000 27.521  1183  Metal4:160 Metal5:1021

The east-west runs keep to Metal5. The drops from the trunk to the partitions'
pins took Metal4 rather than TopMetal1, about 380 um each, although the clock nets
are given Metal5 to TopMetal1; at 0.018 ns on the tap's net this costs little.

2 Changes
=========

Every fix that the table justified went into r10, judged at the clock tree stage:

* Each divider's loads other than its root mux hang on a ``sg13g2_buf_2`` beside
  it, and a ``sg13g2_buf_16`` beside each root mux (``pclk``'s from r13) takes the
  trunk, so the mux and the pad cells drive only short nets.
* The 0.2 ns of ``clk_fe`` lag at the partitions' pins is set at the root: the
  ``clk_core`` pad stops that much short of the divided clocks, so ``clk_core``
  leaves the root 0.2 ns earlier, and the per-tap ``clk_fe`` pads only top it up.
* A repeater every 1.3 mm leaves one on the way to the middle and none on the
  branches, and the quarter nodes drive the taps at the eighths with no node of
  their own: five trunk stages from root to tap in place of eight.

The later runs mended what each one showed, in flat timing or at the next stage:

=====  ========================================================================
Run    Change and reason
=====  ========================================================================
r11    Clock nets estimated on their own layer. The platform's clock figure put
       0.2 ns on each trunk segment before routing, and the clock stage's hold
       repair then padded the lane outputs, which took the lanes' setup to
       +0.01 ns.
r12    The partition's clock port buffers are ``sg13g2_buf_16``, and the tree
       builders aim at 0.20 ns under the new 0.25 ns clock slew limit.
r14    The trunk keeps double spacing only: a DEF read back, as sign-off reads
       it, gives the trunk's wires the default width (1,194 ohm against 564 ohm
       on the middle net), so the flow and sign-off saw different trunks. The
       partition taps stand on the trunk, which takes their 380 um drops off the
       quarter nodes (0.256 ns of slew at the far tap). The ECO stage pads hold
       ends within 0.02 ns, since sign-off's fast corner has 12% less wire
       capacitance than the flow's nominal extraction.
r15    The tool's long-wire clock repair, run over the partition's trees, put 33
r16    buffers on eight nets, delayed the store macros' clock by 0.6 ns and took
       the spread of the store's neighbour registers to 1.17 ns, with setup at
       -0.27 ns. It was dropped.
r17    A strong driver at the middle of each partition tree's first branches,
       with repeaters from the port every 250 um at most. The ``clk_fe`` delay
       cells go in ahead of its driver. A rereading of the constraints after
       extraction in the ECO stage lost the reference registers of the scan
       port budgets (-1.8 ns at ``scan_out``) and was dropped.
r18    Clock nets estimated with the trunk's extracted figures (0.735 ohm and
       0.123 fF per um at the slow corner). With Metal5's own figure the band's
       ``clk_core`` registers came 0.4 ns later after routing than estimated,
       and the ``pclk`` tree's shift-mode pad left the APB registers 0.6 ns early
       (hold -0.142 ns at ``prdata`` in flat timing).
r19    The partition's ``rst_fe_n`` counts from ``clk_core``'s mean arrival. The
       release register at the top is a ``clk_core`` register, and the
       specification times that recovery over one ``clk_core`` period, but the
       partition's constraints still counted it from ``clk_fe``, with a whole
       ``clk_fe`` period to spare. Its reset net had become a chain of 30 buffers
       (5.2 ns), and the flat top missed recovery by 0.343 ns.
r20    The partition's timing views read each corner's parasitics before its
       constraints, as sign-off does, so that the views' port arcs count from the
       same reference registers.
=====  ========================================================================

Three trunk designs were not needed: the first (r10) already met the 2.4 ns share
with margin, and the later runs mended the rest of the clock network around it.

3 Before and after
==================

The figures below are from the project's flat timing at each corner's own
parasitics (``make check-flat``), whose insertion figures are late arrivals with
5% OCV. Those of r09 come from the same check, run on r09's layouts.

========================================  =================  =================  =========
Figure, slow corner unless stated         r09                r20                Limit
========================================  =================  =================  =========
``clk_core`` to the partitions' pins      3.26 to 3.31 ns    1.85 to 1.86 ns    2.4 ns
``clk_fe`` to the partitions' pins        3.43 to 3.63 ns    2.11 to 2.13 ns    2.4 ns
``clk_core`` within a partition           1.49 ns            1.55 ns            2.7 ns
``clk_fe`` within a partition             1.67 ns            1.77 ns            2.7 ns
``clk_core`` from the block pin           4.82 ns            3.57 ns            5.1 ns
``clk_fe`` from the block pin (func)      5.21 ns            3.90 ns            5.1 ns
``clk_fe`` from the block pin (shift)     5.35 ns            met                5.1 ns
Skew across the block, ``clk_core``       0.36 ns            0.37 ns            0.8 ns
Clock tree pins over 0.25 ns (top flat)   33                 0                  none
Worst clock slew                          0.63 ns            0.247 ns           0.25 ns
Flat top setup, func slow                 +0.009 ns          +0.086 ns          met
Flat top hold, func fast                  +0.003 ns          +0.024 ns          met
Partition alone hold, func fast           -0.004 ns          +0.029 ns          met
ECO items on the routed top               7                  1                  none left
Hold cells, partition and top             0.52%, 1.25%       0.45%, 1.12%       2%
Utilization, partition and top band       62.2%, 60.2%       61.6%, 60.4%       62%, 60%
========================================  =================  =================  =========

The one ECO item of r20 was a hold end within the ECO stage's 0.02 ns margin
(``u_apb.u_pclk.hold_addr[10]``, fed from ``paddr[10]``). The round then padded
every end within that margin, 675 buffers and 908 hold cells in the stage's
record, which the 1.12% hold-cell share of the top includes; no slew item was
left on the dividers.

The worst clock slew, 0.247 ns at the slow corner, is at one leaf buffer of the
partition's ``clk_core`` tree, so the limit holds with 3 ps to spare there. The
partition's flat setup margin of +0.086 ns at the slow corner is on its own
constraints, in the partition alone and in the flat top alike.

4 Worst paths
=============

The check lists the ten worst setup and hold paths of each mode and corner, for
the partition alone and for the flat top, in ``paths.rpt`` beside its report.
The first of each class in r20 (slack in ns, cause class as the check gives it)::

   dlp_part  func slow   setup  +0.086  internal  u_finder.cluster_xing[2] -> u_crc.cnt_crc[10]/D
   dlp_part  func fast   hold   +0.029  port      xing_num[1] -> xing_num_q[1]/D
   dlp_part  shift fast  hold   +0.041  port      xing_num[1] -> xing_num_q[1]/D
   dlp_top   func slow   setup  +0.086  internal  u_part2/u_finder.cluster_xing[2] -> u_part2/u_crc.cnt_crc[10]/D
   dlp_top   func fast   setup  +0.942  port      g_lane[0].u_link.lane_data[9] -> lane_data[9]
   dlp_top   func fast   hold   +0.024  port      paddr[10] -> u_apb.u_pclk.hold_addr[10]/D
   dlp_top   shift fast  hold   +0.058  scan      scan_in[12] -> u_part0/u_store.slot_busy[41]/SCD

The partition's worst setup path is its CRC update, which carries a delay cell
that setup repair left on it (0.74 ns). Sign-off's own timing of the same layout
gives the partition +0.339 ns of setup, against the flat check's +0.086 ns, and
the cause of that difference was not found. The worst hold paths run from input
ports whose budgets count from the registers' mean arrival into registers on the
early branches of the tree.

5 Sign-off
==========

Whole runs of the sign-off command with ``--record`` on the layouts of r20, in
the build folder itself, ended in SIGNOFF PASS at both levels, ``lock`` and
``goals`` judged (the die-area goals of the frozen outline among them)::

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dlp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   dlp_part  setup_slack_ns=0.339479 hold_slack_ns=0.050657 power_mw=25.273 ir_drop_pct=0.117
             die_area_um2=8.1365e+05 clock_slew_ps=83.4
   dlp_top   setup_slack_ns=0.664277 hold_slack_ns=0.053172 power_mw=190.361 ir_drop_pct=0.135
             die_area_um2=5.877e+06 clock_slew_ps=85.8

A first pair of runs judged the layouts through ``-D build`` with a folder
outside the project. The partition's report then named no layout files among its
inputs, so the top's LVS could not tie the partition's GDS to its sign-off::

   ERROR lvs          11 of 12 items passed
           error inside/dlp_part: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first

The runs above judged the same layouts through ``build/`` inside the project.
The partition's run without ``--record`` failed only ``record``, on the figures
of r09 (setup +0.617 ns recorded, +0.339 ns measured), which ``--record`` then
replaced.

The project's own checks passed on r20: floorplan and scan targets, utilization
(61.6% and 60.4%), channels (29.76 um), hold cells, TopMetal2, flat timing at
both levels, the scan shift through all 22 chains, the four-state reset runs,
equivalence of both routed netlists (exit 0), and ``make handoff`` with its
cross-checks and its read-back timing.

6 Worst paths of each class
===========================

The ten worst setup and hold paths of each mode and corner, for the partition
alone and for the flat top, as the flat check wrote them for r20 (``paths.rpt``
beside each level's report; register suffixes of the netlist shortened). The
cause classes are the check's: internal, port, scan, crossing, reset and clocks,
joined by ``+`` where several apply.

::

   Worst paths of dlp_part alone

   Worst slack of each check (ns)
   mode   corner    setup     hold
   func   slow      0.086    0.160
   func   fast      1.119    0.029
   shift  slow     18.490    0.186
   shift  fast     19.253    0.041

   Worst setup paths, func slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.086  clk_core     clk_core   clk_core   internal                   u_finder.cluster_xing[2]/Q -> u_crc.cnt_crc[10]/D
      2    0.280  clk_core     clk_core   clk_core   internal                   u_store.request_xing[4]/Q -> u_store.slot_busy[17]/D
      3    0.296  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.count_xing[1]/RESET_B
      4    0.296  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.count_xing[3]/RESET_B
      5    0.296  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[273]/RESET_B
      6    0.296  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[424]/RESET_B
      7    0.297  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[422]/RESET_B
      8    0.301  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[107]/RESET_B
      9    0.301  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[109]/RESET_B
     10    0.302  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[105]/RESET_B

   Worst hold paths, func slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.160  clk_core     clk_core   clk_core   port                       xing_num[1] -> xing_num_q[1]/D
      2    0.161  clk_core     clk_core   clk_core   port                       xing_num[5] -> xing_num_q[5]/D
      3    0.172  clk_core     clk_core   clk_core   port                       xing_num[6] -> xing_num_q[6]/D
      4    0.176  clk_core     clk_core   clk_core   port                       cfg_wdata[22] -> u_config.request_wdata[22]/D
      5    0.177  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.rd_data[43]/RESET_B
      6    0.179  clk_core     clk_core   clk_core   port                       xing_num[0] -> xing_num_q[0]/D
      7    0.191  clk_core     clk_core   clk_core   port                       xing_num[2] -> xing_num_q[2]/D
      8    0.199  clk_core     clk_core   clk_core   port                       rd_xing[6] -> u_store.request_xing[6]/D
      9    0.203  clk_core     clk_core   clk_core   port                       rd_xing[2] -> u_store.request_xing[2]/D
     10    0.203  clk_core     clk_core   clk_core   port                       rd_xing[4] -> u_store.request_xing[4]/D

   Worst setup paths, func fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    1.119  clk_core     clk_core   clk_core   port                       u_front.masked[1]/Q -> nbr_lo_out[1]
      2    1.124  clk_core     clk_core   clk_core   port                       u_front.masked[0]/Q -> nbr_lo_out[0]
      3    1.132  clk_core     clk_core   clk_core   port                       u_front.masked[2]/Q -> nbr_lo_out[2]
      4    1.164  clk_core     clk_core   clk_core   port                       u_front.masked[255]/Q -> nbr_hi_out
      5    1.717  clk_core     clk_core   clk_core   port                       u_config.cfg_rdata[7]/Q -> cfg_rdata[7]
      6    1.745  clk_core     clk_core   clk_core   port                       cfg_wdata[27] -> u_config.request_wdata[27]/D
      7    1.746  clk_core     clk_core   clk_core   port                       u_config.cfg_rdata[22]/Q -> cfg_rdata[22]
      8    1.764  clk_core     clk_core   clk_core   port                       u_config.cfg_rdata[12]/Q -> cfg_rdata[12]
      9    1.767  clk_core     clk_core   clk_core   port                       u_config.cfg_rdata[9]/Q -> cfg_rdata[9]
     10    1.782  clk_core     clk_core   clk_core   port                       u_config.cfg_rdata[14]/Q -> cfg_rdata[14]

   Worst hold paths, func fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.029  clk_core     clk_core   clk_core   port                       xing_num[1] -> xing_num_q[1]/D
      2    0.030  clk_core     clk_core   clk_core   port                       xing_num[5] -> xing_num_q[5]/D
      3    0.032  clk_core     clk_core   clk_core   port                       xing_num[6] -> xing_num_q[6]/D
      4    0.032  clk_core     clk_core   clk_core   port                       cfg_wdata[6] -> u_config.request_wdata[6]/D
      5    0.033  clk_core     clk_core   clk_core   port                       cfg_wdata[22] -> u_config.request_wdata[22]/D
      6    0.034  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.rd_data[43]/RESET_B
      7    0.037  clk_core     clk_core   clk_core   port                       xing_num[0] -> xing_num_q[0]/D
      8    0.041  clk_core     clk_core   clk_core   port                       xing_num[2] -> xing_num_q[2]/D
      9    0.042  clk_core     clk_core   clk_core   port                       cfg_write -> u_config.request_write/D
     10    0.044  clk_core     clk_core   clk_core   port                       cfg_wdata[16] -> u_config.request_wdata[16]/D

   Worst setup paths, shift slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1   18.490  clk_core     clk_core   clk_core   scan                       scan_lockup_0_0/Q -> u_finder.overflow_add[1]/SCD
      2   19.096  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.count_xing[1]/RESET_B
      3   19.096  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.count_xing[3]/RESET_B
      4   19.096  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[273]/RESET_B
      5   19.096  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[424]/RESET_B
      6   19.097  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[422]/RESET_B
      7   19.101  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[107]/RESET_B
      8   19.101  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[109]/RESET_B
      9   19.102  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[105]/RESET_B
     10   19.103  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_front.masked[111]/RESET_B

   Worst hold paths, shift slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.186  clk_core     clk_core   clk_core   port                       xing_num[1] -> xing_num_q[1]/D
      2    0.187  clk_core     clk_core   clk_core   port                       xing_num[5] -> xing_num_q[5]/D
      3    0.197  clk_core     clk_core   clk_core   port                       xing_num[6] -> xing_num_q[6]/D
      4    0.202  clk_core     clk_core   clk_core   port                       cfg_wdata[22] -> u_config.request_wdata[22]/D
      5    0.203  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.rd_data[43]/RESET_B
      6    0.205  clk_core     clk_core   clk_core   port                       xing_num[0] -> xing_num_q[0]/D
      7    0.217  clk_core     clk_core   clk_core   port                       xing_num[2] -> xing_num_q[2]/D
      8    0.224  clk_core     clk_core   clk_core   port                       rd_xing[6] -> u_store.request_xing[6]/D
      9    0.228  clk_core     clk_core   clk_core   port                       rd_xing[2] -> u_store.request_xing[2]/D
     10    0.228  clk_core     clk_core   clk_core   port                       rd_xing[4] -> u_store.request_xing[4]/D

   Worst setup paths, shift fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1   19.253  clk_core     clk_core   clk_core   scan                       scan_lockup_0_0/Q -> u_finder.overflow_add[1]/SCD
      2   19.595  clk_core     clk_core   clk_core   scan                       u_front.captured[253]/Q -> scan_lockup_0_0/D
      3   20.615  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[422]/RESET_B
      4   20.615  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.count_xing[1]/RESET_B
      5   20.615  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.count_xing[3]/RESET_B
      6   20.615  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[273]/RESET_B
      7   20.615  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.slot_owner[424]/RESET_B
      8   20.625  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[107]/RESET_B
      9   20.625  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[109]/RESET_B
     10   20.627  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_finder.extended[105]/RESET_B

   Worst hold paths, shift fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.041  clk_core     clk_core   clk_core   port                       xing_num[1] -> xing_num_q[1]/D
      2    0.042  clk_core     clk_core   clk_core   port                       xing_num[5] -> xing_num_q[5]/D
      3    0.044  clk_core     clk_core   clk_core   port                       xing_num[6] -> xing_num_q[6]/D
      4    0.044  clk_core     clk_core   clk_core   port                       cfg_wdata[6] -> u_config.request_wdata[6]/D
      5    0.045  clk_core     clk_core   clk_core   port                       cfg_wdata[22] -> u_config.request_wdata[22]/D
      6    0.046  asynchronous clk_core   clk_core   port+reset                 rst_core_n -> u_store.rd_data[43]/RESET_B
      7    0.049  clk_core     clk_core   clk_core   port                       xing_num[0] -> xing_num_q[0]/D
      8    0.053  clk_core     clk_core   clk_core   port                       xing_num[2] -> xing_num_q[2]/D
      9    0.054  clk_core     clk_core   clk_core   port                       cfg_write -> u_config.request_write/D
     10    0.057  clk_core     clk_core   clk_core   port                       cfg_wdata[16] -> u_config.request_wdata[16]/D


::

   Worst paths of dlp_top with u_part0 u_part1 u_part2 u_part3

   Worst slack of each check (ns)
   mode   corner    setup     hold
   func   slow      0.086    0.188
   func   fast      0.942    0.024
   shift  slow     15.205    0.290
   shift  fast     18.631    0.058

   Worst setup paths, func slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.086  clk_core     clk_core   clk_core   internal                   u_part2/u_finder.cluster_xing[2]/Q -> u_part2/u_crc.cnt_crc[10]/D
      2    0.086  clk_core     clk_core   clk_core   internal                   u_part0/u_finder.cluster_xing[2]/Q -> u_part0/u_crc.cnt_crc[10]/D
      3    0.086  clk_core     clk_core   clk_core   internal                   u_part3/u_finder.cluster_xing[2]/Q -> u_part3/u_crc.cnt_crc[10]/D
      4    0.086  clk_core     clk_core   clk_core   internal                   u_part1/u_finder.cluster_xing[2]/Q -> u_part1/u_crc.cnt_crc[10]/D
      5    0.280  clk_core     clk_core   clk_core   internal                   u_part3/u_store.request_xing[4]/Q -> u_part3/u_store.slot_busy[17]/D
      6    0.280  clk_core     clk_core   clk_core   internal                   u_part2/u_store.request_xing[4]/Q -> u_part2/u_store.slot_busy[17]/D
      7    0.280  clk_core     clk_core   clk_core   internal                   u_part1/u_store.request_xing[4]/Q -> u_part1/u_store.slot_busy[17]/D
      8    0.280  clk_core     clk_core   clk_core   internal                   u_part0/u_store.request_xing[4]/Q -> u_part0/u_store.slot_busy[17]/D
      9    0.308  clk_core     clk_core   clk_core   internal                   u_part0/u_front.masked[149]/Q -> u_part0/u_finder.quad_prefix3[17]/D
     10    0.308  clk_core     clk_core   clk_core   internal                   u_part3/u_front.masked[149]/Q -> u_part3/u_finder.quad_prefix3[17]/D

   Worst hold paths, func slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.188  pclk         pclk       pclk       port                       paddr[10] -> u_apb.u_pclk.hold_addr[10]/D
      2    0.233  pclk         pclk       pclk       port                       pwdata[31] -> u_apb.u_pclk.hold_wdata[31]/D
      3    0.234  pclk         pclk       pclk       port                       pwdata[7] -> u_apb.u_pclk.hold_wdata[7]/D
      4    0.235  pclk         pclk       pclk       port                       pwdata[29] -> u_apb.u_pclk.hold_wdata[29]/D
      5    0.235  pclk         pclk       pclk       port                       pwdata[25] -> u_apb.u_pclk.hold_wdata[25]/D
      6    0.236  pclk         pclk       pclk       port                       pwdata[10] -> u_apb.u_pclk.hold_wdata[10]/D
      7    0.237  pclk         pclk       pclk       port                       paddr[11] -> u_apb.u_pclk.hold_addr[11]/D
      8    0.237  pclk         pclk       pclk       port                       pwdata[4] -> u_apb.u_pclk.hold_wdata[4]/D
      9    0.241  pclk         pclk       pclk       port                       pwdata[28] -> u_apb.u_pclk.hold_wdata[28]/D
     10    0.242  pclk         pclk       pclk       port                       pwdata[0] -> u_apb.u_pclk.hold_wdata[0]/D

   Worst setup paths, func fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.942  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[9]/Q -> lane_data[9]
      2    0.943  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[5]/Q -> lane_data[5]
      3    0.943  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[12]/Q -> lane_data[12]
      4    0.943  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[7]/Q -> lane_data[7]
      5    0.944  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[13]/Q -> lane_data[13]
      6    0.945  lane_clk5    clk_link   lane_clk5  port+clocks                g_lane[5].u_link.lane_data[5]/Q -> lane_data[85]
      7    0.945  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[6]/Q -> lane_data[6]
      8    0.946  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[2]/Q -> lane_data[2]
      9    0.947  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[3]/Q -> lane_data[3]
     10    0.947  lane_clk0    clk_link   lane_clk0  port+clocks                g_lane[0].u_link.lane_data[10]/Q -> lane_data[10]

   Worst hold paths, func fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.024  pclk         pclk       pclk       port                       paddr[10] -> u_apb.u_pclk.hold_addr[10]/D
      2    0.032  clk_core     clk_core   clk_core   port+crossing+scan         scan_in[12] -> u_part0/u_store.slot_busy[41]/SCD
      3    0.037  clk_core     clk_core   clk_core   port+scan                  scan_in[4] -> g_lane[3].u_writer.queue_rows[24]/SCD
      4    0.047  pclk         pclk       pclk       port                       pwdata[25] -> u_apb.u_pclk.hold_wdata[25]/D
      5    0.048  pclk         pclk       pclk       port                       pwdata[29] -> u_apb.u_pclk.hold_wdata[29]/D
      6    0.049  pclk         pclk       pclk       port                       pwdata[28] -> u_apb.u_pclk.hold_wdata[28]/D
      7    0.049  pclk         pclk       pclk       port                       pwdata[7] -> u_apb.u_pclk.hold_wdata[7]/D
      8    0.049  pclk         pclk       pclk       port                       pwdata[10] -> u_apb.u_pclk.hold_wdata[10]/D
      9    0.049  pclk         pclk       pclk       port                       pwdata[31] -> u_apb.u_pclk.hold_wdata[31]/D
     10    0.049  pclk         pclk       pclk       port                       pwdata[4] -> u_apb.u_pclk.hold_wdata[4]/D

   Worst setup paths, shift slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1   15.205  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_finder.count_xing[1]/RESET_B
      2   15.205  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_finder.count_xing[3]/RESET_B
      3   15.205  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_store.slot_owner[273]/RESET_B
      4   15.205  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_store.slot_owner[424]/RESET_B
      5   15.206  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_store.slot_owner[422]/RESET_B
      6   15.210  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_finder.extended[107]/RESET_B
      7   15.210  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_finder.extended[109]/RESET_B
      8   15.211  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_finder.extended[105]/RESET_B
      9   15.212  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_front.masked[111]/RESET_B
     10   15.213  asynchronous clk_core   clk_core   port+crossing+reset        rst_n -> u_part3/u_front.masked[117]/RESET_B

   Worst hold paths, shift slow
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.290  clk_core     clk_core   clk_core   port+scan                  scan_in[4] -> g_lane[3].u_writer.queue_rows[24]/SCD
      2    0.293  clk_core     clk_core   clk_core   port+crossing+scan         scan_in[12] -> u_part0/u_store.slot_busy[41]/SCD
      3    0.333  clk_core     clk_core   clk_core   scan                       g_lane[6].u_writer.slot_data[146]/Q -> g_lane[6].u_writer.slot_data[162]/SCD
      4    0.334  clk_core     clk_core   clk_core   scan                       g_transport[3].u_transport.top_rd_data[49]/Q -> g_transport[3].u_transport.top_rd_data[48]/SCD
      5    0.336  clk_core     clk_core   clk_core   scan                       g_lane[3].u_writer.slot_words[4]/Q -> g_lane[3].u_writer.slot_words[7]/SCD
      6    0.344  clk_core     clk_core   clk_core   scan                       g_transport[2].u_transport.top_cfg_rdata[8]/Q -> g_lane[0].u_writer.slot_data[157]/SCD
      7    0.345  clk_core     clk_core   clk_core   scan                       g_lane[7].u_link.lane_data[15]/Q -> scan_lockup_0_1/D
      8    0.347  clk_core     clk_core   clk_core   scan                       u_apb.u_regs.backlog[45]/Q -> g_transport[0].u_transport.top_cfg_rdata[21]/SCD
      9    0.349  clk_core     clk_core   clk_core   internal                   g_arbiter[1].u_arbiter.tags[6]/Q -> g_arbiter[1].u_arbiter.tags[14]/D
     10    0.352  clk_core     clk_core   clk_core   scan                       u_apb.u_regs.truncated[6]/Q -> g_transport[0].u_transport.top_cnt_count[0]/SCD

   Worst setup paths, shift fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1   18.631  clk_core     clk_core   clk_core   scan                       u_apb.u_pclk.hold_addr[7]/Q -> scan_lockup_0_0/D
      2   18.994  clk_core     clk_core   clk_core   scan                       u_part0/scan_lockup_0_0/Q -> u_part0/u_finder.overflow_add[1]/SCD
      3   18.998  clk_core     clk_core   clk_core   scan                       u_part2/scan_lockup_0_0/Q -> u_part2/u_finder.overflow_add[1]/SCD
      4   19.001  clk_core     clk_core   clk_core   scan                       u_part1/scan_lockup_0_0/Q -> u_part1/u_finder.overflow_add[1]/SCD
      5   19.007  clk_core     clk_core   clk_core   scan                       u_part3/scan_lockup_0_0/Q -> u_part3/u_finder.overflow_add[1]/SCD
      6   19.136  clk_core     clk_core   clk_core   scan                       scan_lockup_0_1/Q -> g_transport[3].u_transport.top_rd_data[58]/SCD
      7   19.423  clk_core     clk_core   clk_core   scan                       scan_lockup_0_0/Q -> g_lane[7].u_link.staged_data[13]/SCD
      8   19.588  clk_core     clk_core   clk_core   scan                       u_part1/u_front.captured[253]/Q -> u_part1/scan_lockup_0_0/D
      9   19.588  clk_core     clk_core   clk_core   scan                       u_part0/u_front.captured[253]/Q -> u_part0/scan_lockup_0_0/D
     10   19.588  clk_core     clk_core   clk_core   scan                       u_part2/u_front.captured[253]/Q -> u_part2/scan_lockup_0_0/D

   Worst hold paths, shift fast
           slack  group        launch     capture    cause                      startpoint -> endpoint
      1    0.058  clk_core     clk_core   clk_core   port+crossing+scan         scan_in[12] -> u_part0/u_store.slot_busy[41]/SCD
      2    0.063  clk_core     clk_core   clk_core   port+scan                  scan_in[4] -> g_lane[3].u_writer.queue_rows[24]/SCD
      3    0.070  clk_core     clk_core   clk_core   port                       g_transport[0].u_transport.part_cfg_wdata[7]/Q -> scan_out[4]
      4    0.085  clk_core     clk_core   clk_core   scan                       u_part2/u_crc.cnt_crc[3]/Q -> u_part2/u_crc.cnt_crc[0]/SCD
      5    0.085  clk_core     clk_core   clk_core   scan                       u_part3/u_crc.cnt_crc[3]/Q -> u_part3/u_crc.cnt_crc[0]/SCD
      6    0.085  clk_core     clk_core   clk_core   scan                       u_part0/u_crc.cnt_crc[3]/Q -> u_part0/u_crc.cnt_crc[0]/SCD
      7    0.085  clk_core     clk_core   clk_core   scan                       u_part1/u_crc.cnt_crc[3]/Q -> u_part1/u_crc.cnt_crc[0]/SCD
      8    0.091  clk_core     clk_core   clk_core   scan                       u_apb.u_regs.backlog[45]/Q -> g_transport[0].u_transport.top_cfg_rdata[21]/SCD
      9    0.094  clk_core     clk_core   clk_core   scan                       u_apb.u_regs.truncated[6]/Q -> g_transport[0].u_transport.top_cnt_count[0]/SCD
     10    0.094  clk_core     clk_core   clk_core   scan                       u_alloc.backlog[45]/Q -> g_lane[0].u_writer.fill[6]/SCD


