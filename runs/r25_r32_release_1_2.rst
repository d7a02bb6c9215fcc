==================================================
Runs r25 to r32: release 1.2, closing release 1.1
==================================================

Runs r25 to r30 rebuilt the top from its placement or its clock tree stage, at
eight threads, in one build folder that started as a copy of r23's. The
partition was rebuilt in the same folder by each run whose flow change reached
it, and its DEF, netlist, LEF and Liberty views stayed byte-equal to r23's
throughout. Run r30 holds the layouts of release 1.2. Runs r31 and r32
rebuilt a release candidate and the release commit from clean clones
(section 8). The RTL is unchanged since
release 1.1.

.. image:: images/r30_dlp_top_route.png
   :width: 100%

.. image:: images/r30_dlp_part_route.png
   :width: 60%

1 What each run showed
======================

Each run's top is listed below with the project's flat check and sign-off's
slack check (setup at the slow corner, hold at the worst corner). Run r29 and
r30 were also signed off whole.

=====  ============================================  ===============================  ========  ========
Run    Change                                        Flat check                       Setup     Hold
=====  ============================================  ===============================  ========  ========
r25    split banks at 400 um with a ``buf_4``        88 tree pins over 0.25 ns, up    +0.456    +0.021
       beside the gate; scan port repeaters          to 0.423 ns on the first
                                                     stretch of a split bank
r26    a ``buf_16`` beside a split bank's gate       slew met (0.220 ns); skew        +0.188    +0.021
                                                     0.821 ns, over 0.8
r27    split only at 1 mm                            skew 0.623 ns; 3 leaf pins at    +0.044    +0.020
                                                     0.272 ns by a FIFO clock lead
r28    leaf trees sized again after the FIFO         met; first stretch 0.242 ns,     +0.401    +0.021
       leads; ECO setup margin 0.15 ns; ``psel``     skew 0.568 ns
       free in shift
r29    a repeater every 500 um on split banks        met; worst pin 0.216 ns, gated   +0.338    +0.008
                                                     trees 0.172 ns, skew 0.756 ns
r30    ECO hold on each corner's own wires           as r29                           +0.338    +0.019
=====  ============================================  ===============================  ========  ========

2 Clock slew at the top
=======================

The two pins over 0.25 ns in r23 (0.256 and 0.254 ns) were the inputs of the two
level-2 buffers under lane 5's queue entry 0 gate, each driven by a
``sg13g2_buf_16`` across about 1.1 mm. The bank's placement was the cause. Its
32 registers lie in two runs 2.4 mm apart: the 19 request rows and crossings at x
of about 1,070 to 1,290 um, by the crossbar, and the 13 bases and totals at
about 3,680 to 3,760 um, by the lane's own FIFO. The gate stood at their mean,
2,190 um, over no register. All 24 queue-entry banks of lanes 5 to 7 and lane 1's
stream bank were split the same way, by 1.0 to 2.4 mm, and their trees read
0.227 to 0.256 ns at the slow corner in r23. Banks split by 0.6 to 0.7 mm read
0.17 ns at most.

From r25 on, a bank whose registers lie in runs more than a set gap apart along
x has its gate midway between the runs, a strong buffer beside the gate, and a
repeated wire to a ``sg13g2_buf_4`` at each run, under which the tree builder
grows the run's own tree (Rolleston-DLP Specification, section 9.2). The first
settings failed the flat check, each in a way that set the next one. In r25 a
``buf_4`` beside the gate drove two 650 um stretches at 0.423 ns. In r26 the
allocator's bank was split as well, at a gap of 587 um, and its late registers
put the block's skew at 0.821 ns. In r27 a FIFO clock lead, hung on a leaf net
after the leaf trees were sized, left that net at 0.272 ns. In r28 the first
stretch, 650 um from a ``buf_16``, read 0.242 ns, over the tree builder's aim of
0.20 ns. Run r29 settled on a gap of 1 mm (25 banks), a ``sg13g2_buf_16`` beside
the gate and a ``sg13g2_buf_8`` every 500 um. Hold was repaired after the build
by the flow's own stages, and no ECO repeater was added.

The flat check of r30 gives the tree pins below at the slow corner.

================================  ========  ================================
Pins                              Worst     Where
================================  ========  ================================
every tree pin (limit 0.25 ns)    0.216 ns  a ``pclk`` leaf buffer
split banks' wires and trees      0.172 ns  lane 5 queue entry 7, first
                                            stretch
clock gate pins                   0.172 ns
registers                         0.139 ns
================================  ========  ================================

The split runs are the block's latest registers, lane 5's request rows at 4.35 ns
from the ``clk_core`` pin, so the block's skew rose from 0.675 ns (r23) to 0.756
ns, against 0.8 ns.

3 Setup margin at the top
=========================

In r23 the worst setup path at sign-off ran from ``scan_in[1]`` to the scan data
pin of ``g_lane[5].u_writer.head[0]``, the first flop of scan chain 1, at +0.042
ns. The scan ports stand on the west edge, and chain 1 starts 3.65 mm away. The
functional mode times the hop because the scan ports' budget of 40% of the
period holds in every mode. Repair had lined the wire with ten ``inv_2`` and
``inv_4`` cells on 50 to 130 fF each, 3.0 ns of the 4.0 ns that the budget
leaves. r23's netlist has no delay cell on that path. Its hold slack was 2.41
ns, and no hold fix was needed. The hold cells that r23 did put on scan port
hops were four ``buf_1`` on the first hops of chains 4 and 6 (section 5).

From r25 on, the wire between each scan port's buffer and its chain end takes a
``sg13g2_buf_8`` every 600 um, laid before the timing-driven placement, with the
nets between them held and the last stretch left free. Hold repair pads at the
flop end of that stretch, where chain 1's first hop now has +1.18 ns of
functional setup slack (from +0.042 ns), so the hold fix costs no functional
setup that binds. The worst of the top's own chain hops from a port is now
+1.18 ns.

The margin then moved between builds from +0.456 to +0.044 ns (r25 to r27), set
by whichever long path repair had lined with small cells. In r27 that was
``u_apb.u_core.state[2]`` to ``response_data[19]``, with twelve inverters on
wires of 70 to 130 fF. From r28 on, the ECO round also repairs setup ends under
0.15 ns on the slow corner's extraction (83 violations on r28's routed
database). The ten worst functional setup ends at sign-off, slow corner, are
listed below.

=====================================================  ========  ======================================
Endpoint <- startpoint                                 r30 (ns)  Cause
=====================================================  ========  ======================================
``u_part2/rst_core_n`` <- ``u_crg.core_release``       +0.338    reset release to a partition's reset
                                                                 tree, against the view's setup arc
``g_arbiter[3].u_arbiter.rd_row[0]`` <-                +0.350    allocator release to a read arbiter
``u_alloc.release_valid[3]``                                     across the band
``g_arbiter[3].u_arbiter.tags[0]`` <- the same         +0.351    the same
``u_part3/rst_core_n`` <- ``u_crg.core_release``       +0.372    as the first
``u_part3/scan_in[2]`` <- ``scan_in[21]``              +0.375    a partition's scan input across the
                                                                 die from its port, within the budget
``g_lane[5].u_writer.slot_words[6]`` <-                +0.403    arbiter tags to a lane writer across
``g_arbiter[0].u_arbiter.tags[32]``                              the crossbar
``g_lane[1].u_writer.u_gate_stream`` enable <-         +0.459    gating setup of a split bank's gate
``head[2]``
``g_lane[5].u_writer.g_stage[2].u_gate_stage``         +0.538    gating setup
enable <- ``tail[0]``
``u_apb.u_core.response_data[19]`` <- ``state[2]``     +0.544    the APB read multiplexer
``g_lane[1].u_writer.g_stage[1].u_gate_stage``         +0.570    gating setup
enable <- ``head[2]``
=====================================================  ========  ======================================

Each is a wire across the band or into a partition, repaired to the ECO's
margin and beyond. The partition scan inputs (bits 10 to 21) take no repeaters,
since their wires end at the partitions' pins and not at a top chain. They are
the next place to add them, at +0.375 ns.

4 Flat top against sign-off
===========================

The flat top now runs in OpenROAD, on OpenRCX's corner extraction and the
platform's Liberty, as the partition does. OpenROAD left every net that crosses
a partition pin without parasitics when each partition's extraction was read into
its instance, so the check joins the extractions into one file a corner
(Rolleston-DLP Verification Plan, section 8). ``make compare-flat`` on r30 gave
the agreement below for the top's ten worst paths of each class.

======================================  =====================================================
Paths                                   Flat against sign-off
======================================  =====================================================
functional mode, every class, both      all within 10 ps; 0.1 ps at most in the top, 0.9 ps
corners                                 on hold paths launched in a partition
shift mode, paths between registers     within 0.1 ps
shift mode, paths from ports            one offset a corner: up to 0.122 ns at the slow
                                        corner and 0.033 ns at the fast one
paths into a partition pin              not compared: sign-off checks the view's arc, the
                                        flat check the partition's netlist
======================================  =====================================================

The shift-mode offset comes from the port budgets, which count from the mean
clock arrival of the registers. The flat session takes that mean over the
partitions' registers as well, and sign-off, which reads the partitions as
views, over the top's own. In r23 the same offset appeared in the functional
mode too (+0.144 ns on ``scan_in[1]``), where the reference register differed.
The timing of the flat top in the layout tool was therefore not the cause of
the 0.1 ns difference that release 1.1 listed.

The flat top also showed that sign-off's shift timing listed 45 registers as
unclocked: ``psel``, held at 0 by the shift constraints' case analysis, stopped
the clock of the gate in front of ``u_apb.u_pclk``'s request registers in the
timer, which does not see that gate's test enable. The shift constraints now
leave ``psel`` free, and sign-off of r30 lists no unclocked register in shift.

5 Hold-cell records
===================

The top's records of r23 missed four buffers of the global-route stage
(``hold25439`` to ``hold25442``, on the first hops of chains 4 and 6) and listed
eight that the ECO took out. The layout tool's ``repair_design`` also pads hold
where a mode misses, and each stage took its list of names before repair after
that call, so these buffers counted as old. Each stage also wrote only its own
additions. Every stage now takes its names ahead of ``repair_design`` and writes
the layout's hold cells after it: the earlier stage's that remain and its own. The
make rules no longer delete later stages' records when an earlier stage reruns
without changing the layout. The layout check reads the record of the layout's
own stage and fails on a cell on either side alone (new bad case ``gone/``).

===========  ==============================  =================
Level        Records of r30                  Hold-cell share
===========  ==============================  =================
dlp_part     414 listed, 414 in the layout   1.10%
dlp_top      938 listed, 938 in the layout   1.00%
===========  ==============================  =================

The ECO of r29 timed hold on the fast corner's wires alone, which left the slow
corner's hold from the partitions' ``rd_data`` to the transport registers at
+0.008 ns. From r30 on, the ECO times each scene's hold on its own corner's
wires, and mended 196 ends. Sign-off's hold is +0.019 ns at the fast corner and
+0.037 ns at the slow one.

6 Testbenches
=============

The benches are no longer locked, and every run and check of release 1.0's
benches stays. The additions are listed below.

=============================================  =================================================
Addition                                       Answers
=============================================  =================================================
top ``masks`` run: 96 mask words flipped at    mutant 19 (masking register's gate held open),
random ``pclk`` phases while runs of hits      which no run reached. The packet check already
fill their strips; the run fails unless some   took either mask word whole; seed 4 gives 349
crossings take the old word and some the new   crossings on the old word and 374 on the new
partition ``counters`` run: the increment      the run failed at ``FINDER_SLOTS`` 1 to 3,
follows ``STRIPS / 2 - 4 x FINDER_SLOTS``      expecting 112 at every value; the RTL already
                                               followed the specification. All 32 runs of
                                               ``make tb-part-slots`` pass
four-state reset run's bad netlist: reset      the old case no longer failed, because gated
tied off at the registers behind               registers load known values through gates that
``cnt_crc_valid`` that hold through feedback   reset opens; the new case fails
on the ungated clock                           (``cnt_crc_valid`` unknown in 7 of 528 cycles)
=============================================  =================================================

The top's mutants on the same draw are listed below, with release 1.1's bench
(r23) and release 1.2's (r30). The verdicts are sign-off's.

======  =============================================  =========  ===================
Mutant  Change                                         r23        r30
======  =============================================  =========  ===================
19      masking register's gate held open              survived   caught (``masks``)
0       ``slot_owner`` without reset                   survived   survived, undecided
21      ``clk_core`` root mux select held at 1         survived   survived, undecided
22      lane FIFO ``write_enable_q`` without reset     survived   survived, undecided
27      ``cluster_valid`` held high on a store's mask  survived   survived, undecided
30      ``request_nodata`` without reset               survived   survived, undecided
all     over all modules (bar 26 of 30)                24 of 30   25 of 30
all     in control logic (bar 14 of 20)                14 of 20   14 of 20
======  =============================================  =========  ===================

The check's proof log of each survivor is empty at its time limit, so sign-off
settles none of them. The verification plan, section 7.3, argues that each
changes no output of the top, and no test reaches them. The top's figure stays
one short of the bar, and its sign-off ends in OPEN on that row alone.

7 Sign-off excerpts
===================

The last lines of the whole runs with ``--record`` on r30 were::

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 538 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN dlp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The main figures are listed below.

=================================  ==============  ==============  ==============
Figure                             dlp_part, r30   dlp_top, r23    dlp_top, r30
=================================  ==============  ==============  ==============
Setup slack, slow corner           +0.162 ns       +0.042 ns       +0.338 ns
Hold slack                         +0.062 ns       +0.018 ns       +0.019 ns
Power, workload run                14.70 mW        112.94 mW       112.77 mW
Top's own clock network power      -               13.72 mW        13.63 mW
Static IR drop                     0.084%          0.130%          0.125%
Cell area                          291,946 um2     991,170 um2     989,283 um2
Timed endpoints                    15,206          50,016          50,108
=================================  ==============  ==============  ==============

8 What failed or went unchecked
===============================

The top's mutant figure is one short of its bar, so its sign-off is OPEN and
its ``--release`` run fails (section 6). The block's clock skew of 0.756 ns is
within 0.044 ns of its limit, because the split banks are the latest registers.
The partition scan inputs at the top have no repeaters (section 3). The flat
check's port paths in shift differ from sign-off's by one offset a corner
(section 4). Runs r25 to r30 were built from the work tree on r23's copied
folder. Runs r31 and r32 were built from empty folders in clean clones, and
both gave DEF, routed and synthesized netlists byte-equal to r30. In r31, of
candidate 9cd674f, the flat check stopped on a make rule that only a clean
folder exposes (release record, section 1). Run r32, of release commit 83ee405,
ended ``make signoff`` without error in 50 minutes.
