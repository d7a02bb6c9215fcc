====================================
Runs r58 to r62: Release 2.2
====================================

Release 2.2 mends three faults of release 2.1: started packets that ran dry under
read-port contention, checks of the design that stopped legal simulations, and
scan chains stitched in x order across every band. The first two change the RTL of
the top, the third the layout of both levels. Run r58 is the RTL work in the
project's own folder: the bench, the ring slot runs and the sequential mutant
check on the mended RTL. Run r59 built both levels from a clean clone of commit
29fa7cb, the first with the new arbitration and scan order, and timed them with
the sign-off command's slack and electrical checks. Run r60 was ``make signoff``
from a clean clone of commit 34dc1cf; it was stopped after the top's gate
simulation failed, as section 4 gives. Run r61 rebuilt release 2.1 (commit
88d9404) for the scan figures before the change, byte-equal to r51. Run r62 is
``make signoff`` from a clean clone of the release commit, with the runs of each
configuration with ``--record`` and then ``--release``. The layouts of r59, r60
and r62 are byte-equal.

1 Started packets running dry
=============================

The read arbiter of each partition granted the writer whose FIFO held the fewest
words written and not yet read. That level counted the header words that a packet
holds back until its first cluster word is in, although the lane sends none of
them, and it left out the rows already granted, which take about 12 cycles to
reach the lane. A writer whose lane was sending therefore lost its port to writers
whose packets had not started. In the bench's contention case (crossing N-1 on
lane 0, then crossings of 14 clusters in partition 3 on lanes 1 to 7 and 0) lane 1
was refused row 3 for 25 cycles and ``lane_valid[1]`` fell after word 14 of 16.

Each writer now registers a rank: the words published to its link side and not
yet read, plus four words for every granted row not yet written, less the words of
that row already written. A writer ranks by that runway alone while its lane has
started the packet of a read not yet granted, and 10 words later otherwise. The
offset weighs the about 6 lane words that a granted row needs to arrive against
the about 9 cycles of the latency bound that an idle lane's first row has to
spare. The lane order register compares the 9-bit ranks as it compared the
levels, so the arbiters are unchanged (Rolleston-DLP Specification, section 4.3).

A rank that served every started packet first (an offset of 200 words) passed
the contention case but left crossing 7 of the skewed case waiting 63 cycles on
an idle lane, against the bound of 40. Offsets of 0, 6, 10 and 14 words passed
every scratch run and every bench run; none of the runs tells them apart, which
the verification plan, section 10, lists. A rank without the granted rows fails
``run_dry``. Both wrong ranks are bench cases of ``make ci-tb-cases``.

=============================================  ================  ================
Figure (bench, 6.667 ns)                       Release 2.1       Release 2.2, r58
=============================================  ================  ================
``run_dry``: packets that ran dry              4 errors          0
``bursts`` part, 6,166 crossings               3 ran dry         0
sustained, ``workload`` (clusters/crossing)    14.000            14.000
worst latency, ``workload`` (crossings)        7.75              7.25
worst latency, ``rotated`` part (crossings)    8.75              7.75
idle-lane latency, all runs (cycles)           29 to 31          29 to 31
ring slot hold at 14 clusters (cycles)         43                30
ring slot hold at 64 clusters (cycles)         215               193
longest refusal, ring slot runs (cycles)       38                35
=============================================  ================  ================

The ring slot runs (``make lost-run``, nine workloads, ten seeds, 20,000
crossings each) lost no crossing and kept every lane in service. The pipeline
model now arbitrates by the registered ranks at its own scale, and the FIFO level
rule of release 2.1 fails its starvation case with an underrun inside a packet
(Rolleston-DLP Protocol Models).

2 Checks that stopped legal simulations
=======================================

In shift mode ``scan_en`` opens every clock gate, so the gated registers of the
writers and link sides load at every edge and a lane sends words that were never
assigned. The allocator's assertion fired 8 cycles into the shift and stopped the
RTL simulation. The assertions of the allocator, the CRC combination, the read
arbiters and the writers now hold only while ``test_mode`` is 0, and the
``shift_mode`` test passes at both periods.

With one lane in service, a lane that waits for the first cluster word of a
packet takes truncated packets of 2 words while its backlog is 128 or more, so the
backlog passed the 193 words that the specification gave. The
``backlog_bound`` test reached 197 words at the pins, and ``BACKLOG[4]`` read 197.
The specification, section 4.1, now derives 205 words from the latency bound: the
eight crossings after the waited packet add their lengths before its first word
is counted, two of them full at most. The allocator's backlog assertion and the
writer's FIFO assertion take that bound, and the writer's assertion now bounds the
words reserved and not read, since the FIFO level register is gone.

3 Scan chain order
==================

The stitching proc sorted its flops by band and then by position with two stable
sorts, the position last, so every chain ran across the whole level in x order and
the bands only broke ties. The band is now the last sort. ``make
check-scan-order`` runs the proc on nine flops in three bands and gets the
serpentine, and ``make check-scan-order-bad`` sees it fail with release 2.1's proc.

``make scan-wire`` sums the Manhattan distance from each scan data pin's driver to
its flop in the routed layout. The figures below compare the layouts of release
2.1 (r61, byte-equal to r51) with those of release 2.2 (r62).

===============================  ============  ============  ============  ============
Figure                           Partition,    Partition,    Top,          Top,
                                 2.1           2.2           2.1           2.2
===============================  ============  ============  ============  ============
scan hops                        2,473         2,473         7,982         8,054
hop length (m)                   0.1975        0.0475        0.4166        0.1839
mean hop (um)                    79.8          19.2          52.2          22.8
===============================  ============  ============  ============  ============

The top has 72 flops more: the writers' rank registers and the entry tags of
their requests, less the written-word counters.

4 Layouts and sign-off
======================

Run r59 built both levels from a clean clone of commit 29fa7cb in 463 s at eight
threads, without overflow or router violations, and the sign-off command's slack
and electrical checks passed at 175 MHz: +0.279 ns setup and +0.066 ns hold in the
partition, +0.166 ns and +0.011 ns in the top. The flow's ECO stage repaired hold
as before, and no other ECO was needed. Run r60, ``make signoff`` from a clean
clone of commit 34dc1cf, signed off both partitions and then failed the top's gate
simulation on the final netlist in every start of the
``shift_mode+first_packet`` run::

   FAIL  gatesim      23 of 24 items passed, 505 s
         fail final/test=shift_mode+first_packet,seed=15+10: fails from seed1, seed2,
         seed3, ones: BENCH FAIL at 13066.000 ns: pready high for two cycles

On the netlist the chains shift random data into every register, and the bench
judged the APB outputs again at the first edge with ``scan_en`` low, before it
asserted the resets; the RTL has no chains, so its runs had passed. The bench now
asserts both resets before ``scan_en`` falls (commit 89c993d), and the gate
simulation of the same netlists passed 24 of 24 items. r60 was stopped there.

Run r62 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
89c993d with an empty HOME and a clean environment, at eight threads. It rebuilt
both levels byte-equal to r59's and r60's and ended without error in 4,215 s. The
project's checks all passed, the flat check and the hand-off with their bad
inputs. The main figures against release 2.1's (r55) are listed below.

=================================  ==============  ==============  ==============  ==============
Figure                             Partition,      Partition,      Top, r55        Top, r62
                                   r55             r62
=================================  ==============  ==============  ==============  ==============
Setup slack, 175 MHz               +0.369 ns       +0.279 ns       +0.131 ns       +0.166 ns
Setup slack, 150 MHz               +0.403 ns       +0.571 ns       +0.773 ns       +0.737 ns
Hold slack                         +0.019 ns       +0.066 ns       +0.021 ns       +0.011 ns
Power, 175 MHz, workload           17.27 mW        16.02 mW        132.09 mW       127.09 mW
Cell area                          293,294 um2     280,990 um2     976,430 um2     980,410 um2
Wire length                        1.205 m         0.851 m         4.488 m         4.132 m
Synthesized cells                  10,493          10,493          32,372          33,634
Placed cells                       15,929          14,632          52,780          52,864
Hold-cell area                     0.13%           0.24%           0.61%           0.54%
Line and branch coverage           100%, 98.86%    100%, 98.86%    99.47%, 98.54%  99.65%, 98.83%
Mutants, all modules and control   29/30, 18/20    29/30, 18/20    25/30, 14/20    25/30, 14/20
=================================  ==============  ==============  ==============  ==============

With the same synthesized netlist, the partition's wire fell by 0.35 m and its
placed cells by 1,297; the scan hops are the change between the two layouts, and
the cells that went were not classified. The top's power covers the block, each
partition at its own power. The top's hold slack, +0.011 ns at the fast corner on
``pclk``, is met with 10 ps less than release 2.1's; the flat check gives the same
+0.011 ns.
