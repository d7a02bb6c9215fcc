====================================
Runs r67 to r69: Release 2.4
====================================

Release 2.4 mends one fault of release 2.3: a started packet still ran dry when it
started on three one-cluster rows while its next row was refused at a loaded port.
The mend changes the lane writer's RTL, so the top was laid out again. Run r67 is
the RTL work in the project's folder: the bench at both periods, runs of many
seeds of the burst test, the ring slot runs, the bench cases, scratch builds of
the writer with its thresholds as parameters, the variant with an urgent class
and the worst-case study of ``checks/dry_bound``. Run r68 is ``make signoff`` from
a clean clone of commit e072fab, with the runs of each configuration with
``--record``, and the runs with ``--release`` in the same folder on the release
commit. Run r69 is a whole CI run from a clean clone.

1 The fault
===========

Release 2.3 published a packet with clusters once three of its cluster words were
in the FIFO, whatever its next rows, and ranked a writer by its published words
and 4 words for every granted row, rows of its later packets included. In the
failing case (quiet crossings, then crossings N to N+8 of (0, 5, 1, 13),
(5, 1, 1, 13), (1, 1, 1, 13), (0, 1, 1, 13), three of (0, 0, 0, 13), (1, 1, 1, 1)
and (1, 0, 1, 5) clusters), the packet of N+7 on lane 7 took its rows of
partitions 0 to 2 at idle ports. Those three one-cluster rows ranked it at 14 to
18 words before its start, behind every writer at partition 3, and after its
start two rows of crossing N+8 put it at 12 against a runway of 4. It started
with five words, and partition 3's row came too late: ``lane_valid[7]`` fell
after word 4.

2 The mend
==========

The writer now starts a packet with clusters once its first three cluster words
are written and either all of its rows are granted or 8 of its words are in hand,
the header, the CRC, the words written and the words of its granted rows. A
granted row counts its own words once staged, and 4, or 1 for a partition's last
row, before that. The rank counts only the started packet's rows up to its first
row not granted. A writer whose packet has not started ranks 10 words later, less
one for each cycle it waits with a read outstanding, down to 6 (Rolleston-DLP
Specification, sections 4.3, 4.5 and 12). The words in hand take two register
stages, which left the synthesized top's worst slack at -0.77 ns at 5.714 ns,
against -0.79 ns for release 2.3, and added 128 flops and 3.7% of standard-cell
area at synthesis.

A bound for every input was sought first. The variant of ``checks/dry_bound``
serves the writers of started packets whose runway is short in turn at each port,
ahead of the releases, which wait by ring slot. Its worst-case study of one lane
found packets that run dry at every start threshold below 24 words, because an
assignment to the lane in every crossing takes half of the writer's FIFO port:

==================  ====================  ================================
Start, urgent       Least slack (cycles)  Worst shape
(words)
==================  ====================  ================================
8, 8                -20                   13 1 1 14
12, 12              -8                    9 1 1 14
16, 16              -6                    14 1 1 14
24, 24              +2                    1 1 1 2
==================  ====================  ================================

In the bench that variant passed every run at 10 words but broke the idle-lane
bound at 12 to 16 (45 to 55 cycles at 16), and it added 8% of standard-cell area
at synthesis, which the top's utilization target does not allow. It was not
built, and its patch stays with the study.

The thresholds of the built rule were set on scratch builds of the bench, from
the spread case and from runs of ``bursts`` at both periods, seeds 1000 to 1259
with the default shape and 1000 to 1099 with shape 4. The rows ran different
seeds of those ranges.

====================================  ============  ==========  =================
Start, offset, fall, floor            Spread case   Ran dry     Above 40 cycles
====================================  ============  ==========  =================
10, 6 fixed                           latency 43    not run     not run
8, 4 fixed                            ran dry       not run     not run
8, 5 fixed                            passes        0 of 200    15 of 200
8, 10, 1 per 2 cycles, 0              passes        0 of 300    6 of 300
8, 8, 1 per cycle, 0                  passes        2 of 60     0 of 60
8, 10, 1 per cycle, 0                 passes        1 of 380    0 of 380
8, 12, 1 per cycle, 7                 passes        0 of 120    4 of 120
8, 14, 1 per cycle, 7                 latency 41    0 of 120    12 of 120
8, 10, 1 per cycle, 4                 passes        0 of 120    1 of 120
8, 10, 1 per cycle, 6 (built)         passes        0 of 120    0 of 120
====================================  ============  ==========  =================

An offset that falls to 0 lets a packet that has waited long enough go ahead of a
started packet whose runway is nearly spent, and seed 1001 ran a packet dry with
it. The floor
of 6 words keeps every writer that has not started behind a started packet whose
runway is 6 words or less.

3 Tests
=======

The spread case is the last part of ``run_dry``, and ``bursts`` runs 200 more
bursts with small crossings after its 300 (Rolleston-DLP Verification Plan,
section 2.6). On release 2.3's RTL, at both periods:

.. code-block:: text

   BENCH FAIL at 314941.746 ns: lane 7: lane_valid dropped after word 5 of a 6-word packet
   run_dry spread case after 56 quiet crossings: crossings 56 to 64 went to lanes 1 2 3 4 0 5 6 7 7

and the same at 60, 64 and 71 quiet crossings. ``bursts`` alone ran a packet dry
at seed 1081 of 100. On release 2.4 all twelve runs pass at 6.667 ns and
5.714 ns. The further seeds of ``bursts``:

==================================================  ======  =======  =========  =======
Shape, period                                       Seeds   Ran dry  Above 40   Worst
==================================================  ======  =======  =========  =======
default, 6.667 ns                                   200     0        1          41
default, 5.714 ns                                   200     0        1          41
``+burst_shape=4``, 6.667 ns                        100     0        0          39
``+burst_shape=4``, 5.714 ns                        100     0        0          39
``+burst_shape=1`` to ``3``, 6.667 ns               150     0        0          39
==================================================  ======  =======  =========  =======

Seed 1104 reached 41 cycles on an idle lane at both periods, a listed miss of the
latency bound. In the twelve bench runs at 6.667 ns, 7,261 packets with clusters
started on an idle lane, 723 at 29 cycles, 3,886 at 31, 2,398 at 33, 229 at 35, 19
at 37 and 6 at 39, where release 2.3 gave 29 to 35. The bench's figures:

============================================  ================  ================
Figure                                        Release 2.3, r65  Release 2.4, r67
============================================  ================  ================
sustained, ``workload`` (clusters/crossing)   14.000            14.000
worst latency, ``workload`` (crossings)       7.75              8.25
seven lanes, sustained and worst latency      12.000, 7.75      12.000, 8.25
``run_dry`` rotated part, worst latency       8.25              8.75
``run_dry`` split part, worst latency         7.75              8.25
``bursts`` clusters per crossing              16.193            15.503
lone lane backlog peak (words)                199               199
============================================  ================  ================

The ring slot runs (``make lost-run``, 20,000 crossings, ten seeds each) lost no
crossing and ran no packet dry:

===================  ==================  ====================
Workload             Worst hold, r65     Worst hold, r67
                     (refusal)           (refusal)
===================  ==================  ====================
``single``           22 (2)              21 (2)
``skew``             30 (8)              34 (10)
``split``            29 (6)              31 (4)
``mixed``            31 (8)              33 (9)
``after_burst``      175 (32)            163 (28)
``port``             63 (28)             62 (18)
``overload``         139 (30)            140 (33)
``random_overload``  123 (27)            119 (24)
``full``             194 (33)            169 (28)
===================  ==================  ====================

The bench cases were made again on the new writer. ``start_on_first_cluster``,
the start on one cluster word whatever the rows, ran a packet dry in ``bursts`` at
seed 1055 of 120 seeds tried, so CI runs it there. ``rank_without_granted_rows``
now fails the idle-lane bound of ``run_dry`` rather than the run-dry check.
``make equiv-release-dlp_top`` proved the synthesized top equal to release 1.3's
RTL with the four patches in 71 s.

The study of ``checks/dry_bound`` also traced the bench at the link side. In
simulation the divided ``clk_link`` rises after the ``clk_core`` registers have
taken their new values, so at a shared edge the link side reads
``publish_pointer`` one edge early: 969 of 3,168 idle-lane starts in its trace.
The bench's latencies and margins are therefore up to 2 cycles better than the
layout's. This holds for every release and is not mended here.

4 Layout and sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit e072fab
rebuilt both levels; the partition came out byte-equal to release 2.3's. Its
top failed the sign-off's electrical check at both modes, slow corner:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 230 s
           fail slew/func/slow_1p08V_125C: 8 pins over; worst g_lane[5].u_writer.g_queue_entry[5].u_gate_queue.u_cell/SCE 2.811 ns (at most 2.507)

The eight pins were seven clock gates' test enables in the writers of lanes 4
and 5 and the repair inverter ``rebuffer2400`` that drove them. ``scan_en`` is
held by case analysis in both modes, so the flow's repair sees no slew on its
nets. The run was stopped, the ECO round was given a pass that reads those nets'
slew with ``scan_en`` free and buffers a net over 2.3 ns (commit 66cea16, one net
buffered), and ``make signoff`` ran again from the same clone. It ended without
error in 6,820 s, with the partition again byte-equal to release 2.3's:

.. code-block:: text

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dlp_part_175: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 167 s
   OPEN  mutants      1 of 2 items passed, 1299 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN dlp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN dlp_top_175 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

=============================  ================  ================
Figure                         Release 2.3, r64  Release 2.4, r68
=============================  ================  ================
top setup, 175 MHz (ns)        +0.101            +0.075
top setup, 150 MHz (ns)        +0.672            +0.706
top hold (ns)                  +0.040            +0.021
power, 175 / 150 MHz (mW)      128.11 / 110.06   130.07 / 111.74
top cells at synthesis         34,048            36,454
top cells placed               53,313            55,987
top utilization over the band  60.3%             61.6%
flat top setup, hold (ns)      +0.100, +0.040    +0.074, +0.021
=============================  ================  ================

The project's checks passed: floorplan, utilization, channels, hold and
TopMetal2 at both levels, the view check, flat timing (skew across the block
0.51 ns, insertion from the block pin 4.13 ns), the scan and reset simulations,
equivalence and the hand-off. The runs with ``--release`` were started on commit
53fa455 in the same folder and had not ended when the work landed.

5 CI
====

Run r69, a whole ``.ci/run`` from a clean clone of commit 153ee5b, passed in
2,088 s while r68 shared the machine: 39 steps passed, ``check-mutants-seq`` open
with its listed result (22 and 27 stopped at 279 s and 293 s), 0 failed. Its
front run of ``dlp_top_175`` drew the new mutants, 24 of 30 caught. It ran
before the ECO round's change, which no CI run has covered.

6 Not done
==========

- No bound is derived on how long other started packets' reads can refuse a
  started packet's read at one port, so that a started packet never runs dry is
  measured, not proven, for a packet whose rows are not all granted at its start.
- The latency bound was exceeded by 1 cycle at one seed of ``bursts`` beyond the
  bench's seeds, and the bench's latencies are up to 2 cycles shorter than the
  layout's.
- No model run has the start on words in hand or the offset that falls with
  waiting.
- Mutant 29 of the new draw has no reliable test.
- The runs with ``--release`` did not end within the session.
- The comment on ``RETURN_STAGES`` in the read arbiter says that the five stages
  count from the partition's pins, where they count from the arbiter's choice.
