====================================
Runs r74 to r77: Release 2.6
====================================

Release 2.6 answers three faults of release 2.5: a started packet is not shown
never to run dry, a packet on an idle lane left after 41 to 47 cycles on two
bursts below the sustained rate, and the top's utilization over its band was
63.1%. The second and third are mended, and the first stays open. Run r74 is the
work in the project's folder: the bench at both periods, runs of many seeds of
the burst test, the ring slot runs, the bench cases, the idle-lane steal sweeps
and trial layouts of the top. Run r75 is ``make signoff`` from a clean clone of
commit ec26c86 with ``--record``. Run r76 is the four ``--release`` runs in the
same folder on the release commit. Run r77 is a whole CI run from a clean clone
of the release commit.

1 The latency fault
===================

On release 2.5 the first reads of a packet on an idle lane ranked at the rank
floor of 8 words, where a tie goes to the lower lane, and behind started packets
with runways of 7 to 11 words and releases that had waited 8 cycles. In the
fault report's first burst, (5, 0, 0, 4) to (0, 0, 0, 9), lane 7's first row of
partition 3 was refused in 8 cycles running, and its packet started in cycle 32
instead of 24. Nothing bounded such a refusal against the latency budget, which
leaves 7 cycles once the first read is refused.

The mend is rule D10 (Rolleston-DLP Specification, sections 4.3 and 12). The
allocator marks a packet whose lane has a backlog of 0 in its sample, and its
writer marks the reads that the start waits for, while the header and the rows
issued before come to fewer than 8 words. A marked read goes ahead of every
other read and of queued releases. A lane with no backlog has an idle writer,
so the marked reads of one packet come in cycles 14 to 17 of its crossing and
those of the next packet from cycle 18, and by induction none is ever refused.
The packet's path then depends only on its shape and on the words that later
packets of the same lane put on its FIFO port, which delay the third cluster
word by at most 4 cycles: 37 cycles at most, against 40 (section 10.1). A queued
release can wait 2 cycles longer, 10 cycles in the queue at most, since marked
reads take at most two cycles in a row at one port. The change adds 10 flops
to each writer, 2 to the allocator and a select to each arbiter, and synthesis
gives 37,566 cells (37,149 in r71).

The bench's idle sweep cases 3 and 4 carry the fault report's two bursts over 25
start points. On release 2.5 they fail at both periods:

.. code-block:: text

   BENCH FAIL at 178381.585 ns: crossing 63 on idle lane 7: latency 41.00 cycles above 40
   BENCH FAIL at 249605.146 ns: crossing 63 on idle lane 7: latency 45.00 cycles above 40
   latency idle sweep case 4: worst idle-lane latency 47.00 cycles after 68 quiet crossings

With rule D10 every bench run passes at both periods, and the figures below were
measured in run r74.

============================================  ================  ================
Figure                                        Release 2.5, r70  Release 2.6, r74
============================================  ================  ================
idle sweep cases 1 to 4 (cycles)              37, 39, 41, 47    35, 35, 33, 33
``idle_steal``, 1,168 cases (cycles)          not run           31 to 37
``idle_steal``, 104,976 cases (cycles)        37                37
800 burst runs, worst idle latency            39 (600 runs)     35
800 burst runs, packets run dry               0 (600 runs)      0
twelve bench runs, worst idle latency         39                37
sustained, ``workload`` (clusters/crossing)   14.000            14.000
worst latency, ``workload`` (crossings)       8.25              8.25
lone lane backlog peak (words)                200               200
============================================  ================  ================

``idle_steal`` loads lanes 0 to 6 so that crossing N goes to idle lane 7 and
crossings N+1 to N+4 follow it there. Its 37 cycles come with a packet with
clusters in N+1 and a two-word packet in N+3, as the argument gives. Release
2.5 also reaches only 37 there, since the loaded lanes seldom read the same port,
so the idle sweep cases are the ones that show the fault. The ring slot runs
(``make lost-run``) lost no crossing and ran no packet dry, with holds of 19, 27,
31, 30, 158, 58, 140, 119 and 162 cycles (specification, section 4.9).

Bench cases: ``idle_reads_unmarked.patch`` fails ``latency`` on idle sweep cases
3 and 4, and ``idle_reads_all_marked.patch`` fails ``skew`` on lost crossings;
built with the RTL's assertions, the latter also fires the arbiter's assertion
that no two marked reads wait at one port. Both run in ``ci-tb-cases``.
``rank_without_granted_rows.patch`` and ``rank_started_first.patch`` failed only
the idle-lane latency check; every bench run passes on them now, so they left
CI and are listed as open. ``start_on_first_cluster.patch`` fails ``latency``
again, but only because its ``START_WORDS`` of 0 also ends the marking.

2 The run-dry fault
===================

Rule D10 bounds one more source of refusals of a started packet's read: marked
reads, at most two at a port for each crossing. Releases go ahead of the read
only after 8 cycles of reads, at most once a crossing. Reads of other started
packets with shorter runways are still bounded by nothing, so for a packet with
rows not granted at its start the no-run-dry rule stays measured, and the fault
stays open. The worst-case study of ``checks/dry_bound`` found that a rule with a
bound on those refusals, service in turn, needs about 24 words in hand at the
start, which the latency bound does not allow, and no other rule was found in
this release that meets every condition of the report. No bench run and none of
the 800 burst runs ran a packet dry.

3 The utilization fault
=======================

A trial layout of the top in r74 on the new RTL and the old outline reached
62.8% over the band at the ECO stage. The band grows from 540.54 um to
551.88 um: the die takes one more row, 4,392.00 um by 1,341.90 um (5,893,625 um2,
the most that the die-area limit of 5,900,000 um2 allows in whole rows), and the
core margins at the south and north edges shrink from two rows to one. A first
try moved a row from the north strip instead, and placement stopped at once:

.. code-block:: text

   [ERROR GPL-0301] Utilization 1269.133 % exceeds 100% in region north_strip.

With a strip of four rows, the rows above the partitions are all removed when
the rows are cut around the partitions' halo, and 1,303 port buffers found
1,176 um2 of rows. With the margins instead the trial reached 61.1% with the
flow's setup at +0.043 ns, hold at +0.023 ns, no overflow and no router
violation. Clock tree and repair add most of the growth from placement (58.7%)
to routing: 2.1 points at the clock stage, 0.3 at global routing.

4 Layout and sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ec26c86 ran
its four configurations four at a time and took 2,767 s. The partition came out
byte-equal to release 2.3's and signed off at both grades. The tops' DRC and LVS
read the partition's sign-off report, which did not exist yet when they ran:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 430 s
           error run: macro.report: there is no file build/signoff/dlp_part_175/report.json
   SIGNOFF FAIL dlp_top (not signed off): 27 passed; failed: drc, lvs; open: mutants; not applicable: frozen, rebuilt, faults, record

The two tops were run again with ``--record`` in the same folder, once the
partition's reports stood, in 1,814 s:

.. code-block:: text

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dlp_part_175: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1787 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN dlp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN dlp_top_175 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   PASS  utilization            61.1% (1478625 of 2418559 um2), 60.7% without the 11667 um2 of spare cells, target 60% within 3 points

Every project check, the flat timing, the equivalence of both netlists and the
hand-off passed in the first make. The mutant draw and its survivors (0, 21, 22,
27, 29 and 31) are those of releases 2.4 and 2.5.

=============================  ================  ================
Figure                         Release 2.5, r71  Release 2.6, r75
=============================  ================  ================
top setup, 175 MHz             +0.082 ns         +0.025 ns
top setup, 150 MHz             +0.582 ns         +0.596 ns
top hold                       +0.025 ns         +0.026 ns
flat top setup, hold           +0.083, +0.025    +0.025, +0.026
power, 175 / 150 MHz           132.4 / 113.8 mW  131.5 / 113.0 mW
top cells, synthesis, placed   37,149, 57,928    37,566, 57,102
top die                        5.877 mm2         5.894 mm2
top utilization over the band  63.1%             61.1%
wire length, top               4.37 m            4.33 m
=============================  ================  ================

The global route had no overflow and the router no violation. The top's worst
setup path at 175 MHz, +0.025 ns, runs from ``scan_in[21]`` into partition 3's
scan input, as the flat timing shows too.

Run r76 checked out the release commit 22ff85c in r75's folder, whose
``runs/signoff.csv`` holds r75's recorded figures, and ran the partition's two
configurations with ``--release`` at six threads, then the tops', on the same
layouts:

.. code-block:: text

   SIGNOFF PASS dlp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlp_part_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dlp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL dlp_top_175 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The tops fail on their listed mutant row alone; every recorded figure matched.

5 CI
====

One whole ``.ci/run`` from a clean clone of the release commit 22ff85c with an
empty ``HOME`` passed in 5,755 s (run r77): 39 steps passed, ``check-mutants-seq``
open with its listed result ("mutants: 3 proved (0 21 30), 0 differ, 2
undecided (22 27), 0 not run"), none failed, and both layouts byte-equal to
r75's. It ran beside the four release runs of r76 on the same machine, and the
bench cases, one build and run of the simulator per case at three threads, took
5,752 s of it (1,500 s in run r73), so the run missed its aim of 30 minutes; the
next longest steps were sign-off's early run of the top at 175 MHz (1,907 s) and
the flow (959 s).
