=====================================================
Runs r49 to r52: release 2.0, the 175 MHz speed grade
=====================================================

Release 2.0 builds a new base at 175 MHz from release 1.3's RTL with the
lane-enable change folded into it (Rolleston-DLP Specification, section 16). Run
r49 took that RTL through synthesis, placement and the clock tree without any
change, at ``DLP_GRADE=175``, four threads, in a build folder of its own (commit
6fa985d). Run r50 rebuilt both levels in the main build folder at eight threads
as each fix landed, from the stage that the fix reached. Run r51 built both levels
from an empty folder at eight threads at commit 7ae465b, whose layout inputs the
later commits of this record keep; it holds the layouts of release 2.0. Run r52 rebuilt the release commit from a clean clone (section 6).

.. image:: images/r51_dlp_top_route.png
   :width: 100%

The routed top of r51: the four partitions along the north edge, the band with
the eight lane FIFOs along the south edge. The floorplan and outline are release
1.3's.

.. image:: images/r47_dlp_top_base_spares.png
   :width: 100%

Release 1.3's base top (r47) for comparison, with its spare cells marked. The
macros, partitions and pins stand where they stood; the band's placement differs
in the region copies of the release registers below each partition's reset pins.

.. image:: images/r51_dlp_part_route.png
   :width: 60%

The routed partition of r51, with the two cluster store macros stacked in the
south half.

1 First run at 175 MHz
======================

Run r49 timed the unchanged RTL at 5.714 ns. The partition's setup at the tree
was -0.613 ns, with 111 endpoints below zero and -25.97 ns of total negative
slack. The top, timed on r49's partition views, missed at two endpoints. The
failing endpoints by class, at the slow corner on estimated wires after the
tree (``make build/LEVEL/cts.slack.txt``), are listed below.

=====  ===================================  =========  ==========  ===================================================
Level  Class (start to end)                 Endpoints  Worst ns    Worst path
=====  ===================================  =========  ==========  ===================================================
part   macro output to register             64         -0.613      store macro ``B_DOUT[12]`` to ``u_store.rd_data[12]``
part   register to clock gate enable        37         -0.253      ``u_store.request_xing[2]`` to ring slot 33's gate
part   input to clock gate enable           10         -0.160      ``rst_core_n`` to ``u_front.u_gate_masked``
top    partition output to output port      1          -0.153      ``u_part3/scan_out[1]`` to ``scan_out[20]``
top    register to partition input          1          -0.018      ``u_crg.core_release`` to ``u_part0/rst_core_n``
=====  ===================================  =========  ==========  ===================================================

By unit, the partition's endpoints were 101 within the cluster store
(``u_store`` to ``u_store``), 4 from ports into the store, 3 into the
configuration registers, 2 into the finder and 1 into the front end. The top's
were one in the clock and reset unit's release to ``u_part0`` and one partition
scan output. The setup histograms of the two levels after the tree, in bins of
0.1 ns, are given below up to +1.0 ns.

==================  =========  =========
Slack ns            Partition  Top
==================  =========  =========
-0.70 to -0.60      2          0
-0.60 to -0.50      3          0
-0.50 to -0.40      4          0
-0.40 to -0.30      24         0
-0.30 to -0.20      33         0
-0.20 to -0.10      28         1
-0.10 to 0.00       17         1
0.00 to +0.10       25         75
+0.10 to +0.20      6          66
+0.20 to +0.30      9          18
+0.30 to +0.40      5          78
+0.40 to +0.50      19         94
+0.50 to +0.60      14         80
+0.60 to +0.70      53         53
+0.70 to +0.80      79         140
+0.80 to +0.90      117        240
+0.90 to +1.00      144        257
==================  =========  =========

At placement, before the lane clocks' offsets are built, the top's 136 lane
outputs missed by up to 0.450 ns. The top's thin paths at the tree were the
transport and lane outputs, with 75 endpoints within 0.1 ns.

2 Fixes
=======

Each fix went where its path's cause lay. The table names the cause, the fix and
the effect in r50.

=============================  =========================================  ==========================================
Path and cause                 Fix                                        Effect in r50
=============================  =========================================  ==========================================
store read (review finding     the store macros' clock pins lead their    store read path from -0.613 ns to met;
S1): the macro's 5.345 ns      registers by 1.0 ns, from a tree net that  the macros' pins at 0.651 ns against
clock to output leaves -0.48   arrives that early (layout)                1.634 ns at their neighbours, a lead of
ns with aligned pins                                                      0.98 ns; partition +0.188 ns at the tree
ring slot gates: a 64-way      each slot compares its own busy flag and   the 37 gate enables met
owner selection ahead of the   owner (RTL, same function)
compare, fanning out to 64
gates
partition gate enables from    logic reading a domain reset gets a        the 10 gate enables met
``rst_core_n``: the enables    shallow tree of its own beside the
hang at the leaves of the      register pins' tree (layout)
reset pins' deep tree
reset release into the         the release registers are copied for each  the release's recovery and gating met
partitions (S3): one register  region, on the same edges; a partition's   at both levels; the first crossing's
at the southwest corner        copies stand below its pins (RTL and       cycle unchanged, all bench runs pass
drives a 4.5 mm tree           layout)
lane writer's stage gates:     the stage gate opens on a landing row      lane 0's gate enable, -0.341 ns at the
the release from the stream    alone, and the filled flag moves to the    tree once the region copies had moved
logic by the FIFO reaches a    free clock (RTL, same function)            the band's placement, met
gate enable 600 um away
lane outputs (S2): half a      ``lane_clk`` delayed 0.45 ns after its     lane outputs met with 5.3 ns kept
lane period of 5.714 ns        inverter by five ``buf_2`` cells (layout)
hidden gating check (review    partition views carry their port checks    the top's setup at a partition's reset
1.3 finding a): the view's     under the constraints' derates (view       pin equals the flat check's
check arcs missed the          step)
partition's own 5% derate
=============================  =========================================  ==========================================

No constraint was loosened. The port budgets at 175 MHz are derived in the
specification, section 16.3, and the constraints take them from
``constraints/grade.tcl``. No multicycle or false path was added.

3 Results of r51
================

Run r51 built both levels from an empty build folder. Both routed with no overflow
and no router violation. The sign-off runs with ``--record`` gave the verdicts
below, on the same layouts at both grades.

==============  ==============  =========  ========  =========  ===============================
Configuration   Verdict         Setup ns   Hold ns   Power mW   Open
==============  ==============  =========  ========  =========  ===============================
dlp_part_175    SIGNOFF PASS    +0.369     +0.019    17.27
dlp_part        SIGNOFF PASS    +0.403     +0.019    14.80
dlp_top_175     SIGNOFF OPEN    +0.131     +0.021    132.09     bench, gatesim, coverage and
                                                                mutants, on ``apb_resets``
dlp_top         SIGNOFF OPEN    +0.773     +0.021    113.47     mutants
==============  ==============  =========  ========  =========  ===============================

The top's power counts each partition at its own run's power at the same grade.
The first ``dlp_top_175`` run of r51 counted the partitions at the 150 MHz run's
14.80 mW each and gave 122.22 mW. Its configuration now names the partition's
175 MHz report, and the run was repeated.

Excerpts of the sign-off reports follow.

.. code-block:: text

   SIGNOFF PASS dlp_part_175: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 215 s
   OPEN  bench        15 of 16 items passed, 198 s
           fail run/test=apb_resets,seed=9: BENCH FAIL at 64959.309 ns: read cut in cycle 3
           by rst_n: 000 reads 444c5001 after the reset, expected 0
   SIGNOFF OPEN dlp_top (not signed off): 29 passed; open: mutants; not applicable: frozen,
   rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 1140 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

3.1 Worst paths by class
------------------------

The worst paths of each class of the flat top at 175 MHz, from ``make
check-flat`` on r51's parasitics, are listed below, with release 1.3's flat top at
150 MHz (r47, base top) beside them where its record gives them.

=============================  ==========  ==================================================  ===========
Class                          r51 ns      Path of r51                                         r47 ns
=============================  ==========  ==================================================  ===========
setup, slow                    +0.131      ``g_lane[3].u_link.lane_data[15]`` to                +0.133
                                           ``lane_data[63]``, against ``lane_clk3``
setup inside ``clk_core``,     +0.146      ``u_alloc.release_valid[3]`` to
slow                                       ``g_arbiter[3].u_arbiter.rd_row[1]``
recovery, slow                 +0.387      domain resets
gating setup, slow             +0.224      clock gates' enables
crossing ``clk_core`` to       +2.138      ``g_lane[6].u_writer.publish_pointer[5]`` to
``clk_link``, slow                         ``g_lane[6].u_link.read_pointer[7]``
crossing ``clk_core`` to       +0.343      ``scan_in[19]`` to ``u_part3``'s capture
``clk_fe``, slow                           register ``captured[231]``
across a partition pin, slow   +0.302      ``u_part2/u_store.slot_owner[227]`` to
                                           ``scan_out[17]``
hold, fast                     +0.002      inside ``clk_core``                                  +0.021
hold across a partition pin,   +0.097      ``u_part3/u_store.rd_data[39]`` to transport 3
fast
gating hold, fast              +0.283      clock gates' enables
=============================  ==========  ==================================================  ===========

The crossings between the synchronous clocks keep more than the 0.42 ns of
variation that the specification budgets for them (section 16.6). The lane
outputs now set the worst setup, with the forwarded clock 0.45 ns behind its
inverter. Flat hold of +0.002 ns lies inside a partition, where the partition
alone times +0.019 ns at sign-off; the flat session takes the partitions'
parasitics joined at their pins.

3.2 Slack histogram
-------------------

The setup histograms of r51 after the tree, at the slow corner on estimated
wires (``make build/LEVEL/cts.slack.txt``), are given below up to +1.0 ns, as in
section 1 for r49.

==================  =========  =========
Slack ns            Partition  Top
==================  =========  =========
-0.10 to 0.00       0          1
0.00 to +0.10       0          7
+0.10 to +0.20      1          43
+0.20 to +0.30      4          31
+0.30 to +0.40      5          63
+0.40 to +0.50      28         55
+0.50 to +0.60      32         72
+0.60 to +0.70      28         116
+0.70 to +0.80      36         122
+0.80 to +0.90      58         135
+0.90 to +1.00      71         209
==================  =========  =========

The top's one endpoint below zero after the tree, ``scan_in[20]`` into
``u_part3`` at -0.002 ns on estimated wires, met at sign-off.

3.3 Clock tree
--------------

The clock tree at the slow corner, from the flat check of r51, is given below
beside release 1.3's base top (r47).

======================================  ==========  ==========  ==========
Figure                                  r51         r47         Limit
======================================  ==========  ==========  ==========
``clk_core`` from the block pin         4.20 ns     4.11 ns     5.1 ns
``clk_fe`` from the block pin           4.30 ns     4.27 ns     5.1 ns
``clk_core`` to a partition's pin       1.93 to     1.96 ns     2.4 ns
                                        1.96 ns
``clk_core`` within a partition         2.00 ns     1.91 ns     2.7 ns
skew within a partition                 0.25 ns     0.28 ns     0.5 ns
skew across the block                   0.52 ns     0.53 ns     0.8 ns
clock slew, worst tree pin              0.204 ns    0.236 ns    0.25 ns
store macros' lead over their           0.98 ns     0.17 ns     about 1.0 ns
registers
======================================  ==========  ==========  ==========

3.4 Power
---------

The power by kind at the typical corner in the workload run is given below for
r51 at 175 MHz and for release 1.3's base on r47 at 150 MHz, from ``make
power-figures`` on each run's sign-off power tables. The partitions count under
Macro at the top. ``doc/power_figures.rst`` gives r51 by unit.

============  ==========  ==========  ==========  ==========
Kind          Partition   Partition   Top         Top
              r51 (mW)    r47 (mW)    r51 (mW)    r47 (mW)
============  ==========  ==========  ==========  ==========
sequential    6.75        5.78        21.26       18.14
clock         3.76        3.34        16.30       14.20
logic         4.43        3.58        10.60       9.30
macro         2.33        1.99        83.92       71.63
total         17.27       14.69       132.08      113.27
============  ==========  ==========  ==========  ==========

The block's power rose by 16.6%, against 16.7% for the clock alone. By unit, the
lane FIFOs (17.93 mW with their macros), the lane writers (11.34 mW) and the
clock tree (15.49 mW) lead the top's own cells. ``make power-gates`` on r51 at
5.714 ns renews the clock gates' load rates and savings
(``doc/power_gates.rst``).

4 Against release 1.3
=====================

==================================  ===================  ===================
Figure                              Release 1.3 (r47)    Release 2.0 (r51)
==================================  ===================  ===================
``clk_core``                        150 MHz              175 MHz and 150 MHz
partition setup, sign-off           +0.204 ns            +0.369 ns at 175 MHz
top setup, sign-off                 +0.161 ns (base)     +0.131 ns at 175 MHz
hold, partition and top             +0.022, +0.021 ns    +0.019, +0.021 ns
block power, workload               113.3 mW             132.09 at 175 MHz
hold buffers, partition             0.68%                0.13%
spare cells without ties            0.93%, 1.03%         0.93%, 1.04%
mutants caught, top                 25 of 30             24 of 30
==================================  ===================  ===================

The partition's hold buffers fell because the store macros' 1.0 ns lead gives
their inputs the hold that buffers gave them before.

5 What failed or went unchecked
===============================

- Neither top signs off. The mutant figure is 24 of 30 against 26 at both grades,
  with the 'tool:' rows of ``signoff/pending``; survivors 22 and 27 stay
  undecided in the project's sequential check, which therefore fails.
- At 175 MHz the locked bench's ``apb_resets`` run fails on its expectation of 0
  from the ID register, at RTL and gate level, and the top's coverage and mutant
  checks of that configuration cannot run. They are listed open. Coverage and
  mutants of the same RTL are judged at 150 MHz.
- The partition's draw has three survivors of the restructured store (29, 102,
  110). It passes its bar of 85%, and the verification plan, section 7.3, gives
  their status.
- Flat hold at the fast corner is +0.002 ns, inside a partition, against +0.019 ns
  in the partition's own sign-off.
- The run took its first-run figures (r49) after the clock tree, not after
  routing. The r49 top was timed on r49's own partition views, which still
  carried the first run's failing store path inside them.
- Two CI steps failed at the release commit, the ring slot bench's build and the
  top's release equivalence; section 6 gives their mend.
- The whole CI was not run on the final commit. Its steps were run one by one on
  the layouts of r51 or in r52's ``make signoff``, each passing or open as
  listed: the bench cases, random starts, partition runs and slots, ring slot runs
  and case, both release equivalences and the bad one, the hand-off and its bad
  cases, the flat check and its bad cases, the view check and its bad case, the
  scan, reset-propagation, floorplan and layout checks with their bad cases, the
  test-mode reset and store release checks with theirs, the lane choice and trace,
  the mutant checks, the early runs of both levels, and the front runs of the
  partition and of ``dlp_top_175``.

6 Clean clone
=============

Run r52 ran ``make signoff`` from a clean clone of release commit df9b90a, with an
empty HOME, an empty build folder and the locked limits beside it, at eight
threads. It ended without error in 117 minutes. Its synthesized and routed
netlists, DEF and GDS are byte-equal to r51's, its four sign-off runs gave r51's
verdicts and passed the record check against r51's figures, and its project
checks passed (floorplan, utilization, channels, hold area, TopMetal2, flat
timing at 175 MHz, the partition view, scan shift, reset propagation and
equivalence). ``make handoff`` in the clone rebuilt the 38 views with
``SHA256SUMS`` equal to r51's for every view (``release_2_0``).

The runs with ``--release`` on r51 ended as the release bars require: both
partitions SIGNOFF PASS with 30 checks passed, and the tops SIGNOFF FAIL on their
listed items alone (``dlp_top`` 30 passed, ``dlp_top_175`` 27 passed).

Two CI steps that the release commit fails were mended after it. The locked ring
slot bench reads the store's ``claim`` and ``release_owned``, which the
restructuring had removed; commit bfcc663 names them again, drives nothing with
them, and leaves the partition's synthesized netlist byte-equal. The top's release
equivalence compared the top with release 1.0's function; commit 260e5c6 takes
release 1.3's RTL with its lane-enable patch instead, and the top is proved equal
to it. Run r53 built the layouts of bfcc663 from an empty folder and gave DEF and
GDS byte-equal to r51's.
