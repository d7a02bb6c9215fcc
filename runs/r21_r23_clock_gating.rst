=====================================================
Runs r21 to r23: clock gating and release 1.1 closure
=====================================================

Runs r21 to r23 took the RTL with clock gates (commits 0b9fd03, 1c01fbc and
7836e07) through the flow at both levels, on the outline frozen at release 1.0.
Each ran at eight threads in a build folder of its own. Run r21 was the first
gated layout, r22 mended what r21's sign-off showed, and r23 holds the layouts
of release 1.1. The partition of r23 is r22's last one, copied with its folder.

.. image:: images/r23_dlp_top_route.png
   :width: 100%

.. image:: images/r23_dlp_part_route.png
   :width: 60%

1 Power
=======

Sign-off's power check ran the workload test (seed 8 for the partition, 12 for
the top) on the routed netlists at the typical corner. The top counts each
partition with the figure of the partition's own run. Power by kind is listed
below, in mW.

==========================  ==========  ==========  ==========  ==========
Kind                        Partition,  Partition,  Top's own,  Top's own,
                            r20         r23         r20         r23
==========================  ==========  ==========  ==========  ==========
Sequential                  14.64       5.78        46.79       18.09
Clock network               4.42        3.23        19.15       13.72
Combinational               4.22        3.69        10.47       9.48
Macros (SRAMs)              1.99        2.00        12.86       12.86
Total                       25.27       14.70       89.27       54.15
Block, with four            -           -           190.36      112.94
partitions
==========================  ==========  ==========  ==========  ==========

Flops and the clock network took 142 mW of release 1.0's 190.36 mW. The gates
stop the clock at 1,823 of the partition's 2,473 flops and at 6,006 of the top's
7,950, whose banks load on 0.3% to 47% of the edges in the workload (Rolleston-DLP
Specification, section 14.3). Power by unit is generated from the same sign-off
tables (Rolleston-DLP Power Figures, Runs r20 and r23).

2 What each run showed
======================

Run r21 built both levels on the gated RTL with the partition flow of the review
findings (section 3) and the top's trees through the gates. The partition signed
off with 14.71 mW. The top's sign-off missed setup by 0.279 ns, from
``u_apb.u_core.state[2]`` to ``u_apb.u_core.response_data[31]``, a path across
the band. The routed database had read +0.78 ns on that path with OpenRCX's slow
corner, so the ECO round had cost it 1.06 ns: two hold ends within the round's
0.02 ns margin had set off a round that put 1,262 buffers on the SRAMs' inputs
under their extra hold uncertainty of the earlier stages, and rerouted 894 nets.
The flat check also stopped on the top, because the paths of its search over
every end went stale before they were read.

Run r22 took the extra SRAM uncertainty out of the ECO round, and the flat check
found each listed end's path again. A first try that timed the ECO round on each
corner's scenes through new scene definitions padded 286 ends with 1,760 buffers,
2.34% of the cells, and was dropped. The flat top then missed setup by 0.086 ns
from ``u_crg.core_release`` through ``u_part3/rst_core_n`` to a clock gate's
enable, whose enable includes the reset, and 3 tree pins reached 0.261 ns of
slew. The top's reset had gone from the release register through a chain of some
twenty buffers that placement had built for its 7,417 loads. The next build gave
each of the three reset nets a balanced tree, added trunk repeaters every 1,000
um and sized tree cells to an estimated 0.15 ns. Its ECO round put 2,060 buffers
on 52 hold ends through the repair's own hold pass, so the ECO at the top now
gives each end a delay cell of its own. Sign-off then failed the Liberty slew
limit on ``scan_en`` (3.244 ns at a gate's test enable), which is constant in
both modes, so repair never saw its slew: ``scan_en`` got a balanced tree too.
That build's sign-off missed hold by 0.054 ns on 66 scan hops between the lanes'
gated banks, which the router's nominal extraction had read 0.1 ns better.

Run r23 times the top's ECO round on OpenRCX's corner extractions, setup on the
slow one and hold on the fast one, as sign-off does. It mended 164 ends. Its stage summary first read hold on the slow
corner's wires too (-0.022 ns), so the routing gate failed in CI; the summary now
reads each check on its own corner's wires (+0.018 ns), and a rebuild of the top
with that change gave a DEF byte-equal to r23's and passed the gate.

The last build of each run is listed below with the flow's own figures after
the ECO stage, in ns, and the hold cells' share of the cell area.

======  =====  ======================  ==============  =============  ==========
Run     Level  ECO round               Setup, slow     Hold, fast     Hold cells
======  =====  ======================  ==============  =============  ==========
r21     top    2 ends, 1,262 buffers   +0.224          +0.075         1.79%
r22     top    none                    +0.584          +0.042         0.78%
r22     top    52 ends, delay cells    +0.575          +0.040         0.84%
r23     top    164 ends, delay cells   +0.184          +0.018         1.03%
======  =====  ======================  ==============  =============  ==========

The r21 and r22 figures are on the router's extraction at nominal capacitance,
which sign-off read up to 1.06 ns worse on a path across the band; r23's are on
OpenRCX's slow and fast corners, and its hold is sign-off's figure. The
partition of r22 and r23 had one ECO end, mended by 32 buffers (hold cells 1.10%).

3 Review findings
=================

Each finding of the release 1.0 review was closed with a run, as listed below.

a. Delay cells are lifted for hold repair alone, in every stage. Setup repair had
   turned ``rebuffer3273`` from a ``sg13g2_buf_1`` into a ``sg13g2_dlygate4sd3_1``.
   On r23 the path from ``u_finder.cluster_xing[2]`` to ``u_crc.cnt_crc[10]`` has
   no delay cell and +1.908 ns of setup at sign-off's slow corner (+0.339 ns in
   r20). Seven ``sg13g2_buf_1`` hold cells stand at its head, because the same
   register feeds the store macro's data input, whose hold time is 0.34 ns.
   Sign-off's worst partition path is now the enable of ``u_crc.u_gate_crc_xing``
   from ``rst_core_n``, at +0.162 ns.
b. The flat check and the partition's views had extracted with the layout tool's
   own extractor, which reads the kit's pattern rules to 2.3% more capacitance in
   total and up to 46% more on single nets. The rules are written for OpenRCX,
   which sign-off runs, and test wires extracted with OpenRCX reproduce the rules'
   table term by term. Two more differences were found: the flow read the kit's
   later cell Liberty where sign-off reads the platform's, and the layout tool's
   timer picks another register for the port budgets' mean clock arrival. The
   project now extracts with OpenRCX in OpenROAD, reads the platform's Liberty and
   times the partition alone in OpenROAD. On r20 the partition's ten worst paths
   of each class then agreed with sign-off's within 0.1 ps, and on r23 its worst
   setup and hold equal sign-off's (+0.162 and +0.062 ns). The hand-off SPEF and
   Liberty come from the same extraction. The flat top still runs in the layout
   tool, whose port paths differ by up to about 0.1 ns.
c. The partition's reset nets are balanced trees from the port, built after
   placement and held: ``rst_core_n`` has 2,295 loads under 329 buffers in 4
   levels, ``rst_fe_n`` 256 loads in 3. Recovery at the slow corner went from
   +0.36 ns in r20 to +0.89 ns in r23, and removal at the fast corner from +0.03
   to +0.24 ns. The top's three reset nets and ``scan_en`` got the same treatment
   in r22.
d. The leaf at 0.247 ns, ``clkbuf_leaf_227``, stood under the store macros and
   drove two ``rd_data`` registers from a ``sg13g2_buf_8`` north of the store.
   The macros block vertical wires below Metal5, so the route went round the
   store's end: 1,228 um routed where the tree builder had estimated 580 um and
   0.142 ns. Registers under the store now get their own trees from the store's
   ends, the trunks go round it with repeaters, and a gate whose bank spans
   several branches drives a ``sg13g2_buf_8``. The partition's worst tree pin is
   0.147 ns and its worst gate pin 0.135 ns. At the top, gated trees are built
   first with smaller cells and sized to an estimated 0.15 ns, and the trunk has
   a repeater every 1,000 um. Two pins of one gated tree at the top still read
   0.256 and 0.254 ns in the flat check (section 6).
e. The README and the release records name each release by its commit.
f. The specification's section 4.9 derives when a crossing is lost, and shows
   that the arbitration rule alone bounds no refusal below the 256-cycle
   deadline. The ring slot hold runs (``make lost-run``) measure the hold instead:
   43 cycles at 14 clusters a crossing and 215 at 64, with no crossing lost in
   nine workloads of 20,000 crossings and ten seeds each. ``make lost-case`` loses
   crossings with an arbiter that grants every other cycle. The bound rests on
   these runs, not on a proof.
g. Each level's Liberty is written in shift mode too, at each corner, one corner
   a session, and checked as the functional views are. Three new bad inputs fail
   as they must. The shift constraints hold no exception, so the top's open point
   on exceptions given with ``-to`` concerns its functional views only.

4 Worst paths by class
======================

The project's flat check lists the ten worst paths of each class, mode and corner
(``build/checks/flat/LEVEL/paths.rpt``). The worst of each class at the slow
corner for setup, recovery and gating setup, and at the fast corner for hold,
removal and gating hold, are listed below in ns. Gating is the setup and hold of
the clock gates' enables.

==========  ======  =======  ========  ========  =======  =======  ========
Level       Mode    Setup    Recovery  Gating    Hold     Removal  Gating
                                       setup                       hold
==========  ======  =======  ========  ========  =======  =======  ========
dlp_part    func    +0.355   +0.891    +0.162    +0.062   +0.244   +0.500
dlp_part    shift   +18.526  +19.700   +18.971   +0.062   +0.254   +0.500
flat top    func    +0.155   +0.522    +0.241    +0.018   +0.347   +0.276
flat top    shift   +17.499  +14.776   +14.047   +0.018   +0.200   +0.276
==========  ======  =======  ========  ========  =======  =======  ========

The worst gating setup path of the partition runs from ``rst_core_n`` to the enable
of ``u_crc.u_gate_crc_xing``, since a reset bank's enable includes the asserted
reset; at the flat top it starts at ``u_crg.core_release`` and reaches the same
gate in ``u_part2`` through the top's reset tree (+0.241 ns). The worst gating
hold paths are short: ``u_finder.detect_strobe`` into ``u_finder.u_gate_prefix``
(+0.500 ns) and ``g_lane[4].u_writer.push`` into its ``u_gate_reserve``
(+0.276 ns). The flat top's worst setup path is a scan input into a lane writer's
scan data pin (+0.155 ns); in shift the gates' enables have over 14 ns.

5 Sign-off
==========

Whole sign-off runs on the layouts of r23, with ``--record``, ended as below::

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dlp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Lines of the top's run::

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
           note: each dlp_part counts with the 14.7 mW of its own run
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  levels       1 of 1 items passed

Setup is +0.162 ns at the partition and +0.042 ns at the top, hold +0.062 and
+0.018 ns, all at sign-off's slow and fast corners. The top's worst setup path
reads +0.155 ns in the flat check and its worst hold path +0.018 ns in both.
The runs with ``--release`` are recorded in the release record of 1.1.

6 What was not done
===================

- The top's mutant figure, 24 of 30 against 26, is open (verification plan,
  section 7.3), so the top's sign-off ends in SIGNOFF OPEN and its release run
  fails.
- Two pins of the gated tree behind lane 5's queue entry 0 gate read 0.256 and
  0.254 ns of clock slew in the flat check at the slow corner, against 0.25 ns;
  sign-off's electrical check passes. Their driver is a ``sg13g2_buf_16`` already.
  An ECO that put a repeater halfway to each pin met the slew but broke hold on
  ten scan hops into that bank by up to 0.070 ns, and was dropped.
- The top's hold-cell records miss four buffers that global-route repair added in
  r23's build, and list eight that the ECO took out. Counted with them the share
  is 1.04%. The cause in the stage's record was not found.
- The top's setup margin is +0.042 ns at sign-off, on the path from
  ``scan_in[1]`` to the scan data pin of ``g_lane[5].u_writer.head[0]``, which
  holds a hold delay cell. The flow's other stages time on the router's
  estimates and nominal extraction; only the ECO stage at the top times on the
  corner extractions.
- The partition's port paths in the flat top differ from sign-off's by up to
  about 0.1 ns (section 3, finding b).
