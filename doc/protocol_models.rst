==============================
Rolleston-DLP Protocol Models
==============================

1 Models
========

The release rules of the cluster store ring and the ordering rules of the lane
writers are checked in two Murphi models with the explicit-state model checker
rumur. The message model follows every message between the partitions, the
allocator, the lane writers and the link side, in any order. The pipeline model
runs the allocator and the lane writers clock by clock with the latencies of
the design. Both are cut to the smallest size at which requests meet on one
ring slot, one read port and one lane.

The models and their checks are listed below.

===========================  ===========================================  ===================================
File                         Scope                                        Checks
===========================  ===========================================  ===================================
model/murphi/dlp_messages.m  Finder write, count, allocation, writer      Slot ownership and release, data,
                             reads and releases, FIFO write, link read    lane order, deadlock
model/murphi/dlp_pipeline.m  Allocator steps, backlog, assignment queue,  Lane underrun, FIFO occupancy, lane
                             lane writers, read arbitration, link side    order, queue overflow, starvation
===========================  ===========================================  ===================================

``make model`` builds and runs five checks, whose results are in section 4.
It is run outside continuous integration, and generated files go to
``build/model``.

2 Message Model
===============

2.1 Operation
-------------

Each crossing is written into its ring slot by one atomic finder step per
partition. A busy slot is left as it is, and the count goes to the allocator
flagged lost. The allocator takes both counts of a crossing, picks the lane of
least backlog, truncates on a lost flag or a backlog at the limit, and queues
the assignment. A lane writer takes its assignments in order and writes the two
header words. It then sends its reads, partition by partition, and after the
last read the releases without data. A partition serves the requests of the
writers in any order. A read returns the crossing number stored in the row, and
the last read of a partition carries the release. The responses reach the
writer in the order that they were granted, because the read latency is fixed.
The link side takes a packet from the FIFO once all of its words are there.

2.2 Size
--------

The sizes of the message model are given below.

===============================  ======  ======
Quantity                         Design  Model
===============================  ======  ======
Partitions                       4       2
Lanes                            8       2
Ring slots                       64      2
Crossing numbers                 128     4
Rows per partition per crossing  0 to 4  0 to 2
Words per row                    4       1
Packet words                     66      6
Backlog limit (words)            128     2
Lane FIFO (words)                256     8
Reads outstanding per writer     4       2
Crossings alive at once          any     3
===============================  ======  ======

A crossing is alive from its finder write until its writer has finished and
its packet has left on the link. A new crossing number is taken only when that
number is not alive, which keeps the crossing counter from wrapping onto a
crossing that is still held (see D9 in section 5).

2.3 Checks
----------

A message that its receiver does not expect stops the run with an error. The
errors and invariants are listed below.

======================================================  ================================
Check                                                   Kind
======================================================  ================================
Read of a slot that the crossing does not own           error at the partition
Writer received a row of another crossing               error at the writer
Row returned out of order, lane word out of order       error at the writer and the FIFO
Crossing released twice in one partition                error at the partition
Crossing finished without a release in every partition  error when the writer finishes
Counts of different crossings meet at the allocator     error at the allocator
Assignment queue overflow, FIFO written while full      error
Busy slot belongs to a live, unreleased crossing        invariant
Backlog equals the words assigned and not sent          invariant
FIFO holds no more than the backlog                     invariant
No enabled transition                                   deadlock, rumur's own check
======================================================  ================================

Every crossing must be released exactly once in every partition, whether its
packet is full, truncated or empty, and a release naming a crossing that does
not own the slot must leave the slot busy (review finding R1).

2.4 Left Out
------------

The message model has no timing, so the same-cycle rules of section 5 are
left to the pipeline model. The link side moves whole packets, the FIFO holds
a count with the lane order checked as words are written, and the CRC and the
cluster words themselves are not modelled. Resets are not modelled. The queue
and FIFO sizes of this model are bounded by the live crossings, not by the
design's rates, so a queue overflow here says nothing about the design. With
an assignment queue of two entries the first run stopped on such an overflow,
and the queue was sized to the three live crossings.

3 Pipeline Model
================

3.1 Timing
----------

One transition of the pipeline model is one ``clk_core`` cycle. Crossing N is
captured in cycle 4N, and the table below gives its steps relative to that
cycle.

======  =================================================================
Cycle   Step
======  =================================================================
0       Capture
3       Busy check and count table write, lost flag per partition
5       Allocator step 1, counts and lost flags taken
6       Step 2, lane of least backlog (registered with its backlog)
7       Step 3, truncation on the registered backlog, backlog + length
8       Step 4, assignment queued, CRC combine started
9       Earliest cycle in which the writer takes the assignment and reads
13, 14  Earliest header words, once the CRC combine has finished
======  =================================================================

The read port and the link side follow the rules below.

- A read granted in cycle g puts its row into staging for a FIFO write in cycle
  g + 5.
- A release granted in cycle g clears busy at the end of cycle g + 2, the edge
  at which the read address enters the macro. A busy check in cycle g + 2
  still sees the slot busy, and that crossing is lost.
- A writer presents one request per cycle. A read is presented only while its
  outstanding reads plus its staged words are fewer than four rows.
- The arbiter of each partition grants one request per cycle, to the
  requesting writer of lowest rank and to the lowest lane on a tie. A writer's
  runway is the words in its FIFO plus one word for every row granted and not
  yet written. A writer whose header is written and whose reads are not all
  granted is urgent and ranks by its runway alone. Any other writer ranks
  ``START_WORDS`` (5) words later.
- Each writer registers its rank, and a register shared by the arbiters holds
  the order of every pair of lanes. A grant in cycle g therefore rests on the
  state at the start of cycle g - 2.
- Two other rules can be set in place of the rank. The oldest-first rule grants
  the writer with the oldest crossing, from the state of the same cycle. The
  FIFO level rule of release 2.1 ranks every writer by the words in its FIFO
  alone, through the same two registers.
- A writer writes one word per cycle, the two header words first and then its
  staged words in order.
- The link side acts on even cycles (``clk_link``). It starts a packet at the
  first edge at which both header words were written in an earlier cycle, and
  then needs one word at every edge. A word that was not written in an earlier
  cycle is an underrun.
- The backlog takes + length in step 3 and - 1 for every word sent, both in the
  same cycle where they meet.

3.2 Scaling
-----------

The sizes of the pipeline model are given below. The row shrinks from four
words to one, so a writer that writes one word per cycle asks for a row every
cycle instead of every fourth, and two writers load a read port as hard as
eight do in the design. Staging keeps its four rows and the four outstanding
reads. The backlog limit keeps half the FIFO, as 128 does of 256.

=================================  =========  ======  ===============
Quantity                           Design     Model   Starvation case
=================================  =========  ======  ===============
Partitions                         4          2       2
Lanes                              8          2       3
Ring slots                         64         4       4
Crossing numbers                   128        8       8
Rows per partition per crossing    0 to 4     0 to 2  0 to 4
Words per row                      4          1       1
Packet words                       66         6       10
Backlog limit (words)              128        6       10
Lane FIFO (words)                  256        12      20
FIFO occupancy bound (words)       205        11      19
Assignment queue                   not fixed  4       4
Reads outstanding, staging rows    4, 4       4, 4    4, 4
Read loop (cycles)                 5          5       5
Crossing period (cycles)           4          4       4
Runway per granted row (words)     1 to 4     1       1
Rank offset, not started (words)   10 to 6    5       5
=================================  =========  ======  ===============

The rank offset follows from the same balance as in the design, where a
granted row takes about 12 cycles (6 lane words) to reach the lane and the
first row of an idle lane has about 9 cycles of its latency bound to spare,
10.5 words in all, taken as 10, the design's offset before it falls with
waiting. In the model a row granted in cycle g is
written in cycle g + 5 and leaves at the next ``clk_link`` edge, 6 or 7 cycles
after the grant, which is 3 lane words. The model starts a packet on its
header, so the first row of a packet that has not started is limited by word 2
rather than by the latency bound. On an idle lane the writer asks from cycle 9
and the link side needs word 2 in cycle 20, so the first row can be granted as
late as cycle 14, 5 cycles or 2.5 lane words after the first request. The sum
is 5.5 words, taken as 5 in the same way.

The main run draws the counts of every crossing freely, 0 to 2 rows in each
partition. The starvation case needs three lanes and four rows per partition,
which cannot be explored freely within five minutes, so it runs on the fixed
inputs of section 7.3 and then empty crossings.

3.3 Checks
----------

The errors and invariants of the pipeline model are listed below.

====================================================  =============================
Check                                                 Kind
====================================================  =============================
Lane underrun inside a packet (review finding R3)     error at a link edge
FIFO occupancy within the bound of section 3.2        invariant
Lane sends a packet ahead of an older one             error at the packet start
Assignment queue overflow, link packet list overflow  error
Lane FIFO written while full, backlog overflow        error
Read of a slot that the crossing does not own         error at the grant
Crossing number reused while the crossing is alive    error at the capture
Read request starved for 16 cycles                    error, stands in for deadlock
Busy slot owned by its own live crossing              invariant
Backlog equals the words assigned and not sent        invariant
====================================================  =============================

3.4 Left Out
------------

The pipeline model carries no data, CRC or cluster words, and it takes the
rows of a crossing as written before its first read (the rows are written by
cycle 7, and the first read reaches the macro in cycle 11). The FIFO read
pipeline of the link side and the lane output register are a fixed delay and
are left out. Resets, APB and the partitions' finder are not modelled. The
staging limit never stops a read in the main run, because a packet there has
at most four rows. It stops reads only in the starvation case and in the run
of section 6.2 with three rows of staging. The three-lane case is checked on
fixed inputs only. The lane order check compares crossing numbers modulo 8, so
it holds only while every packet leaves its lane within 8 crossings of its
capture. The main run never broke that, but a slower writer can, and the check
then reports a false order fault.

The rank counts every word written, because the model starts a packet on its
header. The RTL publishes the header of a packet with clusters only together
with its first three cluster words, or all of them if it has fewer, and only once
its rows are granted or 8 of its words are in hand. Its rank leaves the words
held back out, while the FIFO level of release 2.1 counted them, and counts a
granted row at its own words and only up to the started packet's first row not
granted. No run of the model holds a packet back for three cluster words or for
words in hand. The variants of
section 6.2 hold it back for its first cluster word, the RTL's rule before
release 2.3. Under the header start no word is
held back, so the model's FIFO level rule differs from the rank only by the
granted rows and the offset, and the failure of case 7.4 rests on those alone.
In those variants the FIFO level counts the held-back words and the rank leaves
them out, as in the RTL.

4 Results
=========

The runs of ``make model`` on this machine with four threads
(``MODEL_THREADS=4``, the default) are given below. Each row is one target of
``make model``.

=============================  ======================  ==========  ===========  =====  =====================
Run                            Target                  States      Rules fired  Time   Result
=============================  ======================  ==========  ===========  =====  =====================
Message model                  ``model-messages``      46,901,256  146,011,684  236 s  No error
Pipeline, rank, any counts     ``model-pipeline``      11,212,287  17,750,575   104 s  No error
Starvation case, rank          ``model-starve-case``   139         139          0 s    No error
Starvation case, oldest-first  ``model-oldest-first``  29          28           0 s    Underrun, as expected
Starvation case, FIFO level    ``model-fifo-level``    29          28           0 s    Underrun, as expected
=============================  ======================  ==========  ===========  =====  =====================

The whole of ``make model`` took 6 min 11 s, builds included. The message
model is the run nearest to the limit of 300 s that ``make model`` sets on each
verifier. The message model found no fault of ownership, release, data, order
or progress at its size. The first two versions of the lane writer in the
pipeline model underran. In the first the writer took an assignment only with
its header, and in both it sent its releases in partition order. Rules D1 and
D2 of section 5 came from those runs, and section 7 gives each failure again
as a single change to the final model. The rank passes, and the oldest-first
rule and the FIFO level rule of release 2.1 fail as expected. At this size the
FIFO never held more than 8 words against its bound of 11, and no more than two
assignments ever waited in a queue (section 6.2).

The model tells the rank from the FIFO level rule in the starvation case only.
With free counts on two lanes the FIFO level rule passes as well (section 6.2),
and there a started packet meets only one other writer at a read port. The
model of release 2.1 compared the FIFO levels at the start of the grant's own
cycle, where the RTL's two registers give those of two cycles earlier, and its
starvation case passed. With the RTL's two registers the started packet on
lane 0 runs dry (case 7.4).

5 Decisions
===========

The models needed the rules below, which the specification did not yet fix.
They belong in the specification.

====  ========================================================================
Rule  Decision
====  ========================================================================
D1    A lane writer takes an assignment as soon as the allocator queues it and
      starts reading at once. It writes the header words when the CRC combine
      has finished, and its staged words after them. A writer that reads only
      after its header underruns on an idle lane (case 7.1).
D2    A writer sends its reads first, partition by partition, and its
      releases without data (``rd_nodata``) after its last read. Releases in
      partition order delay the first read and underrun (case 7.2).
D3    A writer presents one request per cycle and moves on when it is granted.
      Rows return in the order of the grants.
D4    A read is presented only if staging has room for its row together with
      every read still outstanding.
D5    Busy is cleared two cycles after the grant of the last read, at the edge
      at which that read's address enters the macro. A busy check in the same
      cycle sees the slot busy, and that crossing is lost.
D6    The arbiter grants the requesting writer of lowest rank, and the lowest
      lane on a tie. A writer whose lane has started the packet of a read not
      yet granted ranks by its runway, the words published to its link side
      and not yet read plus the words of granted rows not yet written. Any
      other writer ranks later, by at least 8 words in the design and by 5
      in the model (section 3.2). The ranks are registered in the writers and
      their order in a register shared by the arbiters, so a grant rests on
      the state two cycles earlier. A rank by FIFO level alone lets a started
      packet run dry (case 7.4).
D7    The link side starts a packet at the first ``clk_link`` edge at which
      both header words were written in an earlier cycle, and a word written
      in a cycle can be sent from the next edge. The RTL starts a packet with
      clusters only once its first three cluster words, or all of them, are
      written as well (Rolleston-DLP Specification, section 12).
D8    Step 3 of the allocator truncates on the backlog registered in step 2.
      An addition and a decrement of one backlog in the same cycle both apply.
D9    A crossing must be released in every partition before its number comes
      round again (128 crossings later). The pipeline model asserts this at
      its size, and the message model assumes it.
====  ========================================================================

6 Checks of the Checks
======================

6.1 Faults Put In
-----------------

Every check was seen to fail once, on a copy of a model with a fault put in.
The faults and the errors reported are listed below. The faults of the pipeline
model were put in again on the model with the rank, and each still fails.

========  ===========================================  =============================================
Model     Fault put in                                 Reported
========  ===========================================  =============================================
Message   Release frees the slot whatever its owner    Read of a slot that the crossing does not own
Message   No busy check, a busy slot is overwritten    Read of a slot that the crossing does not own
Message   Truncated packet sends no releases           Crossing finished without a release in every
                                                       partition
Message   Every read carries the release               Read of a slot that the crossing does not own
Message   Writer of a truncated packet never finishes  Deadlock
Message   Word index ignores the rows of partition 0   Row returned out of order
Message   Invariant that no crossing is ever lost      Invariant failed, so slots do collide
Pipeline  One row of staging and one read outstanding  Lane underrun inside a packet
Pipeline  Release frees the slot whatever its owner    Read of a slot that the crossing does not own
Pipeline  FIFO bound set to 5 words                    FIFO occupancy invariant failed
Pipeline  Starvation limit set to 2 cycles             Read request starved
Pipeline  Crossing numbers wrap at the ring size       Crossing number reused while the crossing is
                                                       alive
Pipeline  Oldest-first arbitration, starvation case    Lane underrun inside a packet
Pipeline  FIFO level arbitration, starvation case      Lane underrun inside a packet
========  ===========================================  =============================================

``make model`` fails when the oldest-first or the FIFO level run does not find
its underrun (each checked with its rule set back to the rank in the generated
copy) and when a main run fails or runs out of time (checked with a limit of
5 s).

6.2 Further Runs
----------------

Further runs of the pipeline model, each with one change to it, are listed
below. Each was compiled and run as ``make model`` does it, with four threads,
on a copy of the model that carries the change. A change of a constant is run
by writing the changed copy over the generated file and making its target, for
example:

.. code-block:: sh

   sed 's/^\(  QUEUE_DEPTH  *\): 4;/\1: 2;/' model/murphi/dlp_pipeline.m > build/model/pipeline.m
   make model-pipeline

The starvation case is run in the same way through
``build/model/starve-case.m`` and ``make model-starve-case``. The rank of
section 3.1 is used unless the change names another rule.

============================================  ===========  ==========  =====  ====================
Change                                        Inputs       States      Time   Result
============================================  ===========  ==========  =====  ====================
FIFO bound cut to 8 words                     any counts   11,212,287  107 s  No error
Assignment queue cut to 2 entries             any counts   11,212,287  101 s  No error
Three rows of staging, three reads            any counts   13,200,535  125 s  No error
Link start waits for word 2                   any counts   8,422,907   83 s   No error
Same, releases in partition order             any counts   13,503,876  139 s  No error
Link start waits for word 2                   starvation   139         0 s    No error
``START_WORDS`` of 0                          any counts   11,197,935  106 s  No error
``START_WORDS`` of 2                          any counts   11,200,319  104 s  No error
``START_WORDS`` of 8                          any counts   11,203,863  105 s  No error
``START_WORDS`` of 0, 1, 2, 3 or 4            starvation   139         0 s    No error
``START_WORDS`` of 6, 7, 8, 10, 12 or 14      starvation   29          0 s    Underrun, lane 2
FIFO level rule                               any counts   9,806,529   94 s   No error
FIFO level rule, link start waits for word 2  any counts   8,676,037   83 s   No error
FIFO level rule, link start waits for word 2  starvation   29          0 s    Underrun, lane 0
Model of release 2.1                          any counts   10,978,988  97 s   No error
Model of release 2.1                          starvation   137         0 s    No error
Reads after the header                        any counts   8,483       0 s    Underrun, case 7.1
Releases in partition order                   any counts   1,822,720   15 s   Underrun, case 7.2
============================================  ===========  ==========  =====  ====================

The FIFO therefore never holds more than 8 words at this size, and no more
than two assignments wait for a writer. Three rows of staging make the staging
limit stop reads in the main run, which four rows never do there. In the runs
whose link start waits for word 2, as the RTL's did before release 2.3, the rank
leaves out the
header words of a packet until its first cluster word is written, and the FIFO
level counts them, as release 2.1 did. The rank passes with that start rule,
with releases in partition order as well, and the FIFO level rule still fails
the starvation case. The model of release 2.1 is
``model/murphi/dlp_pipeline.m`` at commit 88d9404, which compares the FIFO
levels at the start of the grant's own cycle (section 4).

The offset has room from 0 to 5 words at the model's size. The main run passes
at each offset tried, and the starvation case fails from 6 words up, because
lane 2, whose packet has not started, then loses partition 1 to the started
lanes 0 and 1 until its header is written. The offset of 5 words is therefore
the highest that passes, and with it the starvation case passes with no cycle
to spare (section 7.3). The model does not tell how near the design's floor of
8 words lies to the design's own limit.

7 Counterexamples
=================

Each counterexample below is given as a case for the testbench, at the model's
size and at the size of the design. Cycles count from the capture of crossing
0, and the assertion in every case is that ``lane_valid`` never drops inside a
packet.

7.1 Reads After the Header
--------------------------

With the writer reading only after both header words are written, one crossing
is enough. Crossing 0 had one cluster in partition 0 and none in partition 1,
and every lane was idle. The writer of lane 0 took the assignment in cycle 9
and wrote the header in cycles 13 and 14, once the CRC combine had finished.
The read was granted in cycle 15, the link side started in cycle 16 and sent
word 1 in cycle 18, and word 2 was due in cycle 20, the cycle in which its row
was first written. The bench case is an idle block followed by one crossing
with exactly one cluster, repeated with the cluster in each partition, and a
crossing with one cluster in partition 3 alone.

7.2 Releases in Partition Order
-------------------------------

With releases sent in partition order, the crossings carried (1, 0), (2, 2),
(0, 0), (1, 0), (0, 1) and (2, 2) rows in partitions 0 and 1. Crossing 4 went
to lane 0 behind crossings 2 and 3, and its writer took it in cycle 29 with the
header ready. It lost partition 0 in cycles 29 and 30 to lane 1, which was
reading crossing 5, sent its release of partition 0 in cycle 31 and lost
partition 1 to lane 1 in cycle 32. The ranks of that grant were formed in cycle
30, before lane 0's second header word was written, so lane 0 was not yet
urgent. The read was granted in cycle 33 and its row was written in cycle 38,
the cycle in which the link side, started in cycle 34, needed word 2. The bench
case is two crossings in a row on lanes with nearly empty FIFOs, the first with
one cluster in partition 3 alone and the second with clusters in every
partition, repeated with the first crossing's cluster in partitions 1 and 2.

7.3 Oldest-First Starvation
---------------------------

This is the starvation case of the specification, scaled to three lanes. With
all lanes idle, crossing 0 carries 4 rows in partition 0 and 4 in partition 1,
crossing 1 carries 3 and 4, and crossing 2 carries 4 rows in partition 1 only.
They go to lanes 0, 1 and 2. Lane 2's writer asked for partition 1 from cycle
17, but the two older writers won every grant of partition 1 up to cycle 23.
The header of lane 2 was written in cycles 21 and 22 and its link side started
in cycle 24. Word 2 was due in cycle 28, and the first row, granted in cycle
24, was written in cycle 29.

Under the rank, lane 2 had an empty FIFO and ranked 5 words, below lanes 0 and
1, and won partition 1 in cycles 17 and 18. Lanes 0 and 1, urgent once their
headers were in, took cycles 19 to 25, and lane 2's last two rows were granted
in cycles 26 and 27. Its link side started in cycle 24, and the row of word 4
was written in cycle 31, in time for the edge of cycle 32 with no cycle to
spare. The case passes.

At the size of the design the bench case is the one in the specification. All
lanes are idle, crossings 0 to 6 carry 16 - 2i clusters in each of partitions 0
and 1 and 16 in partition 3, and crossing 7 carries 16 clusters in partition 3
alone. They go to lanes 0 to 7.

7.4 FIFO Level Arbitration
--------------------------

This is the starvation case of section 7.3 under the FIFO level rule of
release 2.1, through the RTL's two registers. Lane 0's link side started
crossing 0 in cycle 16. From cycle 16 its writer asked for partition 1, but
lanes 1 and 2, whose packets had not started and whose FIFOs held fewer words,
won partition 1 in every cycle from 16 to 22. Lane 0's first row of partition 1
was granted in cycle 23 and written in cycle 28, the cycle in which its link
side needed word 6. The same underrun comes with the RTL's start rule. Under
the rank lane 0 ranked by its runway alone once its header was in, and won
partition 1 in cycles 19 to 22.

At the size of the design the bench case is the one that failed release 2.1's
rule in the RTL: 16-word packets on lane 1 behind lanes 2 to 7, at 14 clusters
in partition 3.

7.5 Partition Cases From the Message Model
------------------------------------------

The message model found no fault, but its two collision rules need a directed
case at the partition ports. A crossing whose ring slot is still busy must come
out with ``cnt_lost`` set and write nothing. A release with ``rd_nodata`` that
names that lost crossing (N + 64, while crossing N owns the slot) must leave the
slot busy, and the later release of crossing N must free it.
