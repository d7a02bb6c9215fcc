=================================
Rolleston-DLP Verification Plan
=================================

1 Approach
==========

The design is verified against Rolleston-DLP Specification and Rolleston-DLP
Interface. A SystemVerilog reference model predicts the clusters, packets and
counters of every crossing. The self-checking testbench is written from the
documents by an engineer other than the RTL's author. It drives the hits, the APB
port and the resets at the pins, samples every lane on the rising edge of its
``lane_clk``, and compares each packet with the model. It reaches inside the
design only for the checks of the clock edges shared by ``clk_core`` and the
divided clocks, which its own builds add and sign-off's leaves out (section 3). The partition is handed over as a hard macro, so it also has a
testbench of its own, which drives its ports directly against a model of the
partition written from the same documents (section 2.3). That testbench serves the
partition's sign-off.

Each run, model and script below is given with its result where it has been run,
and is otherwise planned. A miss stays listed until it is fixed.

2 Bench Runs
============

2.1 Top Level
-------------

The top-level testbench has twelve runs, selected by ``+test=NAME`` with the seed in
``+seed=N``, which together took 61 s at 6.667 ns and 64 s at 5.714 ns in ``make
tb-run`` on the RTL of commit 0cb6e8a, about half of it in ``idle_steal`` (section
2.8). Several cases therefore share a run. Sign-off allows twelve runs, so a run
may also join tests with ``+``, each test with its own seed (``+test=registers+test_mode_reset +seed=11+13``).
The tests run in that order in one simulation. ``test_mode_reset`` comes last,
because it leaves the block in test mode, and ``shift_mode`` comes first, because
it powers the block up in test mode. The runs and what they cover are listed
below.

================  ================================================================  ==========
Run               Covers                                                            Finding
================  ================================================================  ==========
``random``        random hits at several densities with random masks, mask changes
                  in mid-traffic and dense bursts, every packet against the model
``boundary``      clusters at strips 0 and 1023 and across every partition
                  boundary, runs longer than four strips, the neighbour exchange
``overflow``      crossings with the most starts, the rank limit, ``OVERFLOW[p]``   R2
                  and its saturation. Then ``idle_steal``: a packet on an idle
                  lane beside seven loaded lanes, with the next crossings given
                  to the same lane (section 2.8)
``masks``         mask register access, masked strips, mask rewrites in
                  mid-traffic, and 96 mask words each flipped at a random
                  ``pclk`` phase while hits fill its strips
``truncation``    a burst to truncation followed by light load, with no truncation  R1
                  once the backlog has drained, full load of 56 to 64 clusters a
                  crossing until allocations meet sampled backlogs of 127, 128
                  and 129 words, ``TRUNCATED`` saturation. Then
                  ``backlog_bound``: the backlog of lane 4 alone under three
                  full packets, with ``BACKLOG[4]`` read throughout
``latency``       idle-lane latency at 0, 14, 20 and 64 clusters, at most 40        R2, S1
                  cycles. Then ``bursts``: 300 random bursts above the sustained
                  rate after quiet stretches, with ``lane_valid`` held high
                  inside every packet
``skew``          skewed partition splits at full load, the second review's case    R3, S1
                  twice, and one lane given packets of 15 and 16 rows in
                  consecutive crossings while the seven others are loaded. Then
                  ``run_dry``: eight lane writers on one read port, a packet
                  started on single clusters beside a loaded port, two
                  sustained stretches and bursts after quiet stretches, with
                  ``lane_valid`` held high inside every packet
``resets``        each reset alone in mid-traffic at its minimum length, both       R4
                  together, and an access in the first cycle after each reset
``apb_resets``    each reset, and both, asserted in every ``pclk`` cycle of a read  R4
                  and a write, to a top register and to a partition register
``first_packet``  ``rst_n`` at random phases, the first packet after each reset is  R5
                  crossing 0 with the first hits. Before it ``shift_mode``: scan
                  shift from power-up and the return to the functional mode
``registers``     register map, reset values, ``pslverr`` cases, writes against
                  increments on ``PACKETS``, ``TRUNCATED`` and every
                  ``OVERFLOW[p]``, saturation, ``BACKLOG[k]``. Then
                  ``test_mode_reset``: ``test_mode`` high and ``scan_en`` low
                  around ``rst_n`` and ``presetn`` (section 4)
``workload``      14 clusters in every crossing for 2,000 crossings with random     R1, R3
                  splits, prints the sustained rate and the worst latency, gives
                  the activity for power
================  ================================================================  ==========

The workload run prints ``FIGURE sustained_clusters_per_crossing`` and
``FIGURE worst_latency_crossings``. The specification's limits require at least 14
for the first and at most 10 for the second.

The results of the RTL of release 2.3 in Verilator at 6.667 ns, with the seeds of
the bench's make include, are listed below (run r65). The idle-lane latency is the
worst latency of a packet on a lane without backlog.

=============================  =====  ==========  ===================  ===================  ==========
Run                            Seed   Crossings   Idle-lane latency    Worst latency        Result
                                                  (cycles)             (cycles)
=============================  =====  ==========  ===================  ===================  ==========
``random``                     1      1,299       35                   271                  pass
``boundary``                   2      685         31                   31                   pass
``overflow``                   3      378         31                   131                  pass
``masks``                      4      2,088       31                   147                  pass
``truncation+backlog_bound``   5+16   3,910       35                   403                  pass
``latency+bursts``             6+35   11,243      31                   61                   pass
``skew+run_dry``               7+14   11,816      35                   127                  pass
``resets``                     8      1,979       31                   297                  pass
``apb_resets``                 9      3,355       31                   31                   pass
``shift_mode+first_packet``    15+10  615         31                   47                   pass
``registers+test_mode_reset``  11+13  4,619       31                   359                  pass
``workload``                   12     2,133       31                   31                   pass
=============================  =====  ==========  ===================  ===================  ==========

The ``latency`` run measures 21 cycles for a two-word packet and 31 cycles for
packets of 14, 20 and 64 clusters. The ``workload`` run
sustains 14.000 clusters per crossing with a worst latency of 7.75 crossings (31
cycles). The latencies above 40 cycles in the other runs are on lanes with a
backlog, where the bound does not apply. On the RTL of release 2.1, three runs
fail on the tests of section 2.4, and the RTL's assertions stop two of them before
they print a summary; on that of release 2.2, two fail on the tests of section
2.5. On release 2.2 the twelve runs took 15.4 s together in ``make tb-run`` at
6.667 ns and 17.5 s at 5.714 ns, of which ``skew+run_dry`` takes 5.1 s and 5.9 s,
and the sign-off's bench check took 25 s with its build. Before these tests were
added the twelve runs passed in 7.6 s at 6.667 ns and 7.3 s at 5.714 ns, and in
25 s and 31 s in the simulator (``make sim-bench``).

In ``masks`` the old and the new word of a mask write give different packets for
723 crossings, of which 349 used the old word and 374 the new. The run fails when
either count is 0, so that the flipped words are seen to meet the crossings that
they change. The writes are not aimed at a cycle. Because ``pclk`` is
asynchronous, about one in four should reach the mask in the cycle of a masking
stage, where a crossing that took the counts from one word and the clusters from
the other fails the packet check. With mutant 19, which holds partition 2's
masking gate open, 6 of the 24 writes to that partition did so (section 7.2).

The ``truncation`` run judges 2, 4 and 3 allocations at a sampled backlog of 127,
128 and 129 words, and the ``registers`` run 14, 0 and 15 more. Each run prints
these counts in its summary line, and ``truncation`` fails when one of them is 0.

2.2 Top Level with the Lane Enables
-----------------------------------

Release 1.3 adds ``LANE_ENABLE`` and the lane choice of the specification, section
4.1, as a change on a copy of the sources (``make lanes-src``). The bench and the
model change with it, by ``eco/lane_enable/bench.patch``, and the additions go
into existing runs, since sign-off allows twelve. ``workload`` stays on eight
lanes. The model holds the register and judges every allocation of every run
against the effective values: a disabled lane is never chosen, a nearly full lane
is passed over or truncated when it is the least, and release 1.2's rule holds
otherwise. During a ``LANE_ENABLE`` access either value is accepted, after
``pready`` only the new one, and once a crossing has used the new value no later
one may use the old. The model bounds the entries in use in each writer's queue,
from the writer's port, staging and priority rules below and from word 0 of each
packet at the lane pins above. The flag counts as surely set when the lower bound
reaches 7 and surely clear when the upper bound is below 7, and a run fails if the
lower bound ever exceeds 8. The additions are listed below.

================  ================================================================  ==========
Run               Adds                                                              Finding
================  ================================================================  ==========
``random``        48 enable writes at random ``pclk`` phases in mid-traffic, and a  E1
                  refused all-zero write. It fails unless some crossings fit only
                  the old value and some only the new one, and packets left lanes
                  after they were disabled
``skew``          each lane disabled in turn for 30 crossings, with seven lanes
                  fully loaded; no crossing captured after ``pready`` goes to the
                  disabled lane
``truncation``    one lane alone at 3 to 12 clusters a crossing, which fails        E1
                  unless the near-full flag truncates packets below 128 words,
                  and a lane enabled again after a burst, which takes the next
                  crossings and must be passed over as nearly full
``latency``       seven lanes at 12 clusters a crossing for 1,000 crossings,        E2
                  printing ``FIGURE seven_lane_clusters_per_crossing`` and
                  ``FIGURE seven_lane_worst_latency_crossings``
``registers``     reset value 0xFF, read-back of each single lane and of random
                  values, bits 31:8 read 0, an all-zero write ends with
                  ``pslverr``, ``prdata`` 0 and no effect, and 0x01D, 0x01E and
                  0x11C give errors
``resets``        ``LANE_ENABLE`` written before each reset: 0xFF after ``rst_n``,
                  the written value kept through ``presetn``
================  ================================================================  ==========

With the change the twelve runs pass in Verilator and in the simulator, the
writer's queue overflow assertion never fires, and sign-off's bench check takes
4.0 s for them. The ``latency`` run sustains 12.000 clusters a crossing on seven
lanes with a worst latency of 7.25 crossings (29 cycles), and ``workload`` still
gives 14.000 and 7.75. Line coverage is 99.47% and branch coverage 97.34%, and the
uncovered branches are those of release 1.2. From release 2.0 the change is part
of the RTL, the bench and the model, and ``make ci-tb-cases`` builds the bench on
six wrong versions of it, each a patch on ``rtl/``, and each fails the run named:
the flag ignored (``truncation``), the flag at eight entries (``truncation``), a
disabled lane still chosen (``skew``), a nearly full lane treated as disabled
(``random``), an all-zero write accepted (``registers``) and enables that act 24
cycles late (``random``).

With eight lanes in service the lane choice can differ from release 1.2's only in
a crossing whose allocation finds a writer's queue nearly full (Rolleston-DLP
Specification, section 4.3). The counter ``checks/bench/lane_choice_count.sv`` is
bound into ``dlp_alloc`` and counts those crossings. In step 2 of each crossing it
takes the enables, the writers' flags and the backlogs, forms release 1.2's lane
and truncation from the backlogs alone, and compares them with the assignment
three cycles later. It keeps apart the crossings with eight lanes in service since
reset, which is release 1.2's case, and those after a lane was out of service. It
prints both counts after the verdict, on lines that start with ``-`` so that the
verdict stays the last line that the run scripts read. The sign-off's design check
refuses a bench that reaches inside the design, and fails on the bind, so the
counter is not among the bench files of ``designs/dlp_top.json``. ``make
lane-choice`` builds the bench with it and runs the twelve runs of that file, and
``make lost-run`` binds it into the ring slot runs, where every lane stays in
service.

The counts of the twelve runs are listed below, from ``make lane-choice`` at a
``clk_core`` period of 6.667 ns on the RTL and bench of commit 6fa985d. Each entry
gives the crossings that found a nearly full queue, of the crossings allocated
with eight lanes, and the crossings sent to another lane or truncated otherwise
than in release 1.2.

================  =====================  ================================  ===========
Run               From reset             After a lane was out of service   Fewer lanes
================  =====================  ================================  ===========
``random``        0 of 631, 0 changed    0 of 182, 0 changed               482
``boundary``      0 of 684, 0 changed    none                              0
``overflow``      0 of 377, 0 changed    none                              0
``masks``         0 of 2,086, 0 changed  none                              0
``truncation``    0 of 896, 0 changed    12 of 277, 9 changed              1,388
``latency``       0 of 158, 0 changed    0 of 118, 0 changed               1,021
``skew``          0 of 976, 0 changed    0 of 132, 0 changed               290
``resets``        0 of 1,584, 0 changed  none                              370
``apb_resets``    0 of 3,289, 0 changed  none                              0
``first_packet``  0 of 201, 0 changed    none                              0
``registers``     0 of 944, 0 changed    0 of 3,384, 0 changed             289
``workload``      0 of 2,132, 0 changed  none                              0
================  =====================  ================================  ===========

Only ``truncation`` finds a nearly full queue with eight lanes, in the crossings
after a lane is enabled again beside lanes near 128 words. No run reaches it from
reset, and none of the 90 ring slot runs of 20,000 crossings does (section 10). At
5.714 ns, the period of ``designs/dlp_top_175.json``, the counts are alike, with
13 of 295 crossings in ``truncation`` after a lane was out of service (11
changed) and none from reset. At that period ``apb_resets`` failed with 3 errors,
with or without the counter, where a read of address 0x000 after an access cut by
``rst_n`` returned 0x444C5001 and the bench expected 0. The bench now expects each
register's reset value there (section 4).

The trace of the specification, section 4.3, has a testbench of its own
(``checks/bench/lane_trace_tb.sv``, ``make lane-trace``). From reset, with
``LANE_ENABLE`` left at its reset value, it drives 15 crossings of 64 clusters and
then one cluster in each partition for 60 crossings. Apart from the counter, it
counts the crossings whose count strobe finds 7 or more entries in some writer's
queue by the queue pointers. It fails unless that count is above zero and equal to
the counter's, some crossing went otherwise than in release 1.2, and no queue ever
held more than 8 entries. It passes with 14 crossings on both counts, 10 changed
choices and at most 8 entries. ``make lane-trace-case`` builds it on the RTL with
the flag ignored (``tests/cases/lanes/lanes_near_full_ignored.patch``), which is
release 1.2's choice with eight lanes, and without the RTL's assertions. The run
then fails with 47 errors, as lane 7's queue reaches 10 entries and no choice
differs, and the counter again agrees with the pointers, at 17 crossings. The
RTL of release 1.2 itself fails its queue overflow assertion on lane 7 with the
same input. The counter and the trace testbench run in the simulator as well,
with the same counts for the trace.

2.3 Partition
-------------

The partition testbench (``tb/part/``, ``make tb-part-run``) instantiates
``dlp_part`` alone. It drives ``clk_core`` and ``clk_fe`` as the top's divider
does, the crossing strobe in cycle -1, the hits, the neighbours' edge strips in
cycles 1 to 4, read and release requests, configuration accesses and the two
domain resets. Its model finds the clusters of the masked strips and the
neighbours' strips, forms the CRC contribution with the CRC function of the
reference model, and keeps the count table and ring as Rolleston-DLP
Specification, section 3.3 gives them, cycle by cycle. The run's seed also sets
``part_id``, so the eight runs cover all four values. The runs are listed below.

============  ===================================================================
Run           Covers
============  ===================================================================
``random``    random hits and neighbour strips at several densities, random masks
              and mask changes, reads in random order up to 75 crossings late, so
              that the ring fills and crossings are lost
``boundary``  strip 0 against both values of ``nbr_lo_in``, strips 252 to 255
              against every pattern of ``nbr_hi_in``, runs longer than four
              strips, the rank limit before an edge cluster, masked edge strips
``lost``      releases withheld for 64 crossings. The owner of each ring slot is
              released in cycle -3 to 6 of the crossing that comes round, or read
              back after that crossing's write window. The release in cycle 2
              meets the busy check in cycle 3. A lost crossing's own release
              comes at once or after the next owner has claimed the slot
``masks``     mask writes sent in cycles -5 to 2 of a crossing, against the
              masking stage, mask access and rewrites in mid-traffic
``counters``  overflow counter writes sent in cycles -2 to 12 of a crossing with
              every other strip hit, which adds 128 less ``4 x FINDER_SLOTS``
              (112 at four slots), saturation, addresses 9 to 15, ``cfg_rdata``
              of writes
``reads``     every count from 0 to 18 read at cycle 8, interleaved reads, sixty
              crossings held and released together, releases without data for
              crossings with clusters
``resets``    both domain resets in mid-traffic at 16 cycles and longer, random
              requests during reset, accesses in the first cycles after it
``workload``  the partition's share of 14 clusters a crossing for 2,000
              crossings, every row read, gives the activity for power
============  ===================================================================

Every run checks, in every cycle, that ``cnt_valid`` is high exactly in cycle 4
of each crossing with its number, count and lost flag, ``cnt_crc_valid`` exactly
in cycle 9 with the contribution, ``rd_rvalid`` exactly three cycles after each
read with the row's kept fields and the slot's count, and ``cfg_rvalid`` exactly
two cycles after each access with its data. ``nbr_lo_out`` and ``nbr_hi_out`` must
show the masking register from cycle 1 of each crossing, ``fe_clk`` must follow
``clk_fe``, and every output must be 0 while ``rst_core_n`` is low. The overflow
counter is judged within bounds, because the specification does not give the
cycle of its increment at the pins. The testbench takes it anywhere from the edge
that ends cycle 3 to the edge that ends cycle 8.

The directed cases also check their outcome as a whole. In ``lost`` a crossing is
lost exactly when the previous owner's release is sent in cycle 2 or later, and
the run fails unless both cycle 1 and cycle 2 were reached. In ``masks`` a write
sent in cycle -2 or earlier reaches the crossing and one sent in cycle -1 or later
reaches only the next one, as Rolleston-DLP Interface, section 8 gives for a
write in the cycle of the masking stage. In ``counters`` the results must switch
exactly once from the written value plus the increment to the written value
alone, which is the write winning in the cycle of the increment. The testbench
takes the number of clusters kept as ``4 x FINDER_SLOTS`` from the parameter
itself, not from the package's ``MAX_CLUSTERS``. The results of the RTL in
Verilator are listed below.

============  ====  =======  =========  =====  ========  ==========  ======
Run           Seed  part_id  Crossings  Lost   Reads     Config      Result
                                                         accesses
============  ====  =======  =========  =====  ========  ==========  ======
``random``    1     1        1,218      20     2,340     100         pass
``boundary``  2     2        302        0      386       28          pass
``lost``      3     3        550        127    619       16          pass
``masks``     4     0        451        0      279       158         pass
``counters``  5     1        852        0      665       276         pass
``reads``     6     2        379        11     774       16          pass
``resets``    7     3        468        0      717       220         pass
``workload``  8     0        2,019      0      2,639     56          pass
============  ====  =======  =========  =====  ========  ==========  ======

The eight runs take 0.3 s together. In ``lost`` the release and the busy check
met in one cycle 29 times, and every crossing whose previous owner was released in
cycle 1 or earlier was kept. In ``masks`` each of the eight write cycles was
reached four times. In ``counters`` the results switched from the counted to the
lost increment at a write sent in cycle 3 of the crossing, in all three rounds.
All eight runs also pass from random two-state starts 1 and 2 and from all ones.

2.4 Tests of the Faults of Release 2.1
--------------------------------------

Three tests hold the top to rules that the RTL of release 2.1 breaks. Each joins
an existing run with a seed of its own, fails on release 2.1 and stays in the
bench for the mended RTL. ``make tb-select`` runs the three alone with their own
seeds in about 5 s after the build, and ``TB_SELECT`` can name other tests. The
tests and their first failures on release 2.1, alike at 6.667 ns and 5.714 ns, are
listed below.

=================  ============================  ====================================  ======================================
Test               Run                           Rule                                  First failure on release 2.1
=================  ============================  ====================================  ======================================
``run_dry``        ``skew+run_dry``              ``lane_valid`` never falls inside a   ``lane 1: lane_valid dropped after
                                                 packet (Rolleston-DLP Interface,      word 14 of a 16-word packet``
                                                 section 4)
``shift_mode``     ``shift_mode+first_packet``   no check of the design fails in a     ``dlp_alloc: lane 0 sent a word it
                                                 mode that Rolleston-DLP               was never given``, eight cycles into
                                                 Specification, section 5, gives       the shift
``backlog_bound``  ``truncation+backlog_bound``  every ``BACKLOG[k]`` read and the     ``dlp_alloc: lane 4 backlog 195``, in
                                                 backlog counted at the lane pins      the first round
                                                 stay within the bound of
                                                 Rolleston-DLP Specification,
                                                 section 4.1
=================  ============================  ====================================  ======================================

``run_dry`` starts from ``rst_n``. After 60 crossings without hits, crossing N-1
carries 1, 1, 1 and 5 clusters in partitions 0 to 3 and goes to lane 0, and
crossings N to N+9 carry 14 clusters each in partition 3, four rows of one read
port, and go to lanes 1 to 7 and then 0 to 2. On release 2.1 lane 1 sends no word
at the ``lane_clk`` edge 57 cycles after the capture of N, when 14 of the packet's
16 words have left, and words 14 and 15 follow two words late. The start case of
section 2.5 comes next, from ``rst_n`` as well. Three parts follow,
each from idle lanes: ``rotated``, 2,000 crossings of 14 clusters with 12 to 14 of
them in one partition, which changes every 16 crossings, ``split``, 2,000 crossings
of 14 clusters split at random, and ``bursts``, 250 bursts of 4 to 19 crossings
after 6 to 20 quiet ones, four crossings of five with 13 to 16 clusters in the
burst's partition and at most one in each other. A packet that runs dry fails once
and takes its remaining words when ``lane_valid`` returns, and the test notes the
first crossing of each part that ran dry. It prints
``FIGURE run_dry_rotated_clusters_per_crossing``,
``FIGURE run_dry_rotated_worst_latency_crossings`` and the same two for ``split``,
and fails below 14 clusters a crossing or above 10 crossings. The parts gave the
results below on release 2.1, alike at both periods.

===================  =========  ======================================================
Part                 Crossings  Result on release 2.1
===================  =========  ======================================================
contention case      11         crossing N runs dry on lane 1, first
``rotated``          2,000      none runs dry, 14.000 clusters a crossing, worst
                                latency 8.75 crossings
``split``            2,000      none runs dry, 14.000 clusters a crossing, worst
                                latency 7.25 crossings
``bursts``           6,166      3 run dry, the first at crossing 1,292 of the part
===================  =========  ======================================================

The sustained parts run dry far less often on release 2.1. With the parts
lengthened, ``rotated`` ran dry at its 238th crossing and twice more in 200,000
crossings from seed 2, and not at all in 200,000 from seed 14. ``split`` did not
run dry in 200,000 crossings from each of seeds 2 and 14, nor in 100,000 from each
of seeds 3 to 6. ``bursts`` runs dry in about one burst of 75. In the simulator,
whose random numbers differ, ``rotated`` ran dry at its 270th crossing. The two
sustained parts stay at 2,000 crossings to keep the run within the bench's time,
so on release 2.1 the contention case and ``bursts`` carry the failure, and the
sustained parts give the figures that the mended arbitration must keep.

``shift_mode`` powers up with ``test_mode`` high and ``clk_core`` at 40 ns, and
holds both resets for 20 cycles. ``scan_en`` is then high for 300 cycles while
``scan_in`` and the hits change at random between edges. Both resets are then
asserted before ``scan_en`` falls, since the shifted state is arbitrary, and
``test_mode`` falls and ``clk_core`` returns to the run's period while they are
low. After their release the block must carry crossings and answer
reads of every register as after power-up. The bench judges no packet while
``test_mode`` is high, and no output while ``scan_en`` is high, because the outputs
then carry the chains. The test passes when its run ends with ``BENCH PASS``, which
needs that no assertion of the design fired. The simulator, which does not stop at
an assertion, reports 1,172 failed assertions of the allocator, the lane writers
and the CRC combination in this run on release 2.1, all before the resets that end
test mode. With the RTL's assertions left out the run passes at both periods, so
the return to the functional mode works.

``backlog_bound`` writes 0x10 to ``LANE_ENABLE`` and lets 100 crossings without
hits pass, so lane 4 is idle. In each of seven rounds crossing N then has 64
clusters, N+1 has 55 to 61, N+2 has 64 and the crossings after them have none.
``BACKLOG[4]`` is read without a break for 40 crossings, and every lane is then put
back in service until lane 4 has drained. The test also counts lane 4's backlog
after each assignment from the words sent at the pins, at most one word high, and
holds both figures to the bound. It fails unless one round sends N+2 in full at a
sampled backlog of 127 words, the worst case, and prints
``FIGURE lone_lane_backlog_peak_words`` and
``FIGURE lone_lane_largest_backlog_read_words``. The rounds on release 2.1 with the
RTL's assertions left out are listed below.

=========  ==============  =========  ============  ===================  ==========
N+1        N+2 sampled     N+2        Peak at the   Largest read,        Crossings
clusters   backlog                    pins          6.667 / 5.714 ns     lost
=========  ==============  =========  ============  ===================  ==========
55         126             full       196           195 / 195            1
56         127             full       197           197 / 195            1
57         128             truncated  134           134 / 133            0
58         129             truncated  135           134 / 135            0
59         130             truncated  136           134 / 136            0
60         131             truncated  137           137 / 136            0
61         132             truncated  138           137 / 137            0
=========  ==============  =========  ============  ===================  ==========

The backlog that N+2 meets holds N's 66 words, N+1's words and about 3 words of
packets without clusters still in flight, so 56 clusters in N+1 give the worst
case. A read of 197 words passes the 193 words that release 2.1 gave as the bound,
and stays within the 205 words that Rolleston-DLP Specification, section 4.1, now
derives. With lane 4 alone the release of N+2 comes more than 256 cycles after its
claim, which section 4.9 of the specification allows with lanes out of service,
so crossing N+66 is lost in the two rounds that send N+2 in full. The bench
accepts a lost crossing only 64 crossings after one that this test captured with
a lane alone, and there lets ``LOST`` count it.

On the RTL of release 2.2 the three tests pass at both periods, with every other
run of the bench (run r58, ``make tb-run`` at 6.667 ns and 5.714 ns on commit
867055b). Their figures are listed below.

============================================  ==========  ==========
Figure                                        6.667 ns    5.714 ns
============================================  ==========  ==========
``run_dry_rotated_clusters_per_crossing``     14.000      14.000
``run_dry_rotated_worst_latency_crossings``   7.750       7.750
``run_dry_split_clusters_per_crossing``       14.000      14.000
``run_dry_split_worst_latency_crossings``     7.250       7.250
``lone_lane_backlog_peak_words``              197         197
``lone_lane_largest_backlog_read_words``      197         195
============================================  ==========  ==========

No packet runs dry in any part of ``run_dry``, and every round of
``backlog_bound`` gives the same peak and reads as on release 2.1.

2.5 Tests of the Fault of Release 2.2
-------------------------------------

Release 2.2 started a packet with clusters on its first cluster word, and a
packet whose next row was refused at a read port loaded by started packets ran
dry just after its first words. Two tests hold the top to the rule that
``lane_valid`` never falls inside a packet (Rolleston-DLP Interface, section 4)
on such input. Both fail on the RTL of release 2.2 and stay in the bench.

- The start case, a part of ``run_dry``. After 60 crossings without hits,
  crossings N to N+7 carry (2, 1, 11, 15), (1, 1, 5, 16), (0, 1, 2, 16),
  (1, 1, 8, 16), (0, 2, 2, 14), (0, 0, 2, 15), (2, 0, 1, 15) and (1, 0, 1, 14)
  clusters in partitions 0 to 3 and go to lanes 0 to 7. The test fails if they go
  to other lanes.
- ``bursts``, a test of its own that joins ``latency`` as ``latency+bursts``
  with seed 35. It sends 300 bursts of 4 to 19 crossings after 6 to 40 quiet
  ones. Four crossings of five put 13 to 16 clusters into the burst's partition
  and up to one or two, drawn for each burst, into each other. The fifth splits
  14 at random. It prints ``FIGURE bursts_clusters_per_crossing`` and
  ``FIGURE bursts_packets_run_dry``, and the plusarg ``+burst_others=N`` fixes
  the limit of the other partitions for runs of many seeds.

Their first failures on release 2.2, alike at 6.667 ns and 5.714 ns in Verilator
(run r65), are listed below.

==================  ===================  ===============================================
Test                Run                  First failure on release 2.2
==================  ===================  ===============================================
start case          ``skew+run_dry``     ``lane 7: lane_valid dropped after word 4 of a
                                         18-word packet``, crossing N+7
``bursts``          ``latency+bursts``   ``lane 4: lane_valid dropped after word 4 of a
                                         17-word packet``, and one more packet ran dry
==================  ===================  ===============================================

The seed of ``bursts`` was chosen among seeds 17 to 46 as one that fails both on
release 2.2 and on the RTL of release 2.3 with its start hold undone
(``tests/cases/start_on_first_cluster.patch``), which fails 1 of those 30 seeds
and release 2.2 fails 6. The RTL of release 2.3 passes all 30. With its start
hold undone the rank offset of 6 words alone passes the start case, so only
``bursts`` shows that hold.

On the RTL of release 2.3 every run of the bench passes at both periods (run
r65). The figures of the tests of sections 2.4 and 2.5 are listed below.

============================================  ==========  ==========
Figure                                        6.667 ns    5.714 ns
============================================  ==========  ==========
``run_dry_rotated_clusters_per_crossing``     14.000      14.000
``run_dry_rotated_worst_latency_crossings``   8.250       8.250
``run_dry_split_clusters_per_crossing``       14.000      14.000
``run_dry_split_worst_latency_crossings``     7.750       7.750
``bursts_clusters_per_crossing``              16.193      16.193
``bursts_packets_run_dry``                    0           0
``lone_lane_backlog_peak_words``              199         199
``lone_lane_largest_backlog_read_words``      199         198
============================================  ==========  ==========

Beyond the bench, ``bursts`` ran from further seeds in Verilator at 6.667 ns
(run r65), each seed 300 bursts, with the results below. The limit is that of
each partition beside the burst's.

====================================  ======  ==========  =====================
RTL, limit beside the burst           Seeds   Ran dry     Worst idle-lane
                                                          latency (cycles)
====================================  ======  ==========  =====================
release 2.3, 1 or 2 a burst           200     0           33
release 2.3, up to 1                  150     0           37
release 2.3, up to 2                  140     0           33
release 2.3, up to 3                  150     0           35
release 2.2, up to 2                  140     11          31
release 2.3 with the start on the     150     4           31
first cluster word, up to 1
====================================  ======  ==========  =====================

Seeds 1000 to 1199 gave the first row, 5000 to 5149 the rows with up to 1,
1000 to 1139 those with up to 2 and 2000 to 2149 that with up to 3. The hold
costs idle-lane latency, up to 37 cycles of the bound of 40, and removes every
run-dry packet that these seeds found. With the offset of 10 words of release
2.2, a hold of two cluster words ran packets dry in 3 of 140 seeds with up to 2,
and holds of three and four words ran none dry and reached 39 cycles in 400 seeds (scratch builds of r65 with
the hold and offset as parameters, not kept).

2.6 Tests of the Fault of Release 2.3
-------------------------------------

Release 2.3 started a packet with clusters once three of its cluster words were
written, whatever its next rows, and ranked every granted row as 4 words,
including rows of the lane's later packets. Three one-cluster rows from idle
ports started a 6-word packet whose next row waited at a loaded port, and it ran
dry. Two additions hold the top to ``lane_valid`` never falling inside a packet
on such input, and both stay in the bench.

- The spread case, the last part of ``run_dry``. After 56, 60, 64 and 71
  crossings without hits, each from ``rst_n``, crossings N to N+8 carry
  (0, 5, 1, 13), (5, 1, 1, 13), (1, 1, 1, 13), (0, 1, 1, 13), (0, 0, 0, 13),
  (0, 0, 0, 13), (0, 0, 0, 13), (1, 1, 1, 1) and (1, 0, 1, 5) clusters in
  partitions 0 to 3. The lanes are noted, not judged, since another rank can
  choose otherwise and still load the port.
- ``bursts`` runs 200 more bursts after its 300, in which one crossing of five
  is small, with 1 to 3 clusters in every partition. ``+burst_shape=4`` makes two
  crossings in five small in all 300 bursts, for runs of many seeds.

On the RTL of release 2.3 the spread case fails at every quiet count and at both
periods with ``lane 7: lane_valid dropped after word 5 of a 6-word packet``, the
packet of crossing N+7 (run r67). The default ``latency+bursts`` run passes there.
``bursts`` alone ran a packet dry in 1 of 100 seeds (1081, ``lane 7:
lane_valid dropped after word 7 of a 16-word packet``, after a small crossing on
the same lane), and ``+burst_shape=4`` in none of 200.

The mended RTL starts a packet once its three cluster words are written and its
rows are granted or 8 of its words are in hand, and ranks by the true runway
(Rolleston-DLP Specification, sections 4.3 and 4.5). Every run of the bench
passes on it at both periods (run r67), with the figures below.

============================================  ==========  ==========
Figure                                        6.667 ns    5.714 ns
============================================  ==========  ==========
``run_dry_rotated_clusters_per_crossing``     14.000      14.000
``run_dry_rotated_worst_latency_crossings``   8.750       8.750
``run_dry_split_clusters_per_crossing``       14.000      14.000
``run_dry_split_worst_latency_crossings``     8.250       8.250
``bursts_clusters_per_crossing``              15.503      15.503
``bursts_packets_run_dry``                    0           0
``lone_lane_backlog_peak_words``              199         199
``lone_lane_largest_backlog_read_words``      199         199
============================================  ==========  ==========

Beyond the bench, ``bursts`` ran from further seeds in Verilator (run r67), each
seed 500 bursts with the default shape or 300 with the others.

==================================================  ======  =======  =========  =============
Shape, period                                       Seeds   Ran dry  Above 40   Worst idle
                                                                                latency
                                                                                (cycles)
==================================================  ======  =======  =========  =============
default (one crossing in five small), 6.667 ns      200     0        1          41
default, 5.714 ns                                   200     0        1          41
``+burst_shape=4`` (two in five small), 6.667 ns    100     0        0          39
``+burst_shape=4``, 5.714 ns                        100     0        0          39
``+burst_shape=1`` (burst partition at 16)          50      0        0          39
``+burst_shape=2`` (two partitions at 13 to 16)     50      0        0          37
``+burst_shape=3`` (0 to 3 quiet crossings)         50      0        0          37
==================================================  ======  =======  =========  =============

Seeds 1000 to 1199 gave the default rows and 1000 to 1099 or 1049 the others. The
runs above 40 are seed 1104 at both periods, 41 cycles on an idle lane, which the
default bench run (seed 35) does not reach. These are listed misses of the
latency bound in Rolleston-DLP Specification, section 10.1.

The start threshold of 8 words was chosen in scratch builds of run r67 from these
runs and the bench. A threshold of 10 words or more broke the idle-lane bound in
the spread case. The rank offset chosen then was changed in release 2.5 (section
2.7).

2.7 Tests of the Faults of Release 2.4
--------------------------------------

Release 2.4 ran a started packet dry on legal bursts, because a started packet's
read could be refused by writers whose packets had not started, at their floor of
6 words, while its runway was 7 to 12 words, and by every release. Its start on 8
words in hand also held a packet on an idle lane past the latency bound. In
simulation its divider flops took nonblocking assignments, so a divided clock rose
after the ``clk_core`` registers had taken their new values and the link side read
``publish_pointer`` one edge earlier than the layout does. Three additions hold the
top to these rules, and all stay in the bench.

- The sweep cases, the last parts of ``run_dry``. Each case starts from ``rst_n``
  with 56 to 80 crossings without hits (25 start points) and then sends a burst of
  eleven crossings. Case 1 carries (1, 0, 0, 15), (1, 0, 2, 4), (1, 1, 0, 15),
  (0, 1, 3, 16), (1, 0, 1, 1), (11, 1, 1, 4), (1, 2, 1, 15), (1, 1, 3, 10),
  (2, 1, 1, 15), (2, 0, 0, 13) and (1, 0, 2, 16) clusters in partitions 0 to 3, and
  case 2 (1, 1, 0, 15), (1, 0, 2, 4), (1, 0, 2, 4), (0, 1, 3, 16), (1, 0, 1, 1),
  (11, 1, 1, 4), (1, 2, 1, 15), (1, 1, 3, 10), (2, 1, 1, 15), (1, 0, 0, 13) and
  (1, 0, 2, 16). The two-word packets of the quiet crossings go round lanes 0 to
  4, so the lanes of the burst's first five crossings repeat every five start
  points, and crossing N+5, a packet of 19 words, always goes to lane 5. The run
  prints ``run_dry_sweep_packets_run_dry``.
- The idle sweep cases, the last parts of ``latency``, over the same 25 start
  points. Case 1 carries (1, 1, 0, 15), (0, 0, 2, 1), (0, 1, 3, 16), (9, 1, 1, 1),
  (1, 2, 1, 15), (1, 1, 2, 10), (2, 1, 1, 15), (1, 0, 0, 10) and (0, 1, 1, 10), and
  its crossing N+7 starts on lane 7 with no backlog. Case 2 carries (0, 0, 1, 0),
  (1, 0, 2, 2), (0, 1, 5, 16), (9, 1, 2, 4), (1, 2, 1, 15), (1, 2, 1, 15),
  (2, 1, 2, 15), (2, 1, 1, 15), (1, 0, 0, 10) and (1, 0, 2, 16), and its crossing
  N+8 starts on idle lane 7. Case 3 carries (5, 0, 0, 4), (0, 0, 0, 14),
  (0, 0, 0, 10), (9, 1, 1, 13), (1, 1, 0, 13), (1, 0, 1, 13), (1, 1, 1, 9) and
  (0, 0, 0, 9), and case 4 (10, 1, 1, 16), (9, 0, 1, 14), (1, 2, 1, 14),
  (2, 0, 1, 16), (0, 1, 1, 14), (0, 1, 1, 15), (0, 0, 1, 15) and (0, 0, 0, 14).
  In both, crossings N to N+7 take the eight lanes and crossing N+7 starts on
  idle lane 7. All four are judged by the bound of 40 cycles on an idle lane
  (section 3), and the run prints ``latency_sweep_worst_idle_latency_cycles``.
- The shared-edge checks of section 3, in every run of the bench's make include.

On the RTL of release 2.4 every bench run fails at both periods, on the
shared-edge checks, with ``probe register on clk_link took 1 at a shared clk_core
edge, the clk_core probe held 0 before it`` and the same on ``clk_fe``; in
``skew+run_dry`` 1,988 of 278,960 link-side loads differ. The other cases fail
there as listed below, alike at 6.667 ns and 5.714 ns.

==================  ==================  ===================================================
Case                Run                 First failure on release 2.4
==================  ==================  ===================================================
sweep case 1        ``skew+run_dry``    ``lane 5: lane_valid dropped after word 15 of a
                                        19-word packet``, after 59, 64, 69, 74 and 79
                                        quiet crossings
idle sweep case 1   ``latency+bursts``  ``crossing 63 on idle lane 7: latency 41.00 cycles
                                        above 40``, 41 cycles at all 25 start points
idle sweep case 2   ``latency+bursts``  ``crossing 64 on idle lane 7: latency 45.00 cycles
                                        above 40``, 41 or 45 cycles at all 25 start points
==================  ==================  ===================================================

Sweep case 2 passes on release 2.4 as simulated then. With the divider mended and
release 2.4's writer and arbiter, it runs lane 5's packet dry after 58, 63, 68, 73
and 78 quiet crossings, sweep case 1 passes, and the idle sweeps take 41 and 45
cycles at every point.

The mended RTL keeps the start rule of release 2.4, raises the rank offset to 12
words falling to 8, and queues the releases behind reads for up to 8 cycles
(Rolleston-DLP Specification, sections 4.3 and 4.5). The floor of 8 words is the
least above the 7 words that a lane sends while a granted row reaches it. With the
floor alone, in scratch builds of run r70, both sweep cases passed but idle sweep
case 2 stayed at 41 cycles at every point. Tracing it showed lane 7's first row of
partition 3 refused for 9 cycles, 2 of them to releases, while four packets on
idle lanes wanted the same port. Floors of 7 and 9 and offsets from 8 to 14 left
one idle sweep or a sweep case failing, and a tie broken by the longest wait
instead of the lowest lane moved case 1 from 39 to 37 cycles but left case 2 at
41. With the release queue every bench run passes at both periods (run r70), with
the figures below.

============================================  ==========  ==========
Figure                                        6.667 ns    5.714 ns
============================================  ==========  ==========
``run_dry_sweep_packets_run_dry``             0           0
``latency_sweep_worst_idle_latency_cycles``   39          39
``run_dry_rotated_clusters_per_crossing``     14.000      14.000
``run_dry_rotated_worst_latency_crossings``   8.750       8.750
``run_dry_split_clusters_per_crossing``       14.000      14.000
``run_dry_split_worst_latency_crossings``     8.250       8.250
``bursts_clusters_per_crossing``              15.503      15.503
``bursts_packets_run_dry``                    0           0
``seven_lane_clusters_per_crossing``          12.000      12.000
``sustained_clusters_per_crossing``           14.000      14.000
``lone_lane_backlog_peak_words``              200         200
============================================  ==========  ==========

Idle sweep case 1 takes 37 cycles and case 2 39 at the worst of their start
points. Beyond the bench, ``bursts`` ran from seeds 5000 to 5199 at each period in
Verilator (run r70), 500 bursts a seed, and from seeds 6000 to 6049 with each of
``+burst_shape=1`` to ``4`` at 6.667 ns. No packet ran dry in any of them. The
worst idle-lane latency was 39 cycles, in 84 of the 200 default seeds at each
period, and 37 in the others, and with the other shapes 39 cycles at most
(shapes 1 and 2), 37 (shapes 3 and 4). Release 2.4's writer and arbiter with
the divider mended reached 41 cycles in 2 of 160 default seeds in scratch runs.

Idle sweep cases 3 and 4 are not in the figures above, and they fail on the RTL
of release 2.5, alike at 6.667 ns and 5.714 ns. Crossing N+7 takes 41 cycles on
idle lane 7 in case 3, and 45 cycles in case 4, or 47 after 58, 63, 68, 73 and 78
quiet crossings. The ``latency`` run at seed 6 and ``latency+bursts`` both end
with ``BENCH FAIL 50 errors``, one for each start point of the two cases, and
print ``latency_sweep_worst_idle_latency_cycles`` as 47. The first failures are
listed below.

==================  ==================  ===================================================
Case                Run                 First failure on release 2.5
==================  ==================  ===================================================
idle sweep case 3   ``latency+bursts``  ``crossing 63 on idle lane 7: latency 41.00 cycles
                                        above 40``, 41 cycles at all 25 start points
idle sweep case 4   ``latency+bursts``  ``crossing 63 on idle lane 7: latency 45.00 cycles
                                        above 40``, 45 or 47 cycles at all 25 start points
==================  ==================  ===================================================

A writer that starts a packet on its first cluster word whatever its rows, the
rule of release 2.2 (``tests/cases/start_on_first_cluster.patch``), fails no run
on this arbitration: the twelve runs, 200 seeds of ``bursts``, 72 runs of the
other burst shapes, four directed bursts of packets that start on one cluster
word beside a loaded port and the ring slot runs all passed in run r70. Its
started packets rank by their runway of 3 to 5 words and win their next read at
once. From rule D10 the patch fails ``latency+bursts`` on idle sweep case 3
(41 cycles), only because its ``START_WORDS`` of 0 also ends the marking of a
packet's reads on an idle lane. With the marking kept at 8 words, a scratch
build with the start rule of release 2.2 passes ``latency+bursts``,
``skew+run_dry`` and the ``bursts`` seed that ran dry in run r67. The case is not
run in CI, and section 10 lists it.

2.8 Tests of the Fault of Release 2.5
-------------------------------------

Release 2.5 held a packet on an idle lane for its first rows while reads of the
other lanes waited at the same ports, and idle sweep cases 3 and 4 took 41 and 45
to 47 cycles (section 2.7). From commit 0cb6e8a the allocator marks a packet whose
lane has a backlog of 0 in its sample, and the lane writer marks that packet's
reads while the header and the rows issued so far come to less than 8 words,
each row counted as 4 words, or 1 if it is the last row of its partition. The
read arbiters grant a marked read ahead of every other read and of queued
releases (rule D10, Rolleston-DLP Specification, sections 4.3 and 12).
The latency of such a packet then depends only on its shape and on the
words that other packets of the same lane put on the lane's FIFO port, which
serves a new assignment's words first, then a CRC, then the body.

On the RTL with rule D10 every bench run passes at both periods (run r74). Idle
sweep cases 1 to 4 take 35, 35, 33 and 33 cycles at the worst of their 25 start
points, and ``latency_sweep_worst_idle_latency_cycles`` is 35. ``bursts`` ran
from seeds 5000 to 5199 and from seeds 6000 to 6049 with each of
``+burst_shape=1`` to ``4``, at both periods, 800 runs of 500 bursts. No packet
ran dry, and the worst idle-lane latency was 35 cycles in 634 runs and 33 in the
others.

``idle_steal`` joins ``overflow`` as ``overflow+idle_steal`` with seed 17. Each
case starts from ``rst_n`` with two crossings without hits. The next seven carry
40 to 64 clusters each, split at random with at most 16 in a partition, and go to
lanes 0 to 6. Crossing N then carries the shape under test and starts on lane 7
with no backlog in the allocator's sample. Crossings N+1 to N+4 each carry no
cluster, which gives a two-word packet whose words are both written at
assignment, or 1 to 3 clusters, which give a packet whose word 0 is written at
assignment and its CRC about six cycles later. They go to lane 7 while its
backlog is the least, and so do the two-word packets of the quiet crossings after
them. Every shape runs with all 16 patterns of N+1 to N+4. The bench run takes 73
shapes, listed below by kind.

======================================  ======  =====================================
Kind                                    Shapes  Counts in partitions 0 to 3
======================================  ======  =====================================
one partition                           32      1, 2, 3, 4, 5, 8, 9 or 13 in any one
first partition with 1 or 2 clusters    16      (1, 1, 0, 0), (2, 8, 1, 13),
                                                (0, 2, 0, 13) and 13 more
1-1-1-x and (0, 1, 1, 1)                10      x from 0, 1, 2, 3, 4, 5, 8, 9 and 13
two partitions                          6       (3, 9, 0, 0), (0, 0, 13, 5) and 4 more
three partitions                        3       (2, 5, 8, 0), (9, 0, 3, 4),
                                                (0, 13, 1, 5)
four partitions                         6       (3, 4, 5, 8), (13, 13, 13, 13) and
                                                4 more
======================================  ======  =====================================

The scoreboard holds crossing N to the bound of 40 cycles on an idle lane, as in
every run (section 3). The test also fails when crossing N misses idle lane 7 in
any case, or when no case puts N+1 to N+3 on lane 7. It notes each shape's 16
latencies with the number of later crossings on lane 7, the distribution, and
the first case of the worst latency, and prints
``FIGURE idle_steal_worst_idle_latency_cycles``. With ``+steal_all`` it runs every
shape of counts 0, 1, 2, 3, 4, 5, 8, 9 and 13, 6,561 shapes, and
``+steal_slice=K +steal_slices=M`` gives run K the shapes whose index modulo M is
K.

On the RTL of commit 0cb6e8a the bench run passes at both periods, 27.6 s at
6.667 ns and 29.1 s at 5.714 ns in ``make tb-run``, and the full set was run
with seed 3 in three runs of one thread each per period, 862 s to 898 s each.
In the four-state simulator, as ``make sim-bench`` runs it, ``overflow+idle_steal``
passes in 37 s at 6.667 ns with a worst of 37 cycles. The results of the bench's
own build are listed below, alike at both periods, case by case.

========================================  ===============  ===============
Figure                                    Bench run        Full set
========================================  ===============  ===============
cases                                     1,168            104,976
crossing N on idle lane 7                 1,168            104,976
N+1 to N+3 also on lane 7                 1,149            97,442
N+1 to N+4 also on lane 7                 1,135            85,317
cases at 21 cycles                        0                16
cases at 31 cycles                        68               88
cases at 33 cycles                        324              28,684
cases at 35 cycles                        526              52,575
cases at 37 cycles                        250              23,613
``idle_steal_worst_idle_latency_cycles``  37               37
========================================  ===============  ===============

No case exceeds 37 cycles, which leaves three cycles of the bound. Where N+1 to
N+4 all went to lane 7 and N carries 3 clusters or more, the latency follows
from the kinds of N+1 to N+3 alone, whatever the shape and N+4, as listed below.
N carries 1 or 2 clusters in 31 to 35 cycles, and no cluster in 21.

==========  ==========  ==========  ==================
N+1         N+2         N+3         Latency (cycles)
==========  ==========  ==========  ==================
two words   two words   either      35
two words   clusters    either      33
clusters    either      two words   37
clusters    either      clusters    35
==========  ==========  ==========  ==================

A trace of shape (3, 0, 0, 0) at 6.667 ns in a scratch build shows the cause,
in cycles after the capture of N, counted from one cycle later than in
Rolleston-DLP Specification, section 10.1, where the read is granted in cycle
14. Word 0 of N is written in cycle 12, its read
is granted in cycle 15, and its row can be written from cycle 21. The words of
N+1, N+2, N+3 and N+4 are written from cycles 16, 20, 24 and 28 and their CRCs
six cycles later. Up to four port cycles between the row and the third cluster
word therefore go to other packets: the CRC of N+1, the two words of N+3, and
the second word or the CRC of N+2. The third cluster word is then written in
cycle 27 instead of 23, and N+4 comes too late to delay it.

With seed 4 the full set at 6.667 ns gave the same latency as with seed 3 in
every case whose N+1 to N+4 all went to lane 7. Of the cases with fewer of them
there, 400 differ by 2 cycles, where the loads' lengths changed which of the
quiet crossings joined lane 7. Its worst is also 37 cycles.

On the RTL of release 2.5 (commit aa30148) with this bench, the bench run also
passes at both periods with a worst of 37 cycles, and in the full set at
6.667 ns with seed 3 only 107 of the 104,976 cases differ, each 2 or 4 cycles
longer than on commit 0cb6e8a, with a worst of 37 cycles as well. With one
large packet on each loaded lane, the other lanes' reads seldom delay the idle
lane's packet, so this test does not tell the two releases apart at the bound.
Idle sweep cases 3 and 4 do (section 2.7).

The run joins ``idle_steal`` in the bench's own make include (``make tb-run``,
the random starts of CI and ``make sim-bench``). Sign-off's bench configuration
still names ``overflow`` alone, so sign-off's bench and its mutant runs do not
run ``idle_steal``, which would add 28 s a run on the RTL and more on each
netlist.

3 Checks in Every Run
=====================

Every run applies the following checks, and any failure makes it end with
``BENCH FAIL``:

- Every packet has the format of Rolleston-DLP Specification, section 2, its CRC is
  correct, and its clusters equal the model's.
- A crossing captured between the setup phase of a mask write and its ``pready``
  gives the model's packet under the old word or under the new word, with the
  count and the clusters taken from the same word (Rolleston-DLP Interface,
  section 8). Once a crossing has used the new word, no later one uses the old.
- Every crossing gives exactly one packet, and the crossing numbers follow each
  other without a gap after each reset.
- ``lane_valid`` never falls inside a packet, and ``lane_data`` is 0 while
  ``lane_valid`` is low. A packet stays open across a fall and takes its
  remaining words when ``lane_valid`` returns, so each fall fails once.
- The lane choice and the truncation follow the allocator's rule, judged against
  the backlogs that the allocator samples in cycle 6 of the crossing
  (Rolleston-DLP Specification, section 4.1). A backlog falls one ``clk_core``
  edge after its word is sampled at the lane pins, and lane words are sampled at
  odd cycles of a crossing, so the testbench takes each backlog as the words
  assigned to the lane less the words sampled before the start of cycle 6. Every allocation is
  judged. A truncation below 128 words fails, since it needs a lost crossing,
  except 64 crossings after one that ``backlog_bound`` captured with a lane alone
  (section 2.4).
- Every ``BACKLOG[k]`` read is at most 205 words, the bound of Rolleston-DLP
  Specification, section 4.1, which the bench keeps as ``BACKLOG_BOUND``.
- No packet on a lane whose backlog is 0 in the allocator's sample has a latency
  above 40 cycles.
- Every APB access ends within 20 ``pclk`` cycles, or with one of the reset
  outcomes of Rolleston-DLP Interface, section 9.3, and its read data and error
  flag are correct.
- Outside the ``pready`` cycle, ``pslverr`` is low and ``prdata`` keeps the value
  of the last ``pready`` cycle, or 0 after ``presetn``. The interface gives
  ``prdata`` only with ``pready``, so this holds the design to its own behaviour,
  which a master that samples late relies on.
- No output is unknown once reset has acted while ``scan_en`` is low, and a
  watchdog ends a run that hangs.
- At every ``clk_core`` edge that is also a ``clk_link`` or ``clk_fe`` edge, a probe
  register on the divided clock takes the value that a probe register on
  ``clk_core`` held before the edge, and each lane's link side loads
  ``read_enable``, ``read_pointer`` and ``read_addr`` from ``publish_pointer`` and
  ``read_pointer`` as they were before the edge (Rolleston-DLP Specification,
  sections 4.5 and 4.7). The run also fails when these checks judged nothing.
  They read signals inside the design, which sign-off's bench rules refuse, so
  only the builds of the bench's make include define ``DLP_TB_INTERNAL_CHECKS``
  and hold them. Sign-off's gate-level runs update the divider flops with the
  others and could not pass them either.

4 Resets
========

Each reset is tested alone in mid-traffic, at its minimum length (16 ``clk_core``
cycles for ``rst_n``, 4 ``pclk`` cycles for ``presetn``), and both together
(``resets``). An access is made in the first ``pclk`` cycle after each reset ends.
The ``apb_resets`` run steps the start of each reset, and of both, across every
``pclk`` cycle of a transfer, which is the only transfer between asynchronous
clocks. ``first_packet`` asserts ``rst_n`` at random phases of the crossing, so that
the reset meets the ``clk_core`` to ``clk_link`` transfers in every state.

After ``rst_n`` a read either ends with ``pslverr`` or returns the register's reset
value from the register table of Rolleston-DLP Interface, section 7.1, as sections
9.3 and 9.4 allow for a transfer set up in the first ``pclk`` cycles after the
release. The bench keeps these values in one table (``tb/dlp_tb_pkg.sv``), and the
read-back of ``apb_resets``, the register model after every reset and the checks of
``ID`` all take them from it. The core resets of ``apb_resets`` cut accesses to
``MASK[1][3]``, ``OVERFLOW[0]``, ``LOST``, ``MASK[3][7]``, ``ID`` and
``LANE_ENABLE`` in turn. At 5.714 ns 9 of the 36 reads set up in the first
``pclk`` cycle after ``rst_n`` complete normally, one of them of ``ID``, and at
6.667 ns all 36 end with ``pslverr``. The run passes at both periods.
``tests/cases/lost_kept_over_reset.patch`` keeps ``LOST`` over a core reset, and
``apb_resets`` fails on it with 45 errors at 6.667 ns and 48 at 5.714 ns, on the
reads of ``LOST`` after each reset.

``test_mode_reset`` checks the block in test mode with ``scan_en`` low at its ports,
as Rolleston-DLP Specification, section 4.7, gives it. From the settled state at
the end of ``registers`` it asserts both resets, raises ``test_mode`` and holds the
hits low. The APB master then drives the port on ``clk_core``'s edges, while the
``pclk`` port keeps toggling at its own period. A quarter period after every
``clk_core`` edge, ``fe_clk`` must equal ``clk_core`` and ``lane_clk`` its inverse,
also in reset, every lane must be 0 while ``rst_n`` is low, and each lane must
repeat one word while ``lane_valid`` is high, because its FIFO is never read.
``pready`` must rise only at a ``clk_core`` rising edge. The run then does the
following, with every reset changing three eighths of a period after a rising
edge:

- ``presetn`` is released alone, and reads and writes end with ``pslverr`` while
  ``rst_n`` is low.
- ``rst_n`` is released six times, and a read of ``ID`` is set up at edge 1 to 6
  after the release. Edges 1 to 3 must end with ``pslverr`` and edges 4 to 6 must
  complete with 0x444C5001.
- Every register but ``PACKETS`` and ``BACKLOG[k]`` must read its reset value from
  the bench's table. That is 40 registers, 36 of them in the partitions.
- A mask word and ``OVERFLOW[p]`` of every partition, ``LANE_ENABLE``,
  ``TRUNCATED`` and ``LOST`` are written and read back.
- ``presetn`` is asserted for four cycles, and a read set up in the first cycle
  after it, and the read-back of every written register, must complete with the
  written values. That first read may take no more cycles than a read from an
  idle port.
- With the overflow counters cleared, hits at every other strip for 40 cycles
  must raise ``OVERFLOW[p]`` of every partition from 0.
- ``rst_n`` is asserted again, an access during it must end with ``pslverr``, and
  after it the 40 registers must again read their reset values, from a read set
  up at edge 4.
- Every lane must have raised ``lane_valid`` by the end.

On the RTL the run makes 5,452 clock checks and 127 accesses, and all eight lanes
send words, at 6.667 ns and at 5.714 ns. The test runs alone with seed 13 and
after ``registers`` with seeds 11 and 13 in one run, which the design
descriptions of both grades name, so that sign-off's bench, gate-level, coverage
and mutant checks run it. With mutant 12 of the top's draw, which inverts
``rst_n`` in the partitions' test-mode reset bypass
(``tests/cases/mutants/part_reset_bypass_inverted.patch``), the partitions stay in
reset after the release and never answer a configuration access, and the run
fails with 232 errors. Six more wrong versions of test mode fail it as well
(section 7.4). The test does not shift the chains. It cannot see the cluster
store macros' enables, whose data reaches no port in test mode, nor the bypass of
the ``clk_core`` reset synchronizer, which in test mode only moves the crossing
strobe's phase. A version with that synchronizer kept passes the run. The
refusals while ``rst_n`` is low and the edges of the first normal transfer are
checked, but no wrong version was built to fail them.

The testbench asserts both resets before the clocks start and releases them once,
``presetn`` after 20 ``clk_core`` cycles and ``rst_n`` after 24. It judges nothing
before that release, because in a two-state run a register on a stopped clock whose
reset started low keeps its start value until E0. The four-state reset simulation of
section 8 judges the control outputs during that first reset. A random start state comes
from four places. The four-state reset simulation starts from unknown values. ``make
tb-random-start`` repeats all twelve runs in Verilator from three random two-state
starts and from all ones. The simulator runs the reset runs from a random two-state
start. The sign-off gate simulation runs every run from three random starts and
from all ones, on the partition's netlists with the partition testbench and on the
top's netlists.

A two-state simulator gives no edge to a reset that starts low, so a register is
cleared there only by a later edge of its reset or of its clock. The clock and reset
unit therefore clears its release registers straight from the ``rst_n`` pin and
releases ``clk_fe`` and ``clk_link`` one ``clk_core`` cycle after E0, so that the
first edge of the divided clocks finds their registers in reset. Before that change
it cleared the release registers from the synchronizer output and released every
domain at E0. From a random start the lanes then sent words from registers that no
reset had cleared, 25 ns after the release, or the allocator's assertions judged the
start state at the first ``clk_core`` edge. With one power-up reset, 7 of 25 starts
failed every run in Verilator in one of these ways. The testbench had applied the
power-up reset twice, which hid the first case from its own checks but not from the
allocator's assertions, and the sign-off gate simulation of the partition failed all
of its 24 items. The results from random starts since the change are listed below.

======================================  ==============================  =============
Runs                                    Starts                          Result
======================================  ==============================  =============
``make tb-random-start``, twelve runs   1, 2, 3 and all ones            48 of 48 pass
twelve runs in Verilator                4 to 40                         444 of 444
                                                                        pass
``make sim-bench-random-start``, three  1, 2, 3                         9 of 9 pass
reset runs in the simulator
twelve runs in the simulator with the   1, 2, 3                         36 of 36 pass
RTL's assertions kept
eight partition runs in Verilator       1, 2 and all ones               24 of 24 pass
sign-off gate simulation of the         1, 2, 3 and all ones, on the    64 of 64 pass
partition, eight partition runs         synthesized and final netlists
sign-off gate simulation of the top     1, 2, 3 and all ones, on the    96 of 96 pass
                                        synthesized and final netlists
======================================  ==============================  =============

The partition's gate simulation with its own testbench was run with ``signoff run
signoff/dlp_part.toml --only gatesim`` on the netlists of run r09. The top's
netlists in the last row were synthesized from the RTL before the change to the
clock and reset unit, and ``make sim-bench-random-start`` drops the RTL's
assertions in ``dlp_top``. With the test-mode test the top's gate simulation was
run again with ``signoff run signoff/dlp_top.toml --only gatesim`` and its 175 MHz
twin on the synthesized and final netlists of run r54. Every run, the joined
``registers+test_mode_reset`` among them, passes from the three random starts and
from all ones at both grades, 24 of 24 items each.

5 Protocol Models
=================

The ring slot protocol and the lane writer pipeline are model-checked, as described
in Rolleston-DLP Protocol Models. The message model checks ownership, release and
deadlock of the ring slots at the smallest size at which requests collide. The
pipeline model follows the writers, arbiters and FIFOs cycle by cycle and checks
that no lane underruns. The second review's case and R3's splits are cases of the
pipeline model. Every counterexample becomes a bench case. ``make model`` runs both
outside CI, and its five checks pass.

The models do not follow the RTL in three places (Rolleston-DLP Specification,
section 12). The model's main run starts a packet on its header alone, while the
RTL waits for its first three cluster words and for its rows or words in hand as
well. A variant that waits for the first cluster word, the RTL's rule before
release 2.3, also passes, and no model run has the start rules of releases 2.3
and 2.4, which release 2.5 keeps.
The model's rank counts rows at their one word, later packets' rows included,
with a fixed offset. The model sends the releases without data from the writer after its
reads, while the RTL sends them from the allocator and queues them behind reads for
up to 8 cycles, and no model run covers that placement exactly.

6 FINDER_SLOTS from 1 to 4
==========================

R6 needs the design at every value of ``FINDER_SLOTS``. ``make finder-slots``
synthesizes the partition at 1, 2, 3 and 4, and gave the cell counts of
Rolleston-DLP Specification, section 1. ``make tb-slots`` builds the testbench at
each value and runs ``random``, ``boundary``, ``overflow``, ``latency`` and
``skew``, since the model and the testbench take ``MAX_CLUSTERS`` from the package.
The runs that need 14 clusters per crossing are left out below 4, because a
partition keeps only 4, 8 or 12 clusters there. In run r70 eighteen of the twenty
runs passed. ``latency`` fails at 1 and 2 slots in its seven-lane part, which
asks for 12 clusters a crossing (11.055 and 11.996 sustained, and 10.25 crossings
of latency at 1 slot), and fails alike on release 2.4's RTL; it is listed in
section 10. Below four slots the ``skew`` run does not check the
lanes of its queued pair (section 7.2), because a partition then keeps too few
clusters to load seven lanes.

``make tb-part-slots`` runs all eight partition runs at each value. The
``counters`` run expects the increment that the value gives, which is listed
below for its crossing of 128 starts.

================  ============  =========
``FINDER_SLOTS``  Kept starts   Increment
================  ============  =========
1                 4             124
2                 8             120
3                 12            116
4                 16            112
================  ============  =========

The last sweep passed all 32 runs, eight at each value. The RTL gave the
increment above at every value.

7 Coverage and Mutants
======================

All runs together must reach 90% of the RTL's lines and branches. Of 30 mutants
drawn over all modules the runs must catch 26, and of 20 more in control logic 14.
A surviving mutant is answered with a better test, not with an exclusion. Coverage
is checked from RTL freeze on, and mutants from the first landing whose testbench
passes.

7.1 Results
-----------

The sign-off's bench, coverage and mutant checks were run at both levels with
``signoff run signoff/LEVEL.toml --only design,bench,mutants,coverage -j 4``, the
partition with the eight runs of section 2.3 and the top with the twelve runs of
section 2.1. Their figures are listed below. Before the checks of section 7.2 were
added, the top's runs caught 27 of 30 and 17 of 20. Since the change to the domain
reset release (section 4) they catch 18 of 20 in control logic, because mutant 101
no longer changes a port (section 7.3). The partition's figures were 19 of 20 in
control logic with the top-level testbench, which missed mutant 98, and the
partition testbench catches it. The partition's counts fell from 348 lines and 99
branches to 334 and 95, because the lane FIFO's wrapper, which only the top-level
testbench instantiated, is no longer counted.

The clock gates of release 1.1 changed the RTL, and with it the top's draw. On the
gated RTL the bench of release 1.1 caught 24 of 30 and 14 of 20 (run r23). The
flipped mask words of the ``masks`` run (section 2.1) then caught mutant 19, which
gives 25 of 30, one short of the bar of 26. The five survivors left over all
modules and the six in control logic are argued in section 7.3, and no test
reaches them. The top's line and branch counts did not change with the new
stimulus. The RTL of release 2.0, with the lane enables folded in and the 175 MHz
restructuring of the store's slot gates, the domain releases and the lane writer's
stage gates, changes both draws. The top catches 24 of 30, with the new survivor
12 (section 7.3), and the partition 29 of 30 and 18 of 20, with the new survivors
29 and 110 beside 102. The test-mode test of section 4 then catches mutant 12,
which gives the top 25 of 30.

The ring slots of release 2.0 test their own busy bit and owner (Rolleston-DLP
Specification, section 16.4), which changed the partition's draw. In sign-off run r51 the
partition testbench catches 29 of 30 over all modules, with 5 more proved
equivalent and 2 set aside, and 18 of 20 in control logic, with 2 more proved
equivalent. The survivors are mutant 29 over all modules and mutants 102 and 110
in control logic. Mutant 29 is caught by ``make check-store-release`` (section
7.2), which is not part of the sign-off's bench, so the sign-off still counts it
as a survivor. Mutants 102 and 110 are proved in section 7.3. The start rule of
release 2.3 and its tests left the draws and survivors of release 2.2 as they were.
The lane writer of release 2.4 changes the top's draw: the same five survivors
over all modules come back under new numbers (31 for request_nodata, 30 before),
with a sixth, 29, the last-row flag inverted in lane 1's count of words in hand,
which no test catches yet (section 7.3), so the top catches 24 of 30 (run r69,
175 MHz). In control logic it catches 14 of 20, as before. The figures of the
sign-off runs of release 2.4 (run r68) are listed below.

========  ===================  ===================  ===================  ===================
Level     Lines                Branches             Mutants over all     Mutants in control
                                                    modules              logic
========  ===================  ===================  ===================  ===================
part      100%                 98.86%               29 of 30             18 of 20
top       99.65%               98.85%               25 of 30, 2 proved   14 of 20
                                                    equivalent, 1 set
                                                    aside
========  ===================  ===================  ===================  ===================

The branches that no run reaches at the top are listed below. The partition misses
only the first of them.

==============================================  ================================================
Branch                                          Reason
==============================================  ================================================
``count_kept`` limited to ``MAX_CLUSTERS``      the group ends are already limited to 16, so
(``dlp_part_finder``)                           the limit acts only below four finder slots
backlog addition and a sent word on one lane    the assignment and the counted lane word keep
in one cycle (``dlp_alloc``)                    fixed phases to the crossing, which never meet
request rise while the ``clk_core`` side is     needs a withdrawn access that outlasts the
busy (``dlp_apb_core``)                         minimum ``presetn`` and the restart of the
                                                ``pclk`` side
default arm of the ``clk_core`` side's state    no unused state code is reachable
(``dlp_apb_core``)
==============================================  ================================================

The ``backlog_bound`` test reaches the ``LOST`` increment of ``dlp_regs`` with a
lane alone (section 2.4), which no run of release 2.1 reached.

The test-mode test reaches the ``test_mode`` arms of the domain resets in
``dlp_crg`` and, with both APB sides on ``clk_core``, an access armed while the
previous acknowledge is still high in ``dlp_apb_pclk``. The functional runs reach
neither.

7.2 Survivors
-------------

The mutants that survived a run of the sign-off's mutant check, and what answers
each one, are listed below. Numbers are those of the check's mutant list at the
time. The gated RTL of release 1.1 gave a new draw, whose survivors on that
release's bench were 0, 19, 21, 22, 27 and 30 over all modules and 92, 96, 101,
107, 110 and 111 in control logic (run r23). Of these only mutant 19 is answered by
a test, and the others stand in section 7.3.

========  ======  ============================================  ====================================
Level     Mutant  Change                                        Answer
========  ======  ============================================  ====================================
top       19      gate of partition 2's masking register held   caught by ``masks``, whose flipped
                  open, so the register loads at every edge     mask words meet the masking edge
top       105     ``prdata`` cleared as an access leaves the    caught by the check of ``prdata``
                  arming state of the ``pclk`` side             between ``pready`` cycles (section 3)
top       96      bit 3 of queue entry 1 of lane writer 0       caught by ``skew``, where lane 0
                  loaded at every push to that lane             queues two packets whose row totals
                                                                differ in every bit
top       4       ``request_nodata`` of the partition's read    changes no port (7.3)
                  port without its reset
top       20, 91  ``write_enable_q`` of lane FIFOs 6 and 1      changes no port (7.3)
                  without its reset
top       26      ``cluster_valid`` of slot 3 held high on the  changes no port of the top (7.3)
                  bit mask of the second cluster store macro
top       101     ``macro_valid`` of lane 6's link side         changes no port (7.3)
                  without its reset
part      98      busy bit of ring slot 19 set in every cycle   caught by the partition's ``lost``
                  in which ``count_xing`` names it              run, where the old owner's release
                                                                lands at the end of cycle 4 of the
                                                                crossing that comes round to slot
                                                                19, and the next owner is lost
part      29      ring slot 6 claimed in every cycle in which   caught by ``make check-store-release``,
                  ``count_xing`` names it and the slot is       where the old owner's release frees
                  free, not only on the count strobe (r51)      the slot while a lost crossing still
                                                                counts, and the next owner is lost
========  ======  ============================================  ====================================

Each of these checks was also seen to fail on the RTL with the mutant's change
written in by hand, as section 7.4 describes.

Mutant 19 holds the masking register's gate open, so the register loads at every
edge. A mask write that lands at the masking edge, where the RTL still uses the old
word, then reaches the masking register one edge later, in time for the selection
copy but not for the counts. The top cannot aim a write at that edge, but the
``masks`` run flips 96 mask words at random ``pclk`` phases while hits fill their
strips, and the packet check of section 3 fails on the crossings that mix the two
words (section 7.1). The partition testbench's ``masks`` run aims at the edge and
fails on the same change (``tests/cases/part_masked_gate_open.patch``).

``count_xing`` holds its crossing from cycle 3 to cycle 6. With mutant 29 a
crossing that finds slot 6 busy, and so is lost, claims the slot when the old
owner's release frees it in cycle 4, 5 or 6, although nothing of it is written.
The next crossing of the slot is then lost as well, unless the lost crossing's
own release, which the RTL ignores, has come first. The ``lost`` run sends that
release at once for two slots in three, and it passes with the mutant, so its
late releases never followed such a claim in slot 6. The check (``checks/bench/store_release_tb.sv``) drives ``dlp_part`` alone at
5.714 ns through 480 crossings. Round 0 claims all 64 slots and holds them. In
rounds 1, 3 and 5 the old owner of each slot is released in cycle 2, 3 or 4 of
the crossing that comes round, each slot meeting each cycle once, and the lost
crossing's own release follows the next crossing's busy check. Rounds 2, 4 and 6
must then be kept. Counts, lost flags, rows and ``rd_count`` are checked against
the count table of the specification, section 3.3, and the run fails unless all
192 releases and all 192 kept crossings were reached. On the RTL it passed with
528 reads and 480 releases.

7.3 Mutants that no run can catch
---------------------------------

The check's own proof, which works from the ports of the level, settled none of the
mutants below. Each is argued here to change no output of the top under any
input. The numbers are those of the top's draw on the RTL of release 2.0, whose
survivors are those of the gated RTL's draw with the same text. The top's runs
all pass with each of them, including the runs that assert ``rst_n`` in
mid-traffic, where the registers hold values other than their reset values. They
are weaknesses of the mutant figures, not of the design, and no test is removed or
excluded for them.

``slot_owner`` without reset (top mutant 0). The owner is read only by the
release condition, for the slot that the release names. After ``rst_n`` the
crossing counter starts again at 0, and the allocator, the read arbiters and the
lane writers are empty, so every release that reaches a partition names a
crossing whose busy check ran after the reset. That check either claimed the
slot, which writes the owner, or found it busy, which needs an earlier claim
after the reset. The owner of a slot is therefore written after the reset
before any release compares it, and the mutant differs from the RTL only in
owners that nothing reads.

``u_core_mux`` select held at 1 (top mutant 21). Both inputs of the root mux of
``clk_core`` are the ``clk_core`` pin (section 4.7 of the specification), so
either select gives the same clock.

``write_enable_q`` without reset (top mutants 22 and 92). Every register behind
``write_valid`` in the lane writer (``push_left``, ``crc_pending``, ``in_body``,
``head`` and ``tail``) is reset, so ``write_valid`` is low for as long as
``rst_core_n`` is. The mutant differs from the RTL only from the assertion of
``rst_core_n`` to the next ``clk_core`` edge, at which the macro can take one
write of ``write_data_q`` (reset to 0) at ``write_addr_q`` (reset to 0). After the
reset the lane's first packet writes its header at address 0, and the link side
reads only below ``publish_pointer``, which never passes a word that is not yet
written. The zero word is therefore overwritten before any read can return it.

``cluster_valid`` of slot 3 held high on the mask of the second macro (top
mutant 27). At four finder slots, slot ``k`` always fills field ``k``, so the
mutant only adds field 3 to a write of that macro that field 2 makes. Such a
write has field 2 valid and field 3 not, so the crossing's count is 4r + 3 for
the row ``r`` written, and field 3 holds rank 4r + 3, one past the last cluster.
The lane writer writes ``row_words(count, row)`` words of each row it reads,
three of this one, and every field that a later owner of the ring slot reads is
written by that owner. The extra field reaches the partition's ``rd_data`` pins
and no port of the top.

``request_nodata`` without reset (top mutant 30). Both readers of the register,
the macro's read enable and the release condition, are gated by
``request_valid``, which is reset. ``request_nodata`` is loaded from ``rd_nodata``
at every ``clk_core`` edge, at the same edge as ``request_valid``. Whenever
``request_valid`` is high, both therefore hold the values of one edge with
``rst_core_n`` high, and the mutant differs from the RTL only while
``request_valid`` is low and nothing reads it.

``slot_count`` loaded on a release (top control mutant 96). With the mutant a
release also copies the ``count_kept`` of that cycle into the released slot's
count. The count is read only through ``read_count``, which takes the count of
the slot that the last request named at every edge. The release is its crossing's
last request to that partition, and a read that names the slot again comes only
from the next owner after its claim, which writes the count again. A crossing
that finds the slot busy is truncated and gets no read. In between, the changed
count can reach the partition's ``rd_count`` pins only while ``rd_rvalid`` is
low, and the lane writer takes ``resp_count`` only with ``resp_valid``.

``macro_valid`` without reset (top control mutant 111). The register is loaded
from ``read_enable``, which is reset, at every ``clk_link`` edge. Its readers are
``staged_valid`` and the enable of the gate of ``staged_data``, which also holds
the gate open while ``rst_link_n`` is low. The divided clocks have no edge while
``rst_n`` is asserted, and their first edge after it, E0, comes while
``rst_link_n`` is still low. ``macro_valid`` therefore takes 0 at E0, where
``staged_valid`` and ``staged_data`` are still held at their reset values, and
the mutant differs from the RTL only while the link side is in reset.

Three more survivors of the top change its outputs only in a case that the top's
bench cannot reach. Mutants 101, 107 and 110 open a ring slot's gate at every edge,
so the busy bit falls at the edge after the claim. They differ from the RTL only
where it loses a crossing, which needs a ring slot held for 256 cycles or more. No
run of the top reaches that (Rolleston-DLP Specification, section 4.9, and section
10), and the partition testbench's ``lost`` run covers the busy check at the
partition's ports.

The partition's draw in sign-off run r51 leaves control mutants 102 and 110,
which load the count of ring slot 9 or 32 on a release as well. They are the
partition's counterparts of mutant 96, and the argument above holds for them at
the partition's ports. They change the ``rd_count`` pins, but only while
``rd_rvalid`` is low or on a read of a slot that is not busy, which the top never
sends (Rolleston-DLP Interface, section 5.2). A proof at ``dlp_part_store`` with
free inputs shows exactly that. It finds ``rd_count`` differing in frame 14 for
mutant 102 and in frame 12 for mutant 110, after a claim of the slot, the
crossing's release and a later request that names the slot again.

Both are therefore proved inside ``dlp_part_store_env`` (``checks/mutants``),
which drops every request that would read a slot that is not busy after the
current edge, and sets each data output to 0 while its valid is low, as the
interface defines them. The wrapper takes the busy bits from the store itself,
through an output that ``checks/mutants/dlp_part_store_probe.patch`` adds to both
copies and that changes no other logic. ``make check-mutants-seq-part`` runs the
list ``tests/cases/mutants/part_survivors.txt``. A first wrapper kept busy bits
and owners of its own, and the checker ended both proofs undecided at 278 s,
finding no relation between those registers and the store's. ``make
check-mutants-seq-part-bad`` runs ``tests/cases/mutants/part_caught.txt`` and
must show both of its cases to differ, so that the wrapper is seen to hide no
difference at a defined output. They are mutant 29, shown to differ at
``cnt_lost`` in frame 8, and slot 9's count held at its reset value, which
differs only at ``rd_count`` on a read that the wrapper lets through, shown in
frame 12. The results of one run of both targets are listed below. Each proof
has the check's 300 s of wall time on four threads.

=========  ======================================  ==========  ======  ======
Mutant     Module                                  Result      Time    Stop
=========  ======================================  ==========  ======  ======
102        ``dlp_part_store_env``                  proved      146 s   145 s
110        ``dlp_part_store_env``                  proved      59 s    57 s
29         ``dlp_part_store_env``, bad case        differs     2 s     1 s
count9     ``dlp_part_store_env``, bad case        differs     2 s     1 s
=========  ======================================  ==========  ======  ======

The project's sequential check (``make check-mutants-seq``) settles three of the
top's survivors. It applies each survivor as a patch to a copy of the RTL
(``tests/cases/mutants``) and proves the copy against the RTL with the equivalence
checker. Each patch makes the drawn change in the drawn instance alone, which is
lane 6's FIFO for mutant 22, partition 0's second store macro for mutant 27 and
ring slot 23 for mutant 0. Both copies start in reset, later resets are free and
the scan inputs are held at 0, so the proof covers the functional mode. Each
proof runs at the smallest module at whose ports the argument above holds, and a
proof at a module holds for each of its instances. Macros are compared at their
pins, unless the argument rests on their contents, in which case they are
modelled as memories. Each proof has 300 s of wall time on four threads.

The survivors are taken from the sign-off's own draw. ``make mutants-draw`` runs
its mutant check on the top, and ``make mutants-draw-list`` writes the survivors
with the check's text and version into ``tests/cases/mutants/top_draw.txt``.
``make check-mutants-draw`` fails when a later draw's survivors, their text or the
command's version differ from that list, when a survivor has no patch, or when the
bad case's mutant is no longer caught.
``make mutants-rerun`` runs the draw, the comparison and both sequential checks
after an RTL change, and fails if any of them fails.

The draw of the RTL at commit 39534b3, release 2.0's RTL with the lane enables
folded in and the 175 MHz restructuring (signoff 1.6d, the check's default seed),
holds the survivors 0, 21, 22, 27 and 30 with release 1.3's text, and one new
survivor, 12, which inverts ``rst_n`` in the partitions' test-mode reset bypass of
the clock and reset unit. Mutant 12 changes the partitions' resets only while
``test_mode`` is high, which no functional test sets. The bench's
``test_mode_reset`` test (section 4) catches it in the run
``registers+test_mode_reset``, so the benches catch 25 of 30, and the survivors
are 0, 21, 22, 27 and 30. ``make check-test-mode-reset`` also compares every
partition's and band region's reset with ``rst_n`` in test mode, and its bad twin
fails on the mutant's patch. The results of the sequential check on the draw
before that test, within ``make mutants-rerun`` in run r51 (mutant 12 in a run of
its own), are listed below. The stop is the
checker's own wall time at the end of the proof. For an undecided proof, the
frames are the most that the checker's settle rounds ran from reset without a
difference, as its log gives them.

=========  ==============================================  ==========  ======  ======  ======
Mutant     Module                                          Result      Time    Stop    Frames
=========  ==============================================  ==========  ======  ======  ======
0          ``dlp_part_store``                              proved      58 s    57 s
12         ``dlp_crg``                                     proved      1 s     0 s
21         ``dlp_crg``                                     proved      2 s     0 s
22         ``dlp_top``, partitions as boxes, FIFO macros   undecided   299 s   280 s   47
           as memories
27         ``dlp_top``, store macros as memories           undecided   327 s   288 s   10
30         ``dlp_part_store``                              proved      2 s     1 s
=========  ==============================================  ==========  ======  ======  ======

The checker gives no induction depth and no depth of a bounded proof when it
ends without an answer. Its help does not say whether the settle rounds cover
every input sequence, or how a frame maps onto the cycles of ``clk_core`` and
``pclk``, so the frames are not a bounded proof. Mutants 22 and 27 rest on the lane
writer's order of writes and reads, so they can only be checked at the top. There
the checker found neither a difference nor a proof within its budget, and the check
fails. The lane-enable change adds the allocator's lane flags and the lane writer's
queue flag, and leaves the writer's FIFO port, its reads of the store and the store
itself as they were, so the arguments above still hold for both. ``make
check-mutants-seq-bad`` runs the same check on caught mutant 3, which it shows to
differ at the lane writer's ``write_addr`` in frame 22. The control draw's
survivors, 92, 97, 102, 106, 109 and 110 in this draw, were not run.

The draw on the RTL of release 2.2 holds the same survivors with the same text,
but for the net that mutant 21 names at the mux's select. ``make
check-mutants-seq`` in run r58 proved 0 in 47 s (stop 45 s), 21 in 0 s and 30 in
1 s, and left 22 undecided at 271 s (stop 260 s, 47 frames) and 27 at 305 s
(stop 285 s, 10 frames). The read arbitration of release 2.2 changes the order in
which the writers' reads are granted, not a writer's own order of FIFO writes
and store reads, so the arguments for 22 and 27 above still hold.

The draw on the RTL of release 2.3 (run r64) holds the same survivors with the
same text. ``make check-mutants-seq`` in run r65 proved 0 in 50 s (stop 49 s), 21
in 1 s and 30 in 2 s, and left 22 undecided at 271 s (stop 261 s, 47 frames) and
27 at 309 s (stop 286 s, 10 frames). The start rule of release 2.3 moves only the
pointer up to which the link side may read, and the rank offset only the order of
grants, so a writer's own order of FIFO writes and store reads is as before and
the arguments for 22 and 27 still hold.

The draw on the RTL of release 2.4 (run r69) holds the same five survivors with
the same text, request_nodata's as mutant 31. The words in hand and the rank of
release 2.4 again change only when the link side may read and the order of
grants, so the arguments above still hold, and ``make check-mutants-seq``, whose
list keeps the earlier numbers, ended as before (run r69). The draw's sixth
survivor, 29, inverts the last-row flag in lane 1's count of words in hand, so
that a row not yet staged counts one word when it is full and four when it is its
partition's last. It changes when a packet may start and how the writer ranks,
which the ports can show, but no run shows it reliably. With the same change on
the RTL in Verilator, the spread case of ``run_dry`` fails by one cycle of
latency on lane 6 (41 cycles) at both periods, while the sign-off's runs on its
mutated netlist pass, and 48 directed runs of run r67 with a one-cluster row in
three partitions on lane 1 ran no packet dry and broke no latency bound. It has
no test yet, and it is not argued to be harmless.

The 175 MHz configuration reads the same RTL, and its check's mutated netlist was
byte-equal to that of the 150 MHz configuration on the RTL of commit 19ce3b7, so
its draw is the same. Its mutant check ended before any mutant ran while the
``apb_resets`` run failed at 5.714 ns with no mutant on ("read cut in cycle 3 by
rst_n: 000 reads 444c5001 after the reset, expected 0"). With the reset values of
section 4 every run passes at 5.714 ns, and that check catches 25 of 30 and 14 of
20, with the survivors of the 150 MHz check. Its coverage is 99.47% of lines and
98.54% of branches, as at 150 MHz.

7.4 Bad inputs for the bench
----------------------------

``make tb-case TB_CASE=PATCH TB_CASE_TESTS="RUNS"`` applies a patch to a copy of the
RTL, builds the bench on it without the RTL's assertions, and passes only when every
named run ends with ``BENCH FAIL``. ``make tb-part-case`` does the same with the
partition testbench and the runs of section 2.3. The patches kept under
``tests/cases`` and the runs that must catch them are listed below.

======================================  ============================  ==========================================
Patch                                   Runs                          Change
======================================  ============================  ==========================================
``prdata_cleared_in_arm.patch``         ``registers``                 ``prdata`` cleared when the ``pclk`` side
                                                                      raises its request
``queue_total_bit_every_push.patch``    ``skew``                      bit 3 of queue entry 1 of lane writer 0
                                                                      loaded at every push to that lane
``release_with_divided_clocks.patch``   none since release 2.5        release registers of the clock and reset
                                                                      unit cleared by the synchronizer output,
                                                                      and every domain released at E0
``divider_nonblocking.patch``           ``random``                    divider flops with nonblocking
                                                                      assignments
``truncate_above_limit.patch``          ``truncation``                packets truncated from a backlog of 129
                                                                      words instead of 128
``truncated_increment_wins.patch``      ``registers``                 an increment of ``TRUNCATED`` wins over
                                                                      a write in the same cycle
``part_overflow_increment_wins.patch``  ``registers``; partition      an overflow increment wins over a
                                        ``counters``                  counter write in the same cycle
``part_busy_set_in_count_window``       partition ``lost``            busy bit of ring slot 19 set in every
``.patch``                                                            cycle in which ``count_xing`` names it,
                                                                      as mutant 98 of the partition
``part_release_before_busy_check``      partition ``lost``            a release landing at the end of cycle 3
``.patch``                                                            clears the slot before the busy check
``part_mask_write_bypass.patch``        partition ``masks``           a mask write used by the masking stage
                                                                      in the cycle in which it lands
``part_masked_gate_open.patch``         ``masks``; partition          masking register's gate held open in
                                        ``masks``                     every partition, as mutant 19
``lost_kept_over_reset.patch``          ``apb_resets``                ``LOST`` keeps its value over a core
                                                                      reset
``idle_reads_unmarked.patch``           ``latency``                   no read of a packet on an idle lane
                                                                      marked (rule D10)
``idle_reads_all_marked.patch``         ``skew``                      every read marked as one of a packet
                                                                      on an idle lane
``mutants/part_reset_bypass_``          ``test_mode_reset``           ``rst_n`` inverted in the partitions'
``inverted.patch``                                                    test-mode reset bypass, as mutant 12
``test_mode/fe_mux_divided.patch``      ``test_mode_reset``           ``clk_fe`` root mux on the divided clock
                                                                      in test mode
``test_mode/pclk_mux_kept.patch``       ``test_mode_reset``           ``pclk`` root mux on ``pclk`` in test
                                                                      mode
``test_mode/fifo_read_enabled``         ``test_mode_reset``           lane FIFOs read in test mode
``.patch``
``test_mode/fe_reset_inverted``         ``test_mode_reset``           partitions' ``clk_fe`` reset inverted in
``.patch``                                                            test mode
``test_mode/link_reset_inverted``       ``test_mode_reset``           link sides' reset inverted in test mode
``.patch``
``test_mode/pclk_reset_``               ``test_mode_reset``           ``presetn`` through its synchronizer in
``synchronized.patch``                                                test mode
======================================  ============================  ==========================================

The first two were run and failed as required, with 99 and 19 failures. The
``latency`` run passes on the second patch, which also shows that the target fails
when a run misses the change. The third patch is run from a random start, and the
bench catches it only where that start leaves a divided-clock register in a state
that the early release lets through. On release 1.3's RTL random start 6 caught
it, with 1,009 and 10 failures, the first a lane word outside a packet 25 ns after
the power-up release. On release 2.0's RTL, with the region copies of the release
registers, the same fault was caught from random starts 2, 4, 7, 9, 10, 11 and 12
of the first twelve and missed from 1, 3, 5, 6 and 8, so the case ran from start
2. On release 2.5's RTL it passes from all twelve starts, and it is no longer run
(section 10). ``idle_reads_unmarked.patch`` fails ``latency`` with 50 errors, the
first "crossing 63 on idle lane 7: latency 41.00 cycles above 40", on idle sweep
cases 3 and 4. ``idle_reads_all_marked.patch`` fails ``skew`` with 120 errors, the
first "crossing 75 on lane 7 truncated at backlog 13, which only a lost crossing
allows", since queued releases never pass the reads and crossings are lost. The
case builds without the RTL's assertions. Built with them, the arbiter's
assertion that no two marked reads wait at one port fires in ``skew`` at 486 ns.
``divider_nonblocking.patch`` fails ``random`` on the shared-edge
checks of section 3 with 10 errors (run r70).

The six patches added with the partition testbench were each run once and failed
as required. ``truncate_above_limit.patch`` failed ``truncation`` with 5 failures,
the first ``crossing 473 on lane 1 not truncated at backlog 128``.
``truncated_increment_wins.patch`` failed ``registers`` once, on a read of
``TRUNCATED`` of 32,794 against 0 to 40. ``part_overflow_increment_wins.patch``
failed the top's ``registers`` with 22 failures on ``OVERFLOW[0]`` and the
partition's ``counters`` with 8, where the write cycle 3 gave the old value plus
112. ``part_busy_set_in_count_window.patch`` failed ``lost`` with 19 failures,
the first crossing 275 flagged lost in slot 19. The patch of the release before
the busy check failed ``lost`` with 122 failures, every release sent in cycle 2
leaving its crossing kept. ``part_mask_write_bypass.patch`` failed ``masks`` with 182
failures, the first crossing 53 counting 0 clusters where the old mask kept 16.

``part_masked_gate_open.patch`` failed the top's ``masks`` run with 25 failures.
One came from the earlier mask rewrites and 24 from the flipped words, each a
packet with the count of the old word and clusters that match neither word. The
same change in partition 2 alone, as the mutant has it, run from all ones, gave 6
failures. Before the flipped words were added, the run failed once on the patch
and passed on the mutant.

``lost_kept_over_reset.patch`` failed ``apb_resets`` with 45 errors, the first
``counter at 018 reads 28415, expected 0..0`` after the first core reset of the
sweep. ``mutants/part_reset_bypass_inverted.patch`` failed ``test_mode_reset``
with 232 errors, the first ``APB access to 020 never ended``, which is the first
read of a partition register after ``rst_n`` in test mode. ``make
check-test-mode-reset-bad`` fails on the same patch by comparing the reset pins
inside the design, and the bench case now shows it at the ports. Each of the six
``test_mode`` patches fails one check of the run, as listed below.

===================================  ======  ===============================================
Patch                                Errors  First failure
===================================  ======  ===============================================
``fe_mux_divided.patch``             1,000   ``fe_clk`` 0000 a quarter period after a
                                             ``clk_core`` rising edge
``pclk_mux_kept.patch``              502     ``pready`` rose 0.938 ns after a ``clk_core``
                                             rising edge
``fifo_read_enabled.patch``          463     lane 0 sent 0x0697 after 0x8000
``fe_reset_inverted.patch``          4       ``OVERFLOW[0]`` reads 0 after hits at every
                                             other strip
``link_reset_inverted.patch``        1       0 of 8 lanes sent a word
``pclk_reset_synchronized.patch``    1       a read in the first cycle after ``presetn``
                                             took 18.9 cycles, from an idle port 16.9
===================================  ======  ===============================================

``make check-store-release-bad`` builds the check of section 7.2 on the RTL with
``tests/cases/mutants/slot6_claim_strobe_high.patch``, which is partition mutant
29 of run r51, and passes only when the check ends with ``STORE RELEASE FAIL``.
It failed with 28 errors, the first ``crossing 134: cnt_xing 6 cnt_count 3
cnt_lost 1, expected 6, 3, 0``, which is round 2's crossing lost in slot 6. The
same change on slots 6 to 8 together, run once by hand, lost crossings 134, 135
and 136, so the releases in cycles 2, 3 and 4 each catch it. The locked
partition testbench passes all eight runs with the mutant.

8 Project Scripts
=================

The sign-off command does not measure every target, so the project's own scripts
cover the rest. Each one fails ``make signoff`` when its limit is missed, and each
was seen to fail on the bad inputs under ``tests/cases``. They are listed below
with their results on runs r06 and r07.

====================  ==============================================  ====================================  ======================
Script                Checks                                          Bad inputs that fail it               Result
====================  ==============================================  ====================================  ======================
``check-scan-sim``    a pattern shifted through each of the 22        two scan connections swapped, a       pass, 0 mismatches
                      chains of the routed netlists in ``shift``      lockup latch on the wrong clock, a
                      mode, arriving after exactly the chain's        chain flop held in reset, a capture
                      length, with the hits and APB inputs taking     register and an APB register with
                      new values on every edge                        scan enable tied low
``check-xprop``       from unknown values, both resets at their       the resets of the selection phase     pass; ``scan_out``
                      minimum lengths, then no control output         registers behind ``cnt_crc_valid``    unknown in 65 of 528
                      unknown, on the RTL and the routed netlists     and of the lane output registers      top cycles (a note)
                                                                      removed, in the netlists and in the
                                                                      RTL
``check-flat``        the partition alone and the top with every      a period 10% shorter, a root mux      fails on r09, see
                      partition copy's netlist and wires, both        pin named hierarchically, a slow      below
                      modes, slow and fast corners each on its own    leaf buffer, a clock slew limit of
                      parasitics, setup and hold, skew, insertion     0.05 ns, a slow edge at a divider
                      and clock slew of section 9 of the              output and at the partition's macro
                      specification, the ten worst paths of each      clock pins, the partition timed on
                      check                                           the fast parasitics at the slow
                                                                      corner, a missing parasitics file,
                                                                      no sessions
``check-layout``      routed utilization (62% and 60% of the band,    an outline shrunk by 10%,             pass
                      within 3 points), channel width at most 30 um,  partitions 40 um apart, hold cells
                      hold cells under 2% of the cell area at each    at 2.9% and one left unrecorded,
                      level, mode and corner, TopMetal2 spacing       a 6 um strap 4 um from another
``check-floorplan``   pin sides, macro orientations, keep-outs,       one macro set upright at each         pass
                      routing layers, chain count and length          level
``ci-gate-bad``       the flow's routed reports against the open      a router violation and a setup        pass
                      items                                           miss
====================  ==============================================  ====================================  ======================

The partition's bad netlist removes the reset of the registers behind
``cnt_crc_valid`` that hold through feedback on the ungated ``clk_core``, which are
the finder's ``select_active`` and ``select_phase``. A register in a gated bank
cannot show a missing reset, because reset opens its gate and it loads a known
value. Without their reset ``cnt_crc_valid`` is unknown for 7 cycles after the
partition's reset ends, until the first crossing loads the selection phase.

The four-state run takes ``scan_out`` as a test output. In functional mode it
shows the last flop of its chain, and two of the top's chains end on registers
that need no reset (an APB response register and one that loads SRAM data), so
its unknown cycles are printed and not failed.

The flat check runs eight sessions in OpenROAD, each level in both modes at the
slow and fast corners. Each corner is timed on its own parasitics, which the check
extracts from each routed level with the platform's nominal pattern rules and
scales like sign-off, by 1.12 for the slow corner and 0.88 for the fast corner
(Rolleston-DLP Specification, section 9.1). A session that did not end, a missing
parasitics file or one of another corner fails the check.

The top is linked flat and reads one parasitics file for each corner, in which
``checks/flat_spef_join.py`` joins every partition copy's extraction to the
top's. The join turns each partition pin into an inner node of the top net that
meets it, so every net that crosses a partition pin is annotated from its driver
to its last load. OpenROAD cannot annotate these nets when each partition's file
is read into its instance of a hierarchical link, because it files their
parasitics under one net object and looks them up under another. The join also
writes a map from each cell pin on a partition port's net to that partition pin,
from which the check names the partition pins of the crossing paths and the
clock's entry into each partition. Each session also lists every end's slack and
class, and ``make compare-flat`` sets the top's ten worst paths of each class
beside those of a sign-off run on the same layouts (``signoff.rpt`` in the top's
folder). Each top session also records the worst slack through every partition
data input at the cells that it drives, which the comparison sets beside
sign-off's end at that partition pin.

``make check-view`` times every input of the partition in OpenROAD under the
constraints' derates and holds each view's setup and hold arcs at zero slew to
the worst margin that the port reaches, with the clock gates' enables reported
apart. It allows 5 ps and runs in ``make ci``, not in ``make signoff``. On r47's
layouts the views of the derated writer pass within 1 ps, and a view written with
plain checks fails by 138 ps (run record ``r47_partition_views``).

The clock trees are traced backward from every register, latch and macro clock
pin, and forward from the sources of every clock through the buffers, muxes, gates
and dividers. The forward trace finds the wire from each divider to its root mux,
which carries no clock in the timer. Every pin found is held to the constraints'
0.25 ns limit, and the report counts the pins of each kind. The ten worst setup
and hold paths of each level, mode and corner are written to ``paths.rpt`` in the
level's folder, each with its cause: a port, a crossing of a partition pin, a
macro, a scan hop, a reset, a path between clocks, or internal.

The layouts of run r09 were built before the slew limit, and fail the check.
Their worst slacks, in ns, are given below.

==========  ======  ======  ======  ======
Level       Mode    Corner  Setup   Hold
==========  ======  ======  ======  ======
dlp_part    func    slow    0.501   0.120
dlp_part    func    fast    1.088   -0.004
dlp_part    shift   slow    17.018  0.147
dlp_part    shift   fast    19.270  0.009
dlp_top     func    slow    0.009   0.211
dlp_top     func    fast    0.681   0.003
dlp_top     shift   slow    14.490  0.211
dlp_top     shift   fast    18.897  0.013
==========  ======  ======  ======  ======

Both levels meet setup. The partition alone misses hold by up to 4 ps in
functional mode at the fast corner, on six input ports (``cfg_wdata[22]``,
``rd_valid``, ``rd_last`` and ``xing_num[1]``, ``[2]`` and ``[6]``). Their
registers hang on the late branch of the ``clk_core`` tree, 0.12 ns behind the
mean register arrival from which the port budgets count, and the path from the
pin takes only 0.08 ns. Sign-off measures the same path at +0.017 ns, because its
capacitances on that branch are 2% to 8% lower and its mean arrival lies 7 ps
later. The flat top meets hold by 3 ps, on the scan input ``scan_in[4]`` into
``g_arbiter[1].u_arbiter.grant[1]``. ``clk_fe`` reaches its registers 5.21 ns
(functional) and 5.35 ns (shift) after the block pin at the slow corner, over the
5.1 ns limit. Every register and macro clock pin meets the slew limit (0.140 ns at
worst), but at the slow corner 5 pins of the partition alone and 33 of the flat
top, its four partition copies included, are over it. All are at the roots: the
outputs of both dividers (0.63 ns and 0.56 ns), the root muxes, the trunk roots
and each partition's clock port buffers and first stage (0.45 ns).

A miss stands in the pending list with its figure until it is met.

9 Sign-Off
==========

Each level is signed off by the machine's sign-off command with its own
configuration and the specification's limits. The partition's design description
names the partition testbench of section 2.3 as its bench, so its bench, gate
simulation, coverage, mutant and power checks use those eight runs, the power
those of ``workload``. An extra bench in the sign-off configuration would count
for coverage and mutants in CI but not at a release, so the partition testbench is
the main bench and the configuration has none. The top-level testbench still runs
the partition's RTL in the top's own checks. The command checks the testbench on
the RTL and on the netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners with extracted
parasitics and 5% variation, port budgets, slew, capacitance and fanout, placement,
routing, antennas, the power grid and its static drop, and DRC and LVS without
waivers. The design is signed off when one ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels and the scripts of section 8 pass.

CI runs the sign-off's design, bench, mutant and coverage checks on every
landing. It also runs the flow at full size through detailed routing at both
levels and fails on an unconstrained endpoint, an unmatched constraint, an
illegal macro, an unconnected supply, an unrouted net, a router DRC violation or
negative slack that the pending list does not hold. It runs the early sign-off
check on each placed level, the project scripts of section 8 with their bad
inputs, the bench checks of section 7.4 on their patched RTL, and a proof that
each level's routed netlist equals its RTL.

10 Known Gaps and Open Items
============================

The gaps of the testbenches are listed below. The partition's lost crossings, the
release and busy check in one cycle and the mask write in the cycle of the masking
stage are covered at the partition's ports (section 2.3), and are listed here only
where the top cannot reach them.

==========================================  ================================================
Gap                                         Reason
==========================================  ================================================
``LOST`` rising, and a lost crossing at     not reached at or above the sustained rate
the top                                     with every lane in service. The ring slot
                                            hold is measured, not proven: 31 cycles at
                                            14 clusters a crossing, 162 at 64, against
                                            the deadline of 256 (run r74, Rolleston-DLP
                                            Specification, section 4.9). ``make
                                            lost-run`` fails at 256, and ``make
                                            lost-case`` loses crossings with an arbiter
                                            that grants every other cycle. With a lane
                                            alone ``backlog_bound`` loses a crossing in
                                            two of its rounds (section 2.4), which the
                                            specification allows with lanes out of
                                            service
write against an increment of ``LOST``      ``LOST`` increments only in
                                            ``backlog_bound``, where no write meets it
mask write in the cycle of the masking      not aimed at from the top's ports, because
stage, at the top                           the APB handshake hides the cycle of the
                                            write. The ``masks`` run reaches it by chance
                                            and cannot count how often
cycle of the overflow increment at the      not given by the specification. The partition
partition's pins                            testbench accepts it from the end of cycle 3
                                            to the end of cycle 8 and judges the write
                                            against it by its single switch
``scan_en``, and ``test_mode`` at the       the partition testbench holds ``scan_en`` at
partition                                   0, and the top's ``shift_mode`` raises it
                                            only to see that no check of the design
                                            fails and that the block returns to the
                                            functional mode (section 2.4). Shift rests
                                            on the scan shift run of section 8.
                                            ``test_mode_reset`` sets ``test_mode`` at the
                                            top's ports (section 4), and the partition
                                            testbench holds it at 0
``FINDER_SLOTS`` of 1 to 3                  five top-level runs at each value, without the
                                            runs that need 14 clusters per crossing
                                            (section 6). The partition testbench runs all
                                            eight tests at 1 to 4 (``make tb-part-slots``)
mutants that change no port of the top      slot_owner, request_nodata, write_enable_q
                                            and macro_valid without reset, the select of
                                            the ``clk_core`` root mux, a cluster store
                                            mask bit held high and a slot count loaded on
                                            a release, argued in section 7.3
mutants that change a port only through a   a ring slot's gate held open (mutants 101,
lost crossing                               107 and 110), section 7.3
==========================================  ================================================

A crossing is lost at the top only when a partition's release of the crossing 64
before it clears the ring slot 256 cycles or more after its claim. The ring slot
testbench of the top (``make lost-run``) measures that hold under nine workloads,
20,000 crossings and ten seeds each, and the longest hold was 31 cycles at 14
clusters a crossing and 162 cycles at 64 (run r74). The read arbiter's rule alone
does not bound a refusal below the deadline, because a writer refused on a read of
a packet that has not started keeps its rank, so the figures rest on these runs
and not on a proof. ``make lost-case`` builds the RTL with an
arbiter that grants at most every other cycle, and the ``single`` and
``after_burst`` workloads then lose crossings and increment ``LOST``. With the
design's arbiter and every lane in service the ``LOST`` increment stays
unreached by every top-level run (section 7.1). The same testbench fails a run in
which ``lane_valid`` falls inside a packet, and prints the packets that it saw and
those that ran dry. ``make lost-dry-case`` builds the RTL with a writer that
publishes a packet's header before its first cluster word, and the ``single`` and
``after_burst`` workloads then run 8 packets dry each without losing a crossing.
The ring slot runs of releases 2.3, 2.5 and 2.6 ran no packet dry (runs r65, r70 and r74);
those of release 2.2 with this monitor, at seeds 1 and 2 of every workload, ran none dry either, so
these workloads do not show its fault.
The same runs bind the lane choice counter of section 2.2, with every lane in
service from reset, and none of their crossings finds a nearly full writer queue.

The points where the built design misses the plan or the requirements are listed
below, with the run that gives each figure. Each stays open until it is met or the
requirement is changed.

==========================================  ================================================
Item                                        Figure
==========================================  ================================================
cells in the top                            34,048 at synthesis, 30,629 without buffers and
                                            ties, against 20,000 planned, and 53,313 placed
                                            (run r64)
cells in a partition                        10,493 at synthesis, 9,958 without buffers and
                                            ties, against 25,000 planned at the largest
                                            ``FINDER_SLOTS``, and 14,632 placed (run r64)
cells in the block                          76,020 at synthesis, 70,461 without buffers and
                                            ties, and 111,841 placed, against about
                                            120,000 in the requirements (run r64, the four
                                            partitions counted)
flops in the top                            8,142 against 4,300 planned (run r64), 10
                                            chains instead of 8 and 22 scan ports instead
                                            of 24
idle-lane latency of a packet with          at most 37 cycles by the argument of
clusters                                    Rolleston-DLP Specification, section 10.1,
                                            and 37 at most in the bench runs (run r74),
                                            against the plan's budget of 21 and within
                                            the bound of 40
partition configuration answer              waited for without a timeout
==========================================  ================================================

The weaknesses of the checks themselves, on the release run r64 and its flat
timing, are listed below. Figures of earlier runs are named as such.

==========================================  ================================================
Weakness                                    Figure and reason
==========================================  ================================================
sign-off's RTL check                        the next states of 11 of the partition's
                                            2,473 registers and 1 of the top's 8,142 rest
                                            on 64 random runs of 20,000 cycles (run r64).
                                            The project's equivalence run proves both
                                            routed netlists in full
flat timing of the top against sign-off's   the port budgets count from the same reference
                                            register, and the worst path through each
                                            partition input is searched in ``make
                                            compare-flat``. On the layouts of release
                                            2.3 (run r64) the flat check's worst setup,
                                            +0.100 ns, and hold, +0.040 ns, equal
                                            sign-off's to 1 ps, and the ten worst paths
                                            of each class, mode and corner agree with
                                            sign-off to 0.8 ps. On release 2.1's layouts
                                            (r54) the partitions' own paths agreed with
                                            the partition alone to 0.1 ps but for 256
                                            ``clk_fe`` paths of ``u_part3`` at 15 ps
                                            less, and the 1,024 ``hit`` inputs read
                                            0.073 to 0.087 ns (fast) and 0.165 to 0.199
                                            ns (slow) more slack flat than at sign-off,
                                            on setup and hold alike, with +11.9 ns of
                                            setup and +1.2 ns of hold. That difference
                                            was not traced, and was not compared again
                                            on the later layouts
clock slew and skew margins                 the worst tree pin is a buffer at 0.201 ns at
                                            the slow corner, against 0.25 ns, and the
                                            worst gate pin is at 0.144 ns. The block's
                                            skew is 0.475 ns against 0.8 ns, and the
                                            insertion 4.045 ns (``clk_core``) and 4.297 ns
                                            (``clk_fe``, shift) against 5.1 ns (flat
                                            check, r64)
hold cells on the lane outputs              the flow's hold repair puts a delay cell of
                                            0.63 to 0.68 ns between each lane output
                                            register and its output buffer, where
                                            sign-off's hold on the outputs is +4.57 ns.
                                            The lane outputs keep +0.141 ns of setup at
                                            the slow corner (+0.377 ns in r62, with a
                                            smaller delay cell there). Why the flow sees
                                            a hold need on them was not traced (flat
                                            check, r64)
corner parasitics                           OpenRCX extracts with the pattern rules, and
                                            each corner scales the capacitance (1.12 and
                                            0.88) and keeps the resistance, as sign-off
                                            does. The kit's rule sets derived for Magic are
                                            not used (Rolleston-DLP Specification, section
                                            9.1). The flow's stages time on the router's
                                            estimates and its own extraction at nominal
                                            capacitance
hand-off Liberty                            the top's functional views leave out
                                            exceptions given with ``-to``, so they may be
                                            tighter than the block. The shift constraints
                                            hold no exception
release equivalence                         the partition's gated netlist is proved equal
                                            to release 1.0's RTL, and the top's to release
                                            1.3's RTL with its lane-enable patch, the
                                            read arbitration patch of release 2.2, the
                                            start-rule patch of release 2.3, the
                                            start and rank patch of release 2.4 and the
                                            rank floor and release queue patch of
                                            release 2.5, with
                                            ``scan_en`` held at 0 and a
                                            reset's release taken as settled at the clock
                                            edge, since a gate open in shift or in reset
                                            passes edges on which the release's registers
                                            held (``make equiv-release``)
mutants of the top                          24 of 30 caught at both grades, against 26, and
                                            14 of 20 in control logic (run r71, the same
                                            draw over all modules and the same verdicts as
                                            release 2.4's in run r68). Of the survivors
                                            over all modules the sequential check proves
                                            0, 21 and 31 (30 in earlier draws) and leaves
                                            22 and 27 undecided, which section 7.3
                                            argues, and 29 has no reliable test. The item
                                            is open in the sign-off's list at both
                                            grades. Control survivor 92 is new in release
                                            2.5: ``release_valid`` of partition 3 held at
                                            1 in the release queue's direct grant, which
                                            sends a release of the allocator's last
                                            crossing in every cycle with no read waiting
                                            and an empty queue. Whether that can free a
                                            ring slot early enough to change a packet was
                                            not analysed, and no test catches it
mutants of the partition                    29 of 30 and 18 of 20 (run r64). Survivor 29 is
                                            caught by ``make check-store-release``, and 102
                                            and 110 are proved under the read port's rules
                                            (section 7.3)
test mode at the ports                      a core reset synchronizer left in the path in
                                            test mode only moves the crossing strobe's
                                            phase, which no port shows, and the store
                                            macros' enables are not seen at the ports. No
                                            wrong version shows the checks of the refusals
                                            during ``rst_n`` and of the fourth edge
                                            failing
read arbitration's offset and release       the floor of 8 words follows from the 7 words
queue                                       that a lane sends while a granted row reaches
                                            it. The offset of 12 words, its fall of one
                                            word a cycle and the release queue's wait of
                                            8 cycles were chosen in burst runs (section
                                            2.7), and the idle-lane bound is kept by one
                                            ``clk_link`` cycle. An offset that serves
                                            every started packet first fails ``skew`` on
                                            the idle-lane latency (``make
                                            ci-tb-cases``). The pipeline model's
                                            starvation case passes with its scaled
                                            offset from 0 to 5 words and fails from 6
                                            (Rolleston-DLP Protocol Models), and no model
                                            run has the offset that falls with waiting or
                                            the release queue
start of a packet with clusters             that a started packet never runs dry is
                                            proven only for a packet whose rows are all
                                            granted when it starts (Rolleston-DLP
                                            Specification, section 4.5). For the others
                                            it is measured: the start gives 8 words in
                                            hand, 16 ``clk_core`` cycles, no writer whose
                                            packet has not started is served ahead of a
                                            started packet with 7 words or less, and a
                                            release only after 8 cycles of reads, but no
                                            bound is derived on how often reads of other
                                            started packets can refuse a read at one
                                            port. A started packet can therefore run dry
                                            on an input that no run has reached. Under
                                            a rule that serves such packets in turn
                                            ahead of releases, ``checks/dry_bound``
                                            still finds a packet that runs dry unless it
                                            starts with 24 words in hand, and that rule
                                            with 16 words raised the idle-lane latency
                                            to 45 to 55 cycles and the top's area by 8%
                                            in run r67, so it was not built. No model
                                            run holds a packet for three cluster words
                                            or words in hand
start hold undone                           a writer that starts a packet on its first
                                            cluster word whatever its rows
                                            (``tests/cases/start_on_first_cluster
                                            .patch``) fails only through the marking of
                                            rule D10 that its change also ends, and with
                                            the marking kept it fails no bench run or
                                            burst seed tried (section 2.7), so no test
                                            shows what the start hold of rule D7 guards
                                            against. The case is kept and is not run in
                                            CI
rank of started packets                     a rank that leaves out a started packet's
                                            words in hand
                                            (``tests/cases/rank_without_granted_rows
                                            .patch``) and an arbitration that serves
                                            every started packet ahead of one that has
                                            not started (``rank_started_first.patch``)
                                            failed the idle-lane latency check until
                                            rule D10. Every bench run passes on both now
                                            (run r74), so no test shows a wrong rank
                                            among started packets. The cases are kept
                                            and are not run in CI
shared-edge checks                          the checks of section 3 that every register
                                            on a divided clock samples ``clk_core`` as it
                                            was before a shared edge run in the bench's
                                            own builds and in CI, not in sign-off's
                                            bench, whose rules refuse references inside
                                            the design, nor in ``make sim-bench``
release registers of the clock and reset     ``release_with_divided_clocks.patch`` clears
unit                                        the release registers from the synchronizer
                                            output and releases every domain at E0. It
                                            failed the random-start runs only while the
                                            divided clocks rose after the ``clk_core``
                                            registers in simulation. With the divider of
                                            release 2.5 the registers on the divided
                                            clocks see the reset still asserted at E0, as
                                            the removal check does in the layout, and
                                            ``random`` and ``first_packet`` pass at 12
                                            random-start seeds (run r70). No bench test
                                            now fails the case, and it is not run in CI;
                                            the release at E0 is left to sign-off's
                                            recovery and removal timing
``FINDER_SLOTS`` of 1 and 2                 ``latency`` fails its seven-lane part at 1 and
                                            2 slots (``make tb-slots``, run r70), on
                                            release 2.4's RTL as well, because that part
                                            asks for 12 clusters a crossing (section 6)
sustained parts of ``run_dry``              on release 2.1 the ``rotated`` and ``split``
                                            parts, 2,000 crossings each, ran dry in none
                                            of their runs, so the contention case and
                                            ``bursts`` carry the test's failure there
                                            (section 2.4)
random shift at gate level                  ``shift_mode`` shifts random data through the
                                            RTL only. The routed netlists are shifted by
                                            the scan shift run of section 8, and no run
                                            returns a gate-level netlist to the
                                            functional mode after random data
CI wall time                                5,755 s from a clean clone (run r77), above
                                            the aim of 30 minutes, beside four sign-off
                                            runs on the same machine (1,691 s alone in
                                            run r73). The bench cases, 5,752 s at 3
                                            threads there, are the longest lane, and
                                            ``idle_steal`` adds about 110 s to the
                                            random starts
proof budgets in wall time                  the sequential mutant checks stop a proof at
                                            300 s of wall time, so the machine's load can
                                            leave a proof undecided: survivor 102 of the
                                            partition stopped at 276 s under a load near
                                            25 (run r56), and its check failed there,
                                            where it passes in 165 s to 195 s otherwise.
                                            CI holds ``check-mutants-seq`` to the result
                                            that its row quotes, so a load that moves
                                            one survivor between proved and undecided
                                            fails CI (22 and 27 stopped at 279 s and
                                            287 s in run r66)
==========================================  ================================================
