====================================
Runs r64 to r66: Release 2.3
====================================

Release 2.3 mends one fault of release 2.2: a packet with clusters that started
on its first cluster word could run dry just after its first words when its next
row was refused at a read port loaded by other started packets. The mend changes
the RTL of the lane writer, so the top was laid out again; the partition's RTL
did not change, and its layout came out byte-equal to release 2.2's. Run r64 is
``make signoff`` from a clean clone of commit 9f8a5ac, with the runs of each
configuration with ``--record``, and the runs with ``--release`` in the same
folder on the release commit. Run r65 is the RTL work in the project's folder:
the bench at both periods, runs of many seeds of the burst test, the ring slot
runs and the sequential mutant check on the mended RTL, with scratch builds of
the bench that took the hold and the offset as parameters. Run r66 is a whole CI
run from a clean clone of the release commit.

1 The fault
===========

Release 2.2 published a packet with clusters, its header included, once its
first cluster word was in the FIFO, and ranked a writer 10 words later until its
lane had started the packet. In the failing case (60 quiet crossings, then
crossings N to N+7 of (2, 1, 11, 15), (1, 1, 5, 16), (0, 1, 2, 16), (1, 1, 8, 16),
(0, 2, 2, 14), (0, 0, 2, 15), (2, 0, 1, 15) and (1, 0, 1, 14) clusters on lanes 0
to 7), lane 7's 18-word packet had its single clusters of partitions 0 and 2
granted in cycle 15 and asked for row 0 of partition 3 in cycle 16 at rank 18,
while the started packets of lanes 0 and 3 to 6 asked at ranks 6 to 17. The first
cluster word was written in cycle 21, the lane started on it with four words, and
partition 3's row was granted in cycle 24, too late by about two cycles: a
granted row takes about 12 cycles to reach the lane, and four words last eight.
``lane_valid[7]`` fell after word 4. The bench of release 2.2 reproduces this
input exactly, and fails on it, at 6.667 ns and 5.714 ns.

A packet started on one cluster word needs its next row granted before it
starts, whatever the order of the arbitration, so the mend is in the start rule.
The writer now holds the packet being written back, header included, until three
of its cluster words or all of them are in the FIFO. The lane then starts with at
least five words, ten lane cycles. A packet held back has not started, so its
reads rank as before a start. The hold costs idle-lane latency, which a lower
offset wins back: a writer whose packet has not started ranks 6 words later, not
10 (Rolleston-DLP Specification, sections 4.3, 4.5 and 12).

The hold and the offset were chosen on scratch builds of the bench with both as
parameters, from runs of the burst test (300 random bursts a seed, 13 to 16
clusters in one partition and up to 1, 2 or 3 in each other). The table gives
the runs with up to 2 beside the burst's partition, seeds from 1000 or 3000.

===========================================  ======  =========  ===================
Hold (cluster words), offset (words)         Seeds   Ran dry    Worst idle-lane
                                                                latency (cycles)
===========================================  ======  =========  ===================
1, 10 (release 2.2)                          140     11         31
2, 10                                        140     3          35
3, 10                                        400     0          39
4, 10                                        400     0          39
6, 10                                        24      0          41, above 40 in 3
8, 10                                        24      0          43, above 40 in 21
3, 6 (release 2.3)                           370     0          33
3, 8                                         120     0          39
3, 14                                        120     0          39
4, 6                                         120     0          39
1, 6                                         200     0          31
===========================================  ======  =========  ===================

The offset of 6 words without the hold passed every seed with up to 2, but ran a
packet dry in 4 of 150 seeds with up to 1, where the mended RTL ran none dry. A
rank that counts a granted row by its words rather than as 4, one part of the
cause, did not help: without the hold it ran dry in 4 of 40
seeds with up to 3, against 1 of 40 for release 2.2's rank, and it was not kept.
Holding the held packet's reads as urgent raised the worst latency to 41 cycles
in one of 150 seeds, and was not kept either.

2 Tests
=======

The start case is a part of the bench's ``run_dry`` test, and ``bursts`` is a
test of its own that joins the ``latency`` run as ``latency+bursts`` with seed 35
(Rolleston-DLP Verification Plan, section 2.5). On release 2.2 (commit 8faedda's
RTL with the new bench), at both periods:

.. code-block:: text

   BENCH FAIL at 39667.983 ns: lane 7: lane_valid dropped after word 4 of a 18-word packet
   run_dry start case: crossings 60 to 67, 1 packets ran dry, the first of crossing 67
   BENCH FAIL at 278733.269 ns: lane 4: lane_valid dropped after word 4 of a 17-word packet
   run_dry bursts: crossings 1184 to 11126, 2 packets ran dry, the first of crossing 10435
   FIGURE bursts_packets_run_dry 2

On release 2.3 all twelve runs pass at 6.667 ns and 5.714 ns. The bench case
``start_on_first_cluster`` (the hold undone, ``make ci-tb-cases``) fails
``bursts`` with ``lane 7: lane_valid dropped after word 4 of a 19-word packet``.
The runs of many seeds in Verilator at 6.667 ns, each of 300 bursts, gave:

=============================================  ======  =========  ===================
RTL, bursts                                    Seeds   Ran dry    Worst idle-lane
                                                                  latency (cycles)
=============================================  ======  =========  ===================
release 2.3, up to 1 or 2 a burst              200     0          33
release 2.3, up to 1                           150     0          37
release 2.3, up to 2                           140     0          33
release 2.3, up to 3                           150     0          35
release 2.3, burst partition at 16             100     0          33
release 2.3, two partitions at 13 to 16        100     0          35
release 2.3, 0 to 3 quiet crossings            100     0          31
release 2.2, up to 2                           140     11         31
release 2.3 with the hold undone, up to 1      150     4          31
=============================================  ======  =========  ===================

The three shapes are the bench's ``+burst_shape`` 1 to 3 (seeds 7000 to 7099),
at 17.4, 27.2 and 16.2 clusters a crossing over their bursts. No run found a
packet that ran dry on release 2.3, and none is proven not to.

In the twelve bench runs at 6.667 ns, 6,085 packets with clusters started on an
idle lane, 775 at 29 cycles, 5,292 at 31, 2 at 33 and 16 at 35, where release 2.2
gave 29 to 31. The bench's figures at both periods:

============================================  ================  ================
Figure                                        Release 2.2, r58  Release 2.3, r65
============================================  ================  ================
sustained, ``workload`` (clusters/crossing)   14.000            14.000
worst latency, ``workload`` (crossings)       7.25              7.75
seven lanes, sustained and worst latency      12.000, 7.25      12.000, 7.75
``run_dry`` rotated part, worst latency       7.75              8.25
``run_dry`` split part, worst latency         7.25              7.75
lone lane's backlog peak at the pins (words)  197               199
idle-lane latency, all bench runs (cycles)    29 to 31          29 to 35
============================================  ================  ================

The ring slot runs (``make lost-run``, nine workloads of 20,000 crossings and ten
seeds each) lost no crossing. The worst holds, against release 2.2's of r58, were
22 (21) cycles in ``single``, 30 (30) in ``skew``, 29 (30) in ``split``, 31 (30)
in ``mixed``, 175 (180) in ``after_burst``, 63 (63) in ``port``, 139 (125) in
``overload``, 123 (126) in ``random_overload`` and 194 (193) in ``full``, and the
longest refusal 33 cycles (35). The backlog bound of 205 words rests on the
latency bound and on a started lane sending every ``clk_link`` cycle, and both
still hold in every run; the lone lane's peak is 199 words.

``make check-mutants-seq`` on the RTL of release 2.3 ended as its row quotes:

.. code-block:: text

   22      dlp_top          undecided      271     261      47  lane6_write_enable_unreset.patch
   27      dlp_top          undecided      309     286      10  part0_mask_bit_high.patch
   mutants: 3 proved (0 21 30), 0 differ, 2 undecided (22 27), 0 not run

3 Layout
========

The change adds a hold flag, a base address and a two-bit count, 11 flops behind
a clock gate of their own, to each of the eight writers, and a select in front of
the published pointer: 88 flops and 8 gates spread along the band. A metal-only
change would have had to build them from the spare cells of release 2.2, so the
top was laid out again with the flow, its scripts and its settings unchanged. The partition's layout is
byte-equal to release 2.2's (DEF and GDS).

The top's flow in r64 ended every stage clean: no gcell edge over its tracks at
global route, no router violation, no unrouted net and no antenna violation, with
the flow's hold ECO stage leaving hold at +0.040 ns (fast) and +0.155 ns (slow)
before sign-off. The figures against release 2.2's layout (r62) are below.

===================================  ================  ================
Figure, top                          r62 (2.2)         r64 (2.3)
===================================  ================  ================
cells at synthesis                   33,634            34,048
flops                                8,054             8,142
placed cells                         52,864            53,313
utilization over the band            59.9%             60.3%
hold cells, share of cell area       473, 0.54%        482, 0.59%
spare cells, share of cell area      835, 1.04%        835, 1.03%
clock gates                          204               212
===================================  ================  ================

The band's utilization is 0.3 points above the requirements' 60%, within the
floorplan check's tolerance of 3 points, and the outline is unchanged.

.. image:: images/r64_dlp_top_route.png
   :width: 100%

The routed top of r64. The partitions are release 2.2's layout.

4 Sign-off
==========

``make signoff`` from the clean clone (r64) ran the four configurations with
``--record`` and the project's checks, and ended without error in 5,137 s. The
partitions signed off at both grades (+0.279 and +0.571 ns of setup, +0.066 ns of
hold, as in r62). Both tops ended SIGNOFF OPEN on their mutant row alone, with 29
checks passed, gate simulation 24 of 24 and the bench 16 of 16 among them. The
top's setup is +0.101 ns at 175 MHz (+0.166 in r62) and +0.672 ns at 150 MHz
(+0.737), and its hold +0.040 ns (+0.011). The worst setup path at 175 MHz runs
from ``scan_in[20]`` through five repeaters to ``u_part3``'s ``scan_in[1]``, a
port budget. The flat check found the same worst paths. Its lane outputs have
+0.141 ns of setup at the slow corner, where r62 had +0.377 ns (and +0.294 ns at
the fast corner, now +0.203 ns): the flow's hold repair put a ``dlygate4sd3_1``
of 0.63 to 0.68 ns between each lane output register and its output buffer,
where r62 had a ``dlygate4sd1_1``, and the top holds 122 of the larger cells
against 18 in r62. Sign-off's hold on those outputs is +4.57 ns, so the cells are
not needed there; why the flow's hold repair sees a hold need on them was not
traced. Power is 128.11 mW at
175 MHz and 110.06 mW at 150 MHz (127.09 and 109.20). The sign-off report's
lines of the top at 150 MHz:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 90 s
   PASS  gatesim      24 of 24 items passed, 621 s
   OPEN  mutants      1 of 2 items passed, 1038 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   figures: ... bench_bursts_clusters_per_crossing=16.193 bench_bursts_packets_run_dry=0 ...
            setup_slack_ns=0.67151 hold_slack_ns=0.040296 power_mw=110.06
   SIGNOFF OPEN dlp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The runs with ``--release`` ran in the same folder after the clone moved to commit
8851fbb. Both partitions signed off again (30 passed), and both tops failed on
their mutant row alone, with the same draw and survivors and 30 checks passed:

.. code-block:: text

   SIGNOFF PASS dlp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlp_part_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dlp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL dlp_top_175 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Run r66, a whole ``.ci/run`` from a clean clone of commit d5c185a (the release
with its README and records), passed in 1,631 s: 39 steps passed and
``check-mutants-seq`` open with its listed result (22 and 27 stopped at 279 s and
287 s), with the new ``lost-dry-case`` among the passed steps. It rebuilt both
levels byte-equal to r64. Its steps are listed in ``release_2_3``, section 3.
