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
``lane_clk``, and compares each packet with the model. It reaches nothing inside
the design. The same testbench serves the partition's sign-off, with partition 0 as
the design under test.

Nothing in this plan has a result yet. Each run, model and script below is either
written and not yet run, or planned. Results are recorded with the runs, and a miss
stays listed until it is fixed.

2 Bench Runs
============

The testbench has twelve runs, selected by ``+test=NAME`` with the seed in
``+seed=N``, which together must take under 40 seconds. Several cases therefore
share a run. The runs and what they cover are listed below.

================  ================================================================  ==========
Run               Covers                                                            Finding
================  ================================================================  ==========
``random``        random hits at several densities with random masks, mask changes
                  in mid-traffic and dense bursts, every packet against the model
``boundary``      clusters at strips 0 and 1023 and across every partition
                  boundary, runs longer than four strips, the neighbour exchange
``overflow``      crossings with the most starts, the rank limit, ``OVERFLOW[p]``
                  and its saturation
``masks``         mask register access, masked strips, mask writes against the
                  masking stage
``truncation``    a burst to truncation followed by light load, with no truncation  R1
                  once the backlog has drained, ``TRUNCATED`` saturation
``latency``       idle-lane latency at 0, 14, 20 and 64 clusters, at most 40        R2
                  cycles
``skew``          skewed partition splits at full load, and the second review's     R3, S1
                  case twice
``resets``        each reset alone in mid-traffic at its minimum length, both       R4
                  together, and an access in the first cycle after each reset
``apb_resets``    each reset, and both, asserted in every ``pclk`` cycle of a read  R4
                  and a write, to a top register and to a partition register
``first_packet``  ``rst_n`` at random phases, the first packet after each reset is  R5
                  crossing 0 with the first hits
``registers``     register map, reset values, ``pslverr`` cases, counter writes
                  against increments, saturation, ``BACKLOG[k]``
``workload``      14 clusters in every crossing for 2,000 crossings with random     R1, R3
                  splits, prints the sustained rate and the worst latency, gives
                  the activity for power
================  ================================================================  ==========

The workload run prints ``FIGURE sustained_clusters_per_crossing`` and
``FIGURE worst_latency_crossings``. The specification's limits require at least 14
for the first and at most 10 for the second.

The results of the RTL in the simulator, with the seeds of the bench's make
include, are listed below. The idle-lane latency is the worst latency of a packet
on a lane without backlog.

================  ====  ==========  ===================  ===================  ==========
Run               Seed  Crossings   Idle-lane latency    Worst latency        Result
                                    (cycles)             (cycles)
================  ====  ==========  ===================  ===================  ==========
``random``        1     758         29                   73                   pass
``boundary``      2     685         29                   29                   pass
``overflow``      3     378         29                   129                  pass
``masks``         4     1,351       29                   143                  pass
``truncation``    5     801         29                   329                  pass
``latency``       6     279         21                   29                   pass
``skew``          7     524         31                   63                   pass
``resets``        8     1,857       29                   41                   pass
``apb_resets``    9     3,357       29                   31                   pass
``first_packet``  10    217         29                   35                   pass
``registers``     11    2,655       21                   29                   pass
``workload``      12    2,133       29                   31                   pass
================  ====  ==========  ===================  ===================  ==========

The ``latency`` run measures 21 cycles for a two-word packet and 29 cycles for
packets of 14, 20 and 64 clusters. The ``workload`` run sustains 14.000 clusters
per crossing with a worst latency of 7.75 crossings (31 cycles). The latencies
above 40 cycles in the other runs are on lanes with a backlog, where the bound does
not apply.

3 Checks in Every Run
=====================

Every run applies the following checks, and any failure makes it end with
``BENCH FAIL``:

- Every packet has the format of Rolleston-DLP Specification, section 2, its CRC is
  correct, and its clusters equal the model's.
- Every crossing gives exactly one packet, and the crossing numbers follow each
  other without a gap after each reset.
- ``lane_valid`` never falls inside a packet, and ``lane_data`` is 0 while
  ``lane_valid`` is low.
- The lane choice and the truncation follow the allocator's rule, with a tolerance
  of two words for the words that are between the link side and the pins.
- No packet on a lane without backlog has a latency above 40 cycles. A lane counts
  as without backlog when every earlier packet on it has left.
- Every APB access ends within 20 ``pclk`` cycles, or with one of the reset
  outcomes of Rolleston-DLP Interface, section 9.3, and its read data and error
  flag are correct.
- No output is unknown once reset has acted, and a watchdog ends a run that hangs.

4 Resets
========

Each reset is tested alone in mid-traffic, at its minimum length (16 ``clk_core``
cycles for ``rst_n``, 4 ``pclk`` cycles for ``presetn``), and both together
(``resets``). An access is made in the first ``pclk`` cycle after each reset ends.
The ``apb_resets`` run steps the start of each reset, and of both, across every
``pclk`` cycle of a transfer, which is the only transfer between asynchronous
clocks. ``first_packet`` asserts ``rst_n`` at random phases of the crossing, so that
the reset meets the ``clk_core`` to ``clk_link`` transfers in every state.

A random start state comes from three places. The four-state reset simulation
starts from unknown values (section 8). The simulator runs the reset runs from a
random two-state start as well. The sign-off gate simulation runs every run from
three random starts and from all ones.

5 Protocol Models
=================

The ring slot protocol and the lane writer pipeline are model-checked, as described
in Rolleston-DLP Protocol Models. The message model checks ownership, release and
deadlock of the ring slots at the smallest size at which requests collide. The
pipeline model follows the writers, arbiters and FIFOs cycle by cycle and checks
that no lane underruns. The second review's case and R3's splits are cases of the
pipeline model. Every counterexample becomes a bench case. ``make model`` runs both
outside CI, and its four checks pass.

The models do not follow the RTL in two places (Rolleston-DLP Specification,
section 12). The model's main run starts a packet on its header alone, while the
RTL waits for the first cluster word as well. A variant with the RTL's start rule
also passes. The model sends the releases without data from the writer after its
reads, while the RTL sends them from the allocator ahead of all reads, and no model
run covers that placement exactly.

6 FINDER_SLOTS from 1 to 4
==========================

R6 needs the design at every value of ``FINDER_SLOTS``. ``make finder-slots``
synthesizes the partition at 1, 2, 3 and 4, and gave the cell counts of
Rolleston-DLP Specification, section 1. ``make tb-slots`` builds the testbench at
each value and runs ``random``, ``boundary``, ``overflow``, ``latency`` and
``skew``, since the model and the testbench take ``MAX_CLUSTERS`` from the package.
The runs that need 14 clusters per crossing are left out below 4, because a
partition keeps only 4, 8 or 12 clusters there. The last recorded sweep failed at
every value, on ``lane_data`` that was not 0 while ``lane_valid`` was low. That
fault has since been fixed in the RTL, and the sweep has not been run again.

7 Coverage and Mutants
======================

All runs together must reach 90% of the RTL's lines and branches. Of 30 mutants
drawn over all modules the runs must catch 26, and of 20 more in control logic 14.
A surviving mutant is answered with a better test, not with an exclusion. Coverage
is checked from RTL freeze on, and mutants from the first landing whose testbench
passes. The mutant check of the top stands in the sign-off's pending list until it
reads the top's RTL.

8 Project Scripts
=================

The sign-off command does not measure every target, so the project's own scripts
cover the rest. Each one fails ``make signoff`` when its limit is missed, and each
must be seen to fail once on a bad input before it is trusted. They are listed
below. All of them are planned and none has been run.

=========================  ===============================================  ==================================
Script                     Checks                                           Bad input that must fail it
=========================  ===============================================  ==================================
scan shift simulation      a pattern shifted through each of the 22         a netlist with two scan
                           chains of the final netlist in ``shift`` mode,   connections swapped
                           arriving after exactly the chain's length
four-state reset           from unknown values, both resets at their        the RTL with the reset of the lane
simulation                 minimum lengths, then no output unknown, on      output register removed
                           the RTL and the final netlist
flat timing                the top with the partitions' netlists and        a period 10% shorter
                           parasitics, both modes and corners, setup and
                           hold across the boundaries
utilization                partition at most 62%, top band at most 60%,     an outline shrunk by 10%
                           each no more than 3 points below its target
channel width              every channel between partitions at most 30 um   partitions placed 40 um apart
skew and insertion delay   the limits of Rolleston-DLP Specification,       a database before the clock tree
                           section 9, in each domain and mode
hold-buffer area           hold buffers under 2% of the cell area at each   a database repaired with an extra
                           level, both modes and corners                    hold margin of 0.5 ns
TopMetal2 spacing          5 um between TopMetal2 lines where one is wider  a layout with a 6 um strap 4 um
                           than 5 um and they run side by side for over     from another over 60 um
                           50 um, straps and rings included
floorplan and scan         pin sides, macro orientations, keep-outs,        a floorplan with one FIFO upright
targets                    routing layers, chain count and length, in CI
=========================  ===============================================  ==================================

The constraints set no transition limit on clock paths, so no project script
measures the clock slew. The sign-off command holds every clock pin to 150 ps at
the typical corner, and the Liberty limits apply at every corner (Rolleston-DLP
Specification, section 9).

A miss stands in the pending list with its figure until it is met.

9 Sign-Off
==========

Each level is signed off by the machine's sign-off command with its own
configuration and the specification's limits. The partition's bench checks run the
top-level testbench with ``dut.u_part0`` as the hardened block. The command checks the testbench on
the RTL and on the netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners with extracted
parasitics and 5% variation, port budgets, slew, capacitance and fanout, placement,
routing, antennas, the power grid and its static drop, and DRC and LVS without
waivers. The design is signed off when one ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels and the scripts of section 8 pass.

CI runs the sign-off's design and bench checks on every landing, with mutants from
the first landing whose testbench passes. It also runs the flow at full size
through detailed routing at both levels, the early sign-off check on each placed
level, the floorplan and scan target script, and a proof that the last netlist
equals the RTL.

10 Known Gaps and Open Items
============================

The gaps of the testbench are listed below. None of them is covered by another
run.

==========================================  ================================================
Gap                                         Reason
==========================================  ================================================
truncation at a backlog of exactly 128      the bench cannot tell the backlog that the
words                                       allocator sampled, so such allocations are
                                            counted as unjudged (two in most runs)
``LOST`` rising                             a ring slot is always released well within 64
                                            crossings, so no crossing is lost through the
                                            ports, and ``cnt_lost`` and ``LOST`` are never
                                            seen set
release and busy check on one slot in the   not reachable from the ports, for the same
same cycle                                  reason
mask write in the cycle of the masking      cannot be aimed at from the ports, because the
stage                                       APB handshake hides the cycle of the write
write against an increment                  tested only for ``PACKETS`` and
                                            ``OVERFLOW[1]``
``test_mode`` and ``scan_en``               held at 0 by the bench, so shift mode rests on
                                            the planned scan shift simulation
``FINDER_SLOTS`` of 1 to 3                  sweep not run since the fix of ``lane_data`` on
                                            an idle lane (section 6)
==========================================  ================================================

The points where the built design misses the plan or the requirements are listed
below. Each stays open until it is met or the requirement is changed.

==========================================  ================================================
Item                                        Figure
==========================================  ================================================
cells in the top                            about 41,000 against 20,000 planned. Within the
                                            specification's limit of 40,000 with its
                                            allowance of 1.5 times
cells in a partition                        about 11,700 against 25,000 planned, at the
                                            largest ``FINDER_SLOTS``
cells in the block                          about 88,000 against about 120,000 in the
                                            requirements
flops in the top                            9,140 at the first synthesis against 4,300
                                            planned, 10 chains instead of 8 and 22 scan
                                            ports instead of 24
idle-lane latency of a packet with          29 to 31 cycles against the plan's budget of
clusters                                    21, within the bound of 40
partition configuration answer              waited for without a timeout
==========================================  ================================================

