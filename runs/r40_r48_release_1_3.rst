=================================================================
Runs r40 to r48: release 1.3, spare cells and the lane-enable ECO
=================================================================

Runs r40 to r45 built the base of release 1.3, release 1.2's RTL with spare
cells in both levels, and from r42 on the lane-enable change on it as a
metal-only ECO. They ran at eight threads in one build folder that started as a
copy of r30's, and each rebuilt the levels from the stage that its change
reached. Run r45's build folder was lost when its machine was shut down, and run
r46, a clean clone of the candidate, was cut off with it before it ended, so
neither is reported below beyond the figures that had been taken from r45.

Run r47 rebuilt both levels from an empty build folder at eight threads, from
commit 9d82c6b, whose base flow is that of r45. Its base sign-off runs gave r45's
figures to the last digit. The ECO's own sign-off and flat timing then found
three faults in the change that r45 had not shown (section 4), and the ECO stage
was rebuilt on the same base at commits 1e4e2db, b381ea5 and 4c5b1a5. Run r47
holds the layouts of release 1.3. Run r48 rebuilt the release commit from a
clean clone (section 7).

.. image:: images/r47_dlp_top_base_spares.png
   :width: 100%

The base top of r47 with its spare cells marked as cyan squares: ten general
islands on the grid over the band, six comparison islands and a general island by
the allocator's backlog registers (left of the middle of the band's west half),
two register islands by the APB block and a queue island by each lane writer.

.. image:: images/r47_dlp_top_lanes_band.png
   :width: 100%

The band of the ECO's top of r47. Spares that the change took are filled yellow,
idle ones cyan, and each new net is drawn in red from its driver to its loads.
The long lines are the queue flags of lanes 3 to 7 and the pointers of lane 3,
repeated through spare ``buf_8`` and ``buf_2`` cells. The whole ECO top is
``images/r47_dlp_top_lanes.png``.

.. image:: images/r47_dlp_part_spares.png
   :width: 60%

The partition of r47 with its general islands.

1 What each run showed
======================

The base's island plan was set by the trial mapping of the change, which was run
on each placed top (``make lanes-trial``, section 3). Each run is listed below.

=====  ===============================================  ================================================
Run    Change                                           Result
=====  ===============================================  ================================================
r40    first spare islands (26 cells, a 550 by 180 um   trial: 320 gates on spares, xnor2 and o21ai
       grid), tied inputs                               short, 63 repeaters short, gates up to 1.9 mm
                                                        from their aim
r41    a grid of 700 by 170 um, six comparison          routed clean, setup +0.316 ns, hold +0.020 ns
       islands; tie nets renamed, since a net and a     (flow); trial: nand2 short by 3
       cell of one name stop the netlist reader
r42    queue islands by the writers, register           ECO: setup -5.6 ns, from gates of one lane's
       islands by the APB block, grid 860 by 260 um     flag spread over five islands
r43    gates mapped as clusters round the base pins     ECO: setup -0.434 ns on a lane writer's tail
       that each group meets; spare flops' resets on    pointer, loaded through a repeater 1.4 mm away
       the reset tree                                   from it
r44    group centre at the nearest base pin to the      ECO: setup +0.196 ns, hold +0.033 ns (flow),
       others; first repeater within 400 um of its      one hold mend; partition signed off
       driver; queue islands at their pointers'
r45    gate copies at each run of a split bank and      base top: sign-off OPEN on mutants alone, setup
       repeaters on the partition scan inputs (1a,      +0.161 ns, hold +0.021 ns; ECO: flow setup
       1b), merged from a build without spares          +0.436 ns, hold +0.020 ns, no mend, no diode
r47    the content of 9d82c6b from an empty build       base: figures of r45; ECO at 9d82c6b: three new
       folder; the ECO again at 1e4e2db, b381ea5 and    flops 0.7 ns early, sign-off setup -0.049 ns
       d865072 (section 4)                              and fanout 9 and 10; at d865072: sign-off
                                                        setup +0.062 ns, hold +0.021 ns, flat check
                                                        met
=====  ===============================================  ================================================

2 Base: spare cells and the two review fixes
============================================

The spares are placed once the scan chains are stitched and before the reset
trees are built (``flow/common/spares.tcl``). Every input is tied low, at most
eight on a tie cell, and each spare flop's reset joins the ``clk_core`` reset
net, so that the tree takes it. A first trial found every reset leaf of the top
at its fanout of eight, with no room for a new flop, which is why the resets are
wired in the base. The spares other than the flops are kept from the repair. The
figures of r47 are listed below, the same as r45's.

=======================================  ====================  =====================
Figure                                   Partition             Top
=======================================  ====================  =====================
spare cells (tie cells among them)       258 (48)              1,041 (206)
spare cell area, share of cells          3,070 um2, 1.05%      11,667 um2, 1.18%
utilization, with and without spares     61.5%, 61.1%          60.3%, 59.8% of band
hold cells                               0.68%                 0.64%
sign-off setup, hold (ns)                +0.204, +0.022        +0.161, +0.021
power, workload, typical                 14.70 mW              113.28 mW
flat check setup, hold (ns)              +0.204, +0.022        +0.133, +0.021
skew (flat check, slow corner)           0.281 ns              0.531 ns across the block
=======================================  ====================  =====================

Skew across the block had risen to 0.756 ns in r30, because the split banks'
registers hung under one gate midway between runs up to 2.4 mm apart, through a
repeated wire. Each further run now has a copy of its bank's gate, with the same
clock, enable and test enable, and the repeated wire is gone: 25 copies in lanes 1
and 5 to 7. On the base without spares the flat check read a skew of 0.498 ns, and
the split banks' registers arrive at 3.77 to 4.02 ns, against 3.94 to 4.35 ns in
r30. The first build of this change failed the flat check by 0.065 ns of gating
setup on the reset path into ``u_part2``'s clock gates, because the reset net's
driving inverter stood 250 um from its bypass mux with two repair buffers between
them. The flow now puts those cells back beside the mux before the tree is built.
That path is the thinnest of the flat top at +0.034 ns on the base without spares,
since the partition's view hides its gating check by about 0.17 ns.

The partition scan inputs ``scan_in[10]`` to ``scan_in[21]`` take a ``buf_8``
every 600 um, 30 repeaters, as the top's own chain inputs do. Their worst setup
went from +0.375 ns to +0.980 ns at sign-off on that build.

3 Trial mapping
===============

The trial maps the change's difference onto the spares of the placed or
clock-tree base, with the same script as the ECO, and fails on any kind that runs
short. Its first runs showed that the difference needs far more OR and NOR gates by
the allocator than a general island holds, because synthesis feeds the
comparators each backlog bit in both polarities, and that each writer's pointer
comparison needs four XNOR gates and a flag flop by the writer. Mapping each gate
to its own nearest spare spread one lane's flag over five islands 1.5 mm apart
(r42), so gates that share nets are laid as one cluster round the base pins that
the cluster meets. The trial on r44's placed top found every kind, every gate
within 381 um of its cluster's centre and 26 repeaters, and the island mix was set
from it. The report is ``build/lanes/dlp_top/trial.txt``.

4 ECO: the lane-enable change on the base top
=============================================

The ECO starts from the base's final database, after the base's own repair
round, from which the base's GDS is written. It synthesizes the changed RTL for
the equivalence proof, builds the difference (``eco/lane_enable/difference.v``)
from the spare kinds alone, maps it by ``eco/lane_enable/cuts.txt``, and then
connects the spares, routes the touched nets, mends hold with spare delay cells
and antennas with spare diodes.

4.1 Faults found in r47
-----------------------

The first ECO of r47 was r45's, and its own sign-off run and the flat check of
the ECO top, which had not run on r45, found three faults.

- Three of the 17 new flops had joined leaf nets of the clock tree that drive
  clock gates and tree buffers, not flops, so they arrived 0.5 to 0.7 ns before
  every other ``clk_core`` register of the top (2.77 ns against 3.43 ns at the
  slow corner, on nominal wires), enough to open the block's skew past 0.8 ns.
  The mapping now takes only leaves that drive flops alone (commit 1e4e2db), and
  the ECO stage reports the new flops' arrivals against the tree's
  (``lanes.clock.txt``).
- The ECO stage timed its result on the router's extraction at nominal
  capacitance and read +0.437 ns, while sign-off, on the slow corner's
  capacitance, found the APB read path from ``u_apb.u_core.state[2]`` to
  ``response_data[27]`` 0.049 ns short. The change had hung a 200 um branch on
  the ``state`` flops' outputs, which took their clock-to-output from 0.364 to
  0.520 ns. The stage now times setup on the slow corner's wires and hold on each
  corner's, as the base's repair round does; the cut table's kind ``net_near``
  puts the gates that read ``state`` in the register island nearest those flops;
  and a new branch of more than 100 um on a flop's output takes a spare buffer
  where one stands at most half as far away (commit b381ea5).
- Sign-off's electrical check found writer pointers ``head[0]`` of lane 1 and
  ``head[2]`` of lane 5 at a fanout of 9 and 10, against 8: their base nets already
  had eight sinks. The spare buffer that takes the new loads of such a net now
  also takes enough of its base sinks, scan inputs first, to leave the driver at
  eight (commit d865072).

4.2 The change in r47
---------------------

=====================================  ================================================
Item                                   r47
=====================================  ================================================
gates of the difference                352 synthesized, 347 kept (17 flops)
spare buffers                          31 repeaters on 15 long wires; 15 more that
                                       take new loads off base flops, 3 of them for
                                       the fanout limit
spare delay cells, spare diodes        none needed
base pins moved to new nets            396, and 2 more behind fanout buffers
new flops' clock pins                  17, each on a leaf that drives flops alone
nets                                   410 added, 459 base nets rerouted
flow timing on the corners' wires      setup +0.064 ns, hold +0.020 ns
the change's own paths, flow           setup +0.37 ns (into the allocator's
                                       ``b_quad_value``), hold +0.19 ns (the new
                                       ``LANE_ENABLE`` flops)
new flops' clock arrival, slow corner  3.676 to 3.823 ns, against 3.565 to 3.926 ns
                                       for the top's ``clk_core`` registers
flat check of the ECO top              setup +0.062 ns, hold +0.021 ns, skew
                                       0.533 ns across the block
router and antenna violations          0, 0
=====================================  ================================================

The change list of the hand-off (``make handoff``) gives the spares by kind and
island. Its mask table, from comparing the two GDS files cell by cell, and the
frozen check's figures are excerpted below: only Metal2 to Metal5 (10/0 to 67/0)
and TopMetal1 (126/0) shapes of the top cell differ, and the placements that
differ are those of via cells, which hold Metal1 to TopMetal1 and the via layers.
No cell outside ``dlp_top`` changed, and no cell was added to the file or
removed from it.

::

       layer  cells  removed    added  first cell
      10/0        1     2569     3495  dlp_top
      30/0        1     1482     3050  dlp_top
      50/0        1      220     1633  dlp_top
      67/0        1       46     1531  dlp_top
     126/0        1        0       12  dlp_top

   Placements, by placed cell and the layers that it holds

   placed cell                   removed    added  layers
   VIA_TopVia1EWNS                     0       23  67/0 125/0 126/0
   VIA_Via1_XY                       121      135  8/0 10/0 19/0
   VIA_Via1_YY                       151      481  8/0 10/0 19/0
   VIA_Via1_s                          2        0  8/0 10/0 19/0
   VIA_Via2_YX                      1386     2288  10/0 29/0 30/0
   VIA_Via3_XY                       274     1292  30/0 49/0 50/0
   VIA_Via4_YX                        49     1209  50/0 66/0 67/0

   cells only in the base: none
   cells only in the change: none

   Sign-off frozen figures

   cells_added      0
   cells_removed    0
   cells_resized    0
   cells_moved      0
   nets_rerouted    837

4.3 Sign-off of the three levels
--------------------------------

Whole runs of the sign-off command with ``--record`` on the layouts of r47 ended
as below (``runs/signoff.csv`` holds their figures). The ECO's configuration,
``signoff/dlp_top_lanes.toml``, includes the same locked limits as the base top,
starts its frozen check from the base's final database and judges the seven-lane
figures as goals.

::

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dlp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN dlp_top_lanes (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Excerpts of the ECO's run::

   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        48 of 48 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 191 s
           outputs: 182 of 182 outputs proved equal to the synthesised netlist
           registers: 7969 of 7969 registers' next states proved equal to the synthesised netlist
   PASS  frozen       5 of 5 items passed, 344 s
           base_layers, ports, pins, pin_order, outline: 0 changes each
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 837
   PASS  rtl          7 of 7 items passed, 843 s
           registers: 7965 of 7969 registers' next states proved equal to the RTL
           random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 4 of 26845 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 914 s
   OPEN  mutants      1 of 2 items passed, 1098 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed, 0 s
           bench_seven_lane_clusters_per_crossing: 12 (at least 12)
           bench_seven_lane_worst_latency_crossings: 7.25 (at most 10)
   figures: setup_slack_ns=0.061734 hold_slack_ns=0.020681 power_mw=113.53 synth_cells=35203

The main figures are listed below.

=================================  ==============  ==============  ==============
Figure                             dlp_part        dlp_top         dlp_top_lanes
=================================  ==============  ==============  ==============
Setup slack, slow corner           +0.204 ns       +0.161 ns       +0.062 ns
Hold slack                         +0.022 ns       +0.021 ns       +0.021 ns
Power, workload run                14.70 mW        113.28 mW       113.53 mW
Static IR drop                     0.078%          0.107%          0.107%
Synthesized cells                  10,372          35,016          35,203
Timed endpoints                    15,206          50,160          50,228
DRC and LVS                        clean           clean           clean
=================================  ==============  ==============  ==============

4.4 Worst paths
---------------

The flat check of the ECO top (``make check-flat-lanes``) gives the worst slack
of each class below, with every partition copy's netlist and wires, each corner on
its own parasitics.

::

   mode   corner        setup     recovery gating setup         hold      removal  gating hold
   func   slow          0.062        0.335        0.113        0.105        1.069        0.795
   func   fast          0.957        3.269        3.736        0.021        0.397        0.281
   shift  slow         17.084       14.281       13.519        0.105        0.356        0.845
   shift  fast         18.892       19.810       19.475        0.038        0.144        0.281

Its worst setup paths are the APB read paths from ``u_apb.u_core.state[2]``
(+0.062 ns to ``response_data[27]``, then +0.095 ns and +0.105 ns), which were
+0.203 ns in the base, then the partitions' SRAM read paths at +0.210 ns, as in
the base. The gating setup is the reset release into ``u_part0``'s clock gates
(+0.113 ns). The change's own paths, through its spare gates, have +0.37 ns of
setup at the slow corner (into the allocator's ``b_quad_value`` registers) and
+0.19 ns of hold at the fast corner (into the new ``LANE_ENABLE`` flops), by the
flow's timing on each corner's wires.

5 Bench additions
=================

The bench's additions go into six existing runs (Rolleston-DLP Verification
Plan, section 2.2). On the changed RTL the twelve runs pass in 4.0 s in sign-off's
bench check. The ``latency`` run sustains 12.000 clusters a crossing on seven
lanes with a worst latency of 7.25 crossings, and ``workload`` keeps 14.000 and
7.75 on eight. ``make tb-lanes-cases`` builds the changed bench on six wrong
versions of the change, and each fails its run, as listed below.

=================================  ==============  ===================
Case                               Run             Errors
=================================  ==============  ===================
near-full flag ignored             ``truncation``  1,002
flag at eight entries              ``truncation``  1,049
disabled lane still chosen         ``skew``        61
nearly full lane taken as          ``random``      1
disabled
all-zero write accepted            ``registers``   126
enables 24 cycles late             ``random``      165
=================================  ==============  ===================

6 Mutants of the changed RTL
============================

Sign-off's mutant check drew 30 mutants over all modules of the changed RTL in
the ECO's run (``build/signoff/dlp_top_lanes/mutants/mutants.csv``). The benches
catch 25, against the bar of 26 (85%). Two were proved equivalent, one was set
aside by rule and redrawn, and the five survivors are those of the base's draw;
the check's proofs of them ended empty at their time limit, as with release 1.2.
The control draw's survivors are 92, 96, 101, 107, 110 and 111.

======  ============  ==================  ==========================================
Mutant  Verdict       Run                 Where
======  ============  ==================  ==========================================
0       survived                          ``part/dlp_part_store.sv:108``
1       caught        ``first_packet``    ``part/dlp_part_finder.sv:276``
2       caught        ``overflow``        ``part/dlp_part_slot.sv:59``
3       caught        ``overflow``        ``top/dlp_lane_writer.sv:443``
4       caught        ``first_packet``    ``top/dlp_read_arbiter.sv:124``
5       caught        ``first_packet``    ``common/dlp_reset_sync.sv:15``
6       equivalent                        ``top/dlp_transport.sv:77``
7       caught        ``first_packet``    ``part/dlp_part_crc.sv:79``
8       caught        ``first_packet``    ``top/dlp_link_side.sv:101``
9       caught        ``overflow``        ``part/dlp_part_config.sv:88``
10      caught        ``first_packet``    ``top/dlp_alloc.sv:139``
11      caught        ``first_packet``    ``top/dlp_apb_core.sv:327``
12      caught        ``first_packet``    ``top/dlp_crg.sv:172``
13      caught        ``first_packet``    ``top/dlp_lane_order.sv:52``
14      equivalent                        ``common/dlp_clk_gate.sv:17``
15      caught        ``first_packet``    ``top/dlp_crc_combine.sv:150``
16      caught        ``first_packet``    ``top/dlp_regs.sv:131``
17      caught        ``first_packet``    ``common/dlp_clk_inv.sv:10``
18      caught        ``first_packet``    ``common/dlp_pkg.sv:39``
19      caught        ``masks``           ``part/dlp_part_front.sv:44``
20      caught        ``apb_resets``      ``top/dlp_apb_pclk.sv:130``
21      survived                          ``common/dlp_clk_mux.sv:12``
22      survived                          ``top/dlp_lane_fifo.sv:28``
23      set aside                         ``part/dlp_part.sv:78``
24      caught        ``first_packet``    ``common/dlp_sync2.sv:16``
25      caught        ``first_packet``    ``common/dlp_sram_256x16.sv:20``
26      caught        ``first_packet``    ``common/dlp_clk_buf.sv:10``
27      survived                          ``common/dlp_sram_256x32.sv:20``
28      caught        ``first_packet``    (synthesized logic)
29      caught        ``first_packet``    ``part/dlp_part_finder.sv:76``
30      survived                          ``part/dlp_part_store.sv:215``
31      caught        ``first_packet``    ``part/dlp_part_slot.sv:60``
32      caught        ``first_packet``    ``part/dlp_part_store.sv:97``
======  ============  ==================  ==========================================

The project's sequential check (``make check-mutants-seq``, Rolleston-DLP
Verification Plan, section 7.3) proved 0, 21 and 30 from reset and left 22 and 27
undecided in its run at commit e68113a; r47 did not run it again, since it reads
the RTL alone.

7 Not done or open
==================

What release 1.3 leaves open or did not do is listed below.

- Neither top is signed off: the mutant figure is 25 of 30 against 26 on the base
  RTL and on the changed RTL, with five survivors whose proofs sign-off's check
  could not complete, again with the command's version 1.6d in r47. The project's
  sequential check proves three of them and leaves 22 and 27 undecided, so that
  check fails and is listed in ``signoff/pending``. Mutants 22 and 27 were not run
  on the changed copy of the RTL.
- The ECO top's worst setup path keeps +0.062 ns at sign-off, against +0.161 ns
  for the base top, since the change reads the APB block's ``state`` register.
  The nearest spare buffer stands about 90 um from those flops, so their outputs
  still carry a branch of that length.
- The change list's count of long wires (30) also counts the 15 wires that a
  spare buffer takes off a base flop.
- The split banks' insertion delays of section 2 were measured on the base
  without spares; r47 reports the block's skew, 0.531 ns, but not those delays
  again.
- The sign-off runs with ``--release`` fail on both tops' mutant row, as the
  release bars allow no open item; ``dlp_part``'s passes.
- The whole CI (``.ci/run``) ran once, on commit 084c235 in a clean clone with an
  empty HOME, in 7,282 s beside run r48: 32 steps passed, ``check-mutants-seq``
  was open as listed, and ``handoff`` and ``handoff-bad`` failed, because they ran
  before ``lanes-layout`` had built the changed top whose views the hand-off
  takes. Commit 3e6f682 runs the change's layout and checks first; in the same
  clone, with the changed top built, both steps then passed (273 s and 44 s).
  The whole CI was not run again after that commit.
- ``doc/power_gates.py`` now takes the gate copies of section 2. ``make
  power-gates RUN=r47`` ran through on r47, but its output was not kept:
  ``doc/power_gates.rst`` stays the analysis of release 1.0 on run r20.
- With every lane enabled, the lane choice differs from release 1.2's only in a
  crossing that finds a writer's queue nearly full (Rolleston-DLP Specification,
  section 4.3); no proof shows that eight enabled lanes never reach that.
- The design has about 77,000 cells against about 120,000 (specification,
  section 1).

8 Clean clone
=============

Commit 084c235 is release 1.3. ``make signoff`` ran from a clean clone of it
(run r48), with an empty HOME, an empty build folder and the locked limits beside
it, at eight threads. It rebuilt the partition, the base top and the lane-enable
change with DEF, routed and synthesized netlists byte-equal to r47, ran the three
sign-off runs and the project's checks, and ended without error in 134 minutes:
dlp_part PASS, both tops OPEN on the mutant row alone, and every project check
passed, the flat timing of the changed top among them. ``make handoff`` in the
same clone rebuilt the 38 views and the change list in 6 minutes. The verdicts of
the runs with ``--release`` and the checksums are in ``release_1_3``.
