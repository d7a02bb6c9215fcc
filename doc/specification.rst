===========================
Rolleston-DLP Specification
===========================

1 Design
========

Rolleston-DLP is the cluster finder and data link packer of a 1,024-strip readout
ASIC. In every bunch crossing it registers the discriminator bits of all strips,
removes the masked strips, finds the clusters and sends them as one variable-length
packet on one of eight 16-bit lanes. It is built in IHP SG13G2 for a 150 MHz core
clock.

The design has two levels. The partition ``dlp_part`` serves 256 strips. It is
hardened once and placed four times, as ``u_part0`` to ``u_part3``, from west to
east in strip order. The top ``dlp_top`` holds the four partitions, the lane
allocator, the CRC combination, eight lane writers with their lane FIFOs and link
sides, the APB registers and the clock and reset unit. The block contains 16 SRAM
macros, two in each partition and one per lane.

A crossing lasts one ``clk_fe`` period of four ``clk_core`` cycles. The partitions
work in step. Each one captures its hits on ``clk_fe``, masks them, finds and ranks
the cluster starts and writes the kept clusters into its cluster store. The top
assigns the crossing's packet to the least loaded lane. That lane's writer then
reads the clusters of all four partitions and writes them into its FIFO behind a
two-word header, and the link side sends them at one word per ``clk_link`` cycle.

The sizes are set by the package ``dlp_pkg``. Its values are listed below.

=====================  ========  =====================================================
Name                   Value     Meaning
=====================  ========  =====================================================
``NUM_PARTS``          4         partitions
``STRIPS_PER_PART``    256       strips per partition
``NUM_LANES``          8         output lanes
``FINDER_SLOTS``       4         clusters selected per ``clk_core`` cycle, 1 to 4
``MAX_CLUSTERS``       16        clusters kept per partition and crossing (4 x slots)
``RING_SLOTS``         64        crossings held in each cluster store
``ROWS_PER_SLOT``      4         64-bit rows per ring slot
``BACKLOG_LIMIT``      128       lane backlog in words at which packets are truncated
``SCAN_PART_CHAINS``   3         scan chains per partition
``SCAN_TOP_CHAINS``    10        scan chains of the top's own logic
=====================  ========  =====================================================

``FINDER_SLOTS`` comes from the define ``DLP_FINDER_SLOTS`` and sets most of the
partition's area. It was to be fixed after the first synthesis at the value whose
cell count comes nearest the planned 25,000 cells per partition. The partition's
logic cells in the first synthesis of the flow are listed below.

================  ===========
``FINDER_SLOTS``  Logic cells
================  ===========
1                 8,255
2                 9,064
3                 9,958
4                 10,439
================  ===========

Every value stays far below the plan, so ``FINDER_SLOTS`` is 4, its maximum and the
value nearest the plan. With the clock gates of release 1.1, whose banks lost
their feedback multiplexers (section 14), the synthesis of run r23 gives the
partition about 10,400 cells (9,723 logic cells and 644 buffers) with 2,473
registers, and the top about 35,100 (31,029 logic cells and 4,091 buffers) with
7,952 registers, against 20,000 in the plan. Release 1.0 had about 11,700 and
41,000. The block therefore comes to about 77,000 cells instead of the required
120,000 (section 13). Every figure in this document is given for 4 unless it names
``FINDER_SLOTS``.

This document describes release 1.3. It adds the register ``LANE_ENABLE``, through
which lanes are taken out of service (sections 4.1 and 4.3), and spare cells in
both levels (section 15). Release 1.3 is built in two steps. Its base has the RTL
and function of release 1.2 with the spare cells added, and the lane enables are
then wired into the base's routed top as a metal-only change on those spares.
Release 1.2 has neither the register nor the spares. With every lane enabled the
lane choice of release 1.3 differs from release 1.2's only in a crossing that finds
a lane writer's queue nearly full (section 4.3).

2 Clusters and Packets
======================

2.1 Clusters
------------

Let ``m`` be the masked hit vector of one crossing over all 1,024 strips, with
``m[s] = 0`` for ``s`` above 1023. Strip ``s`` is a cluster start when ``m[s] = 1``
and either ``s = 0`` or ``m[s-1] = 0``. A run of more than four hit strips is
described by its first four strips. The next start can only follow a strip that is
not hit.

A partition sees the masked strip just below its own range and the three masked
strips just above it, through the neighbour ports. A cluster that spans a partition
boundary is therefore reported once, by the partition that holds its start, with
its full pattern. The lowest partition takes 0 below strip 0 and the highest takes
0 above strip 1023.

Within a partition the starts of a crossing are ranked in strip order, from rank 0
at the lowest strip. The start of rank ``r`` is kept when ``r < MAX_CLUSTERS``. The
starts beyond the limit are added to that partition's overflow counter, so the
counter grows by ``starts - kept`` in every crossing and saturates at 0xFFFF.

2.2 Cluster word
----------------

Each kept start gives one 16-bit cluster word, laid out as follows.

=====  ======================  ===================================================
Bits   Field                   Content
=====  ======================  ===================================================
15:6   ``global_start``        strip address of the start, ``{part_id, local[7:0]}``
5      pattern bit 2           ``m[s+3]``
4      pattern bit 1           ``m[s+2]``
3      pattern bit 0           ``m[s+1]``, the next strip
2:0    crossing tag            crossing number bits 2:0
=====  ======================  ===================================================

2.3 Packets
-----------

Every crossing gives exactly one packet, on one lane. A crossing without clusters
gives a packet of the two header words. The packet layout is shown below.

==========  ===================================================================
Word        Content
==========  ===================================================================
0           header with type, crossing number and count
1           CRC-16 over word 0 and every cluster word of the packet
2 and on    cluster words, partition 0 first, each partition's words in rank
            order
==========  ===================================================================

Word 0 has the fields below. The count is the sum of the four partitions' kept
counts in both cases.

==========  ===============================  ===============================
Bits        Full packet                      Truncated packet
==========  ===============================  ===============================
15:14       2'b10                            2'b11
13:7        crossing number modulo 128       crossing number modulo 128
6:0         cluster count                    dropped count
==========  ===============================  ===============================

A full packet carries ``2 + count`` words, at most 66. A truncated packet carries
only its two header words. A packet is truncated when the effective value of its
lane is 128 or more at assignment, or when any partition flagged the crossing as
lost (section 3.3). The effective value is the lane's backlog in words, raised to
0xFE while its writer's queue is nearly full and to 0xFF while the lane is out of
service (section 4.1). In release 1.2 it is the backlog itself.

2.4 CRC
-------

Word 1 is the CRC-16-CCITT register (polynomial 0x1021, initial value 0xFFFF, no
final inversion) after word 0 and then every cluster word of the packet have been
shifted in, whole words, most significant bit first. For a truncated packet it
covers word 0 alone. The function ``crc16_word`` of ``dlp_pkg`` shifts in one word.

Each partition computes a CRC contribution ``C[p]``, which is the same register
started from zero and run over its own kept cluster words in rank order. A
partition with no kept cluster gives 0. The CRC is linear, so the packet CRC
follows from the contributions. With ``A`` the register's transition matrix for
one word shifted in with zero data and ``n[p]`` the kept count of partition ``p``,

::

   R0    = crc16_word(16'hFFFF, word0)
   R1    = A^n[0] R0 xor C[0]
   R2    = A^n[1] R1 xor C[1]
   R3    = A^n[2] R2 xor C[2]
   word1 = A^n[3] R3 xor C[3]

Word 1 is therefore known before any cluster word is written. The testbench computes
the CRC directly from the packet's words, not from this form.

3 Partition
===========

3.1 Pipeline
------------

The partition is a fixed pipeline without feedback between crossings. Cycle 0 is
the ``clk_core`` cycle that starts with the ``clk_fe`` edge that captures the hits.
The stages are listed below.

=========  ========================================================================
Cycle      Stage
=========  ========================================================================
-1         ``xing_start`` and ``xing_num`` at the pins
0          capture register, 256 flops on ``clk_fe`` along the north edge, and the
           crossing strobe in its boundary register
1          masking register holds the capture register ANDed with the inverted
           mask, and the edge strips go to the neighbours. Start detection and
           start counts per 16-strip group
2          prefix sums of the group counts, and the selection copy of the masked
           strips with the neighbours' strips is loaded
3          rank offsets per group, count-table busy check and write, count to the
           output register
3 to 6     group pick. In the c-th cycle, slot ``k`` finds the group that holds
           the start of rank ``c x FINDER_SLOTS + k``
4          ``cnt_valid``, ``cnt_count`` and ``cnt_lost`` at the partition's pins
4 to 7     strip pick within the chosen group, one cycle after its group pick
5 to 8     cluster words written to the cluster store (write edges T6 to T9), and
           the CRC contribution updated with them
9          ``cnt_crc_valid`` at the pins
=========  ========================================================================

Here T\ :sub:`n` is the ``clk_core`` edge that ends cycle ``n - 1``. The ranks are
computed once per crossing, so the slots never depend on each other. There is no
second bank of the rank stage. The masking register and the counts take crossing
N+1 from cycle 5 while the selection copy and the offsets hold crossing N
through cycle 6, which has the same effect. Every crossing follows this schedule,
whatever its count.

3.2 Cluster store
-----------------

The cluster store is two ``dlp_sram_256x32`` macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
used as one ring of 256 rows of 64 bits. Macro 0 holds fields 0 and 1, macro 1
holds fields 2 and 3. Port A writes and port B reads, both on ``clk_core``.

Crossing N owns ring slot ``N mod 64``, which is rows ``4(N mod 64)`` to
``4(N mod 64) + 3``. The cluster of rank ``r`` is written to row ``r / 4``, field
``r mod 4``, where field ``f`` is bits ``16f+15:16f`` of the row. Each macro has its
own write address and bit mask, because with ``FINDER_SLOTS = 3`` one cycle can end
one row and start the next (ranks 3, 4 and 5 lie in row 0 field 3 and row 1 fields
0 and 1). The memory enables of both macros are held off while ``test_mode`` is 1.

3.3 Count table and releases
----------------------------

The count table has 64 entries in flops, indexed like the ring. Each entry holds
the slot's count (5 bits), a busy bit and the owning crossing number (7 bits). They
reset to 0 with ``rst_core_n``.

In cycle 3 the entry of slot ``xing[5:0]`` is checked. If it is busy, nothing of
this crossing is written to the store or the table, and the count leaves with
``cnt_lost = 1``. Otherwise busy is set, the owner becomes the crossing and the
count is stored. The check uses the busy bit as it stands at the start of the
cycle, so a release that clears the slot at the end of the same cycle comes too
late and the crossing is lost.

Every crossing is released exactly once in every partition, whether its packet is
full or truncated and whatever its count. A release is a read request with
``rd_last`` (the crossing's last row in this partition), or a request with
``rd_nodata`` (no read, for a partition with no cluster or for a truncated packet).
A release clears busy only when the slot's owner equals ``rd_xing``, and is ignored
otherwise. For a request at the pins in cycle ``t`` the clear lands at the edge
that ends cycle ``t + 1``, which is the edge at which the macro samples the read
address. A new owner can therefore never write a row in the same cycle as that
read.

3.4 Read port
-------------

The read port takes one request per cycle, with a crossing, a row and the flags
``rd_last`` and ``rd_nodata``. The row and the slot's count come back exactly three
``clk_core`` cycles after the request at the pins. The request is registered at the
boundary, the address enters both macros at the next edge, and the macro output
goes into the output register with no logic between them. ``rd_data`` is defined
only while ``rd_rvalid`` is high. The output register of each macro stands within
50 um of that macro's pins, because the macro's clock-to-output uses most of the
cycle (section 10.2). The upper macro's register therefore lies north of the macro
stack, and its wire to the south edge belongs to the transport cycle that follows.

The rows of crossing N are written at edges T6 to T9. A read of crossing N must not
reach the partition's pins before cycle 8 of N, because its address would otherwise
be sampled at or before the last write edge. The first read of a crossing reaches
the pins several cycles later than that (section 10.1).

3.5 Masks and overflow counter
------------------------------

Each partition keeps its 256 mask bits and its overflow counter in flops, reached
over the configuration bus (``cfg_*``) in ``clk_core``. Mask word ``w`` (address
0 to 7) covers local strips ``32w`` to ``32w+31``, bit ``b`` masking strip
``32w+b``. Address 8 is the 16-bit overflow counter. A mask write takes effect at
the first masking stage that starts after the write is registered. A counter write
in the cycle of an increment wins. Every access is answered exactly two cycles
after ``cfg_valid`` at the pins, reads and writes alike. ``cfg_rdata`` is 0 for a
write. Addresses 9 to 15 read 0 and ignore writes.

``part_id`` passes through a boundary register like every input from the
transport. ``test_mode`` and ``scan_en`` are static in each mode and are not
registered.

4 Top
=====

4.1 Allocator
-------------

The allocator runs a sequence of four ``clk_core`` cycles once per crossing, with a
register after each step, so that it needs no multicycle exception. The steps are
the following:

1. The four counts and lost flags of the crossing arrive together. Their counts are
   summed and their lost flags ORed.
2. The eight lane backlogs are sampled and turned into effective values with the
   lane enables and the writers' queue flags, and the lane of least effective
   value is found. The lowest lane index wins a tie.
3. The packet is truncated when that least effective value is 128 or more, or when
   any partition flagged the crossing as lost. Word 0 and the packet length
   (``2 + count``, or 2 when truncated) are formed. A least effective value of 0
   marks the packet as one on an idle lane (section 4.3).
4. The length is added to the chosen lane's backlog, and the assignment is queued
   for that lane's writer. In the same step the allocator issues the releases
   without data, one to every partition with a count of 0 and one to every
   partition of a truncated packet. They go straight to the read arbiters, which
   serve them when no read waits, or ahead of the reads of other than idle lanes
   once they have waited 8 cycles (section 4.3).

The counts reach the allocator through the transport registers in cycle 5, step 2
runs in cycle 6, and the assignment leaves step 4 in cycle 9.

A lane's backlog counts the words assigned to it and not yet sent. It falls by one
for every word that the link side loads into the lane output register. An addition
and a decrement in the same cycle both take effect. A full packet of at most 66
words is only added to a backlog below 128, so it leaves the backlog at 193 words
or less. Above that only truncated packets of 2 words are added, at most one a
crossing, while a sending lane takes 2 words a crossing. The backlog therefore
rises further only while its lane waits for a packet to start, for its first
cluster words and for its rows or words in hand (rule D7 of section 12). Word 0 of
that packet leaves within the latency bound of section 10.1, 40 cycles after the
packet's capture, and the backlog is one lower two edges later.
The eight crossings after the packet add their lengths in cycles 13 to 41 of it, at
the first decrement at the latest. At most two of them are full, the second raising
127 words to 193, so the other six add 12 words and a backlog never exceeds 205
words (0xCD). The bound rests on the latency bound, which the testbench measures,
and on the lane sending a word in every ``clk_link`` cycle once a packet has
started (section 4.5).

The effective value of lane ``k`` is formed from its backlog, bit ``k`` of
``LANE_ENABLE`` (Rolleston-DLP Interface, section 7.4) and the flag
``queue_near_full`` of its writer (section 4.3), as listed below. Release 1.2 has
neither input and compares the backlogs themselves.

==========================================  ===============
Lane                                        Effective value
==========================================  ===============
in service, writer's queue not nearly full  backlog
in service, writer's queue nearly full      0xFE
out of service                              0xFF
==========================================  ===============

In the RTL each bit of the backlog is forced, so that the comparators and the
selects of step 2 are those of release 1.2 and ``b_quad_value`` holds effective
values::

   effective[k][7:1] = backlog[k][7:1] | {7{~lane_enable[k] | queue_near_full[k]}}
   effective[k][0]   = ~lane_enable[k] | (backlog[k][0] & ~queue_near_full[k])

A backlog never exceeds 205 (0xCD), so the three kinds of lane never compare
equal. The rule has the following consequences:

- A lane out of service is never chosen, because ``LANE_ENABLE`` always holds at
  least one lane in service, at 0xFE or less.
- A lane whose writer's queue is nearly full is passed over while any lane in
  service has a value below 0xFE.
- When every lane in service is nearly full, the lowest of them is chosen at 0xFE
  and the packet is truncated. A truncated packet is two words and takes no queue
  entry, so every crossing still gets its packet.
- Step 3 is unchanged. The packet is truncated on the chosen lane when its value is
  128 or more, which is a backlog of 128 words or more or a queue nearly full on
  every lane in service, or when the crossing is lost. ``TRUNCATED`` counts it in
  either case.
- The backlogs are counted as before, and ``BACKLOG[k]`` reads the real backlog.
  The backlog of a lane out of service falls as its FIFO drains.

A write to ``LANE_ENABLE`` changes the enables at the ``clk_core`` edge that ends
the cycle in which the access executes (section 4.6). A crossing whose step 2 comes
after that edge uses the new enables, and one whose step 2 comes before it the old
ones. All eight bits change at one edge, so every crossing uses one value whole.
The order seen from the APB port is given in Rolleston-DLP Interface, section 8.

Each lane carries two words a crossing. With ``k`` lanes in service the lanes carry
``2k`` words a crossing and sustain ``2k - 2`` clusters a crossing, since every
crossing's packet adds its two header words. Above that rate the backlogs rise to
128 and packets are truncated. The sustained rates are listed below.

=================  ===================  ==========================
Lanes in service   Words a crossing     Clusters a crossing
=================  ===================  ==========================
8                  16                   14
7                  14                   12
6                  12                   10
5                  10                   8
4                  8                    6
3                  6                    4
2                  4                    2
1                  2                    0
=================  ===================  ==========================

One lane alone is filled by the headers, so every packet with clusters raises its
backlog. The latency with seven lanes is given in section 10.1.

4.2 CRC combination
-------------------

A second pipeline of four steps, one per partition, forms word 1 as given in section
2.4. It starts from the seed ``R0``, which the allocator forms with word 0 and holds
until the next assignment. The step of partition 0 runs in the cycle in which the
contributions arrive through the transport registers (cycle 10), and in step ``p``
it applies ``A^n[p]`` (one of 17 fixed matrices, for ``n[p]`` from 0 to 16) and adds
``C[p]``. A packet without cluster words carries the seed as word 1, which the
writer takes from the allocator, so only packets with clusters take a result from
the combination.

4.3 Lane writers and read arbitration
-------------------------------------

Lane writer ``k`` registers the allocator's select and reserves the packet's FIFO
addresses at once. Word 0 is written in the next cycle. Word 1 of a two-word packet
is its CRC seed, which is known at assignment, so it is written at once as well and
a two-word packet never enters the writer's queue. Word 1 of every other packet is
written when its CRC leaves the combination. The writer's resources are listed
below.

==================================  ===========================================
Resource                            Size
==================================  ===========================================
assignment queue                    8 entries, packets with clusters only
staging                             4 slots of one 64-bit row (4 words)
reads outstanding                   4
FIFO write port                     one word per ``clk_core`` cycle
==================================  ===========================================

The queued packets are read in order. For each one the writer reads the rows of
each partition in turn, partition 0 first, ``ceil(n[p] / 4)`` rows from partition
``p``, the last with ``rd_last``. Issuing the first read takes about two cycles
from the queue write. Each read takes a staging slot in order. A row reaches
staging five cycles after its request leaves the arbiter (one transport cycle each
way and the three-cycle read port), and the cluster words are then written one per
cycle. The releases without data come from the allocator (section 4.1), never from
the writer. The FIFO port serves a new assignment's words first, then a CRC, then
the body.

Each partition has one read arbiter, since its port takes one request per cycle.
A read of a packet on an idle lane goes first. Otherwise, among the writers that
request the port, the arbiter grants the one of lowest rank, and the lowest lane
index wins a tie. A writer's rank is its lane's runway in words:
the words published to the link side and not yet read and, once the packet being
written has started (section 4.5), that packet's words in hand. The words in hand
are the words of its granted rows not yet written, up to its first row not
granted. A row counts its own words once it is staged, and before that 4 words,
or 1 if it is the last row of its partition, since the writer learns a row's count
only when the row lands. Rows of later packets don't count, because the lane sends
them only after the row that the started packet waits for, and words held back
under rule D7 (section 12) don't count, because the lane can't send them. The
words in hand pass two register stages, so the rank describes the writer two
cycles before, less the words written since, and it only ever undercounts.

A writer ranks by its runway alone while its lane has started a packet that has a
row not yet granted. Any other writer ranks later by an offset of 12 words, less
one for each cycle that it has waited with a read outstanding and no packet
started, down to 8 words. A granted row takes about 14 cycles to reach the lane,
which sends 7 words meanwhile, so a started packet whose runway is 7 words or
less, and that needs its row granted at once, always goes ahead of a packet that
has not started. A packet that has not started gains on the started ones ahead of
it as its latency runs on. The floor is the least that keeps a started packet in
need ahead, and the offset and its fall were chosen in burst runs as the ones that
kept the idle-lane latency bound (Rolleston-DLP Verification Plan, section 2.7).
Each writer registers its rank, and the comparison of the eight ranks is a
register shared by the four arbiters, so a grant rests on the ranks of two cycles
before. Oldest-first arbitration is not used, because it can starve a young packet
whose clusters all lie in one partition (Rolleston-DLP Design Review, S1).

The allocator marks a packet whose lane has a backlog of 0 in its sample (section
4.1, step 2), a packet on an idle lane. Its writer marks each of the packet's
reads that is issued while the header and the rows issued before it come to fewer
than 8 words, a row counting 4 words, or 1 if it is the last row of its
partition. These are the reads whose grants the packet's start waits for (section
4.5). The arbiter grants a marked read ahead of every other read and of queued
releases. No marked read is ever refused, for the reasons below.

- A lane with no backlog has sent every word of its packets, so its writer is idle
  and its queue empty. The packet's first read is eligible at the arbiter in cycle
  14 of its crossing, and each later read one cycle after the one before it, or,
  at the same port, two cycles after that read's grant.
- A second row of a partition follows a full row, so it is issued at 6 words or
  more, and a third at 10 or more. A packet thus has at most two marked reads at
  one port and at most four in all, and if none is refused the last one is
  eligible in cycle 17 of its crossing or earlier.
- A packet on an idle lane comes at most once a crossing, so the marked reads of
  the next one become eligible from cycle 18 on. By induction over the crossings,
  no two marked reads ever wait at one port together, and each one is granted in
  the cycle in which it becomes eligible. Every arbiter asserts the first of these.

A release without data from the allocator comes at most once per crossing. The
arbiter grants it in its cycle of arrival if no read waits, and otherwise queues
it, in the order of arrival, until a cycle in which no read waits or until it has
waited 8 cycles in the queue, when it goes ahead of every read that is not
marked. Marked reads take at most two cycles in a row at one port, in cycle 17 of
one crossing and cycle 18 of the next, and the next one there comes two cycles
later, so a release is granted at the latest 11 cycles after it arrives, before
the third one after it can arrive, and the queue has three entries. A read that
is not marked is refused by a release only after 8 cycles of reads, and a ring
slot is held at most 11 cycles longer than with releases first (section 4.9).

In release 1.3 each writer also reports a nearly full queue to the allocator. The
flag ``queue_near_full`` is a register on ``clk_core`` without a clock gate, reset
to 0 by ``rst_core_n``, that loads ``(tail - head) >= 7`` in every cycle. Here
``tail`` and ``head`` are the queue's 4-bit push and pop pointers, so their
difference modulo 16 is the number of entries in use, 0 to 8. An entry leaves the
queue when the first cluster word of its packet is written.

The flag holds the queue to its 8 entries for every pattern of lane enables. The
allocator samples it for one crossing while the previous crossing's push to the
same lane may still be on its way. The events that matter are listed below for
crossing ``n`` and the crossing ``n + 1`` after it, in the cycles of crossing
``n``.

=======  =================================================================
Cycle    Event
=======  =================================================================
6        step 2 of ``n``. ``tail`` moves at the end of the cycle for the push
         of ``n - 1``
9        assignment of ``n`` at the writer's input. The flag loads from
         ``tail`` and ``head`` of this cycle
10       step 2 of ``n + 1`` reads the flag. The writer's push of ``n`` is
         registered, and ``tail`` moves at the end of the cycle
14       ``tail`` moves at the end of the cycle for the push of ``n + 1``
=======  =================================================================

The flag read in cycle 10 was formed from the same ``tail`` as that cycle's and an
older ``head``, so it counts at least the entries in use in cycle 10. A lane chosen
for ``n + 1`` with its flag clear therefore has at most 6 entries in use in cycle
10, at most 7 after the push of ``n`` and at most 8 after its own push. No other
push comes between, because the push of ``n + 2`` is decided in the same way from
the flag of cycle 14. A lane chosen with its flag set gets a truncated packet,
which is not queued. The bound uses neither the enables nor the backlogs, so it
holds for every enable pattern, across a change of the enables and after a lane is
enabled again.

A lane taken out of service sends every packet already assigned to it whole,
including those still in its writer's queue, whose reads the arbiters serve as
before. It then idles as an empty lane does, with ``lane_valid`` low, and
``lane_clk`` and the lane protocol do not change. A lane put back in service starts
from its real backlog, which has drained meanwhile, so it is usually the least
loaded. It then takes every packet until its queue is nearly full or another lane
is less loaded. Without the flag such a lane took the packets of 10 to 20
crossings in a row and overflowed its queue (Rolleston-DLP Design Review, E1).

With every lane in service since reset, a lane's effective value differs from its
backlog only while its writer's queue is nearly full, so only such a crossing can
be allocated otherwise than in release 1.2. Eight lanes in service do reach it. A
writer puts at most one word a cycle into its FIFO, four a crossing, and its lane
sends two words a crossing. The 64 cluster words of a full packet therefore hold
the writer's port for at least 16 crossings, and every packet with clusters that
the lane takes meanwhile waits in the queue behind that body. The lane keeps
being chosen while its backlog stays below the others'. Each packet of ``n``
clusters that it takes adds ``n + 2`` words, and it sends two words a crossing as
the other lanes do, so its lead shrinks by ``n + 2`` words a crossing. With one
cluster in each partition (6 words a packet), a lead of more than 36 words puts 7
packets into the queue, which sets the flag.

Such a lead arises from reset. The first 8 crossings of 64 clusters go to lanes 0
to 7 in turn, because the lowest index wins a tie, and the next 7 to lanes 0 to 6.
At crossing 15 lane 7 then holds one full packet, 61 words, and the others hold
two, 113 to 125 words, a lead of 52 words. With one cluster in each partition from
crossing 15 on, lane 7 takes crossings 15 to 22, and its writer is still writing
the full packet of crossing 7. The allocation of crossing 23 finds the flag set,
and the queue holds all 8 entries from crossing 24 to crossing 30, until that body
has been written. Every backlog stays below 128, so no packet is truncated. The
figures of this trace, from its testbench (Rolleston-DLP Verification Plan,
section 2.2), are listed below for the lane choice of this release and for
release 1.2's, which is this release's with the flag ignored.

===============================================  ============  ===========
Figure                                           Release 1.3   Release 1.2
===============================================  ============  ===========
crossings that find a nearly full writer queue   14            17
crossings sent to another lane than in 1.2       10            0
most entries in one writer's queue               8             10
===============================================  ============  ===========

Release 1.2 thus overflows a writer's queue with eight lanes. Lane 7 also takes
crossings 23 and 24, and its queue would hold 10 entries. The RTL of release 1.2
fails its queue overflow assertion on the same input. This release's choice
keeps the queue within its 8 entries, as the bound above requires. The bench runs
reach a nearly full queue with eight lanes only after a lane was out of service,
and the ring slot runs of section 4.9 not at all.

4.4 Lane FIFOs
--------------

Each lane FIFO is one ``dlp_sram_256x16`` (``RM_IHPSG13_2P_256x16_c2_bm_bist``). Port A
is written on ``clk_core`` by the lane writer and port B is read on ``clk_link`` by
the link side. The write mask is tied to all ones. A FIFO holds no more than its
lane's backlog, so it never holds more than 205 of its 256 words (section 4.1), and
the writer never waits for room. The pointers cross between the
two clocks as timed synchronous paths, since ``clk_link`` is ``clk_core`` divided by
two at the same root.

4.5 Link side
-------------

Link side ``k`` runs on ``clk_link``. It reads a word as soon as the writer has
published it. The writer publishes a two-word packet once both header words are in
FIFO ``k``. It publishes a packet with clusters, header included, once its first
three cluster words are in the FIFO, or all of them if it has fewer, and once all
of its rows are granted or 8 of its words are in hand, counting the header, the
CRC, the cluster words written and the words of its granted rows as in section
4.3. The words of later packets wait behind it. The FIFO read data is registered
at the first ``clk_link`` edge and again in the lane output register, which sends
one word per ``clk_link`` cycle next to the lane pins. ``lane_valid`` is high for
every word of a packet and low while the lane is idle, and ``lane_data`` is 0 while
``lane_valid`` is low. Packets may follow each other without an idle cycle.

Once started, a packet must never run dry. What the rules above give is the
following.

- A packet whose rows are all granted when it starts never runs dry. It starts
  with at least five words in the FIFO, five lane cycles, and its last row lands
  in staging at most six ``clk_core`` cycles after the start. The writer then
  writes a word in every ``clk_core`` cycle that a new assignment's words or a CRC
  don't take. Those take at most two words for each packet assigned to the lane,
  and at most one packet is assigned a crossing, so over any number ``c`` of
  crossings the body gets at least ``2c - 1`` of the ``4c`` cycles, against the
  ``2c`` words that the lane sends.
- A packet with a row not granted at its start has at least 8 words written or
  granted, 16 ``clk_core`` cycles of lane time, where a row granted at the start
  reaches the lane after about 14. Its writer ranks by its runway alone (section
  4.3). A writer whose packet has not started ranks at least 8 words above its own
  runway, so while the started packet's runway is 7 words or less, no such writer
  is granted ahead of it unless its read is marked as that of a packet on an idle
  lane. Such a packet comes at most once a crossing and has at most two marked
  reads at one port, and a release goes ahead of the read only after 8 cycles of
  reads, at most once a crossing. What can still refuse the read is a writer whose started packet had a
  shorter runway two cycles before, or an equal one on a lower lane.
- No bound is derived on how often reads of other started packets can refuse a
  started packet's read at one port. Up to seven writers can hold started packets
  that need the same port, and each grant raises the winner's runway by at most
  four words while the waiting lane's runway falls by a word every two cycles, so
  the rules above give no bound below the runway that the start guarantees. For
  this case the rule is measured, not proven, and a started packet can run dry on
  an input that the measurements don't reach. The testbench checks it in every
  run, in its random bursts above the sustained rate, in the cases of
  Rolleston-DLP Verification Plan, section 2.6, and in the ring slot runs of
  section 4.9. A worst-case search of one lane under service in turn at each port,
  with releases behind the started packets, still ran a packet dry unless it
  started with 24 words in hand (section 13), which the idle-lane latency bound of
  section 10.1 does not allow.

The link side samples ``publish_pointer`` as it was before a shared ``clk_core``
and ``clk_link`` edge, in the layout and in simulation alike (section 4.7), so a
packet published in the cycle that ends at a ``clk_link`` rising edge is first
read at the next one.

The backlog of section 4.1 is one lower from the second ``clk_core`` edge after the
edge at which a word enters the lane output register, because ``lane_valid`` is
sampled in ``clk_core`` together with the divider phase ``link_phase``, so that each
word counts once.

4.6 APB block
-------------

The APB block has a ``pclk`` side and a ``clk_core`` side. Every register, the
partitions' masks and overflow counters among them, is in the ``clk_core`` domain.
The two sides exchange a four-phase request and acknowledge through ``dlp_sync2``
synchronizers, as follows:

1. The ``pclk`` side loads address, write data and direction into holding
   registers that ``presetn`` does not clear, then raises the request.
2. The ``clk_core`` side copies the holding registers when it sees the synchronized
   request rise, and acts only on that copy. A partition register is reached over
   the configuration bus.
3. The ``clk_core`` side raises the acknowledge, with the read data and the error
   flag held stable.
4. The ``pclk`` side sees the synchronized acknowledge, ends the transfer with
   ``pready`` and drops the request.
5. The ``clk_core`` side sees the request fall and drops the acknowledge.

A new request is raised only when the request and the synchronized acknowledge are
both low. The acknowledge synchronizer resets to 1, so that after ``presetn`` the
``pclk`` side waits until it has seen the acknowledge low. If ``presetn`` cuts a
request that the ``clk_core`` side is already working on, that side completes the
access on its copy and raises no acknowledge. A new request that rises meanwhile is
held and served after the current access.

The slave does not use ``penable``. Its sequence takes at least two ``pclk`` cycles
from ``psel``, so ``pready`` rises only in the access phase. A read of a local
register (``ID``, the counters of the top, ``BACKLOG[k]`` and ``LANE_ENABLE``)
takes 7 or 8 ``pclk`` cycles from the setup phase to ``pready``. A partition
register adds the round trip over the configuration bus, which passes the transport
registers at both ends, so ``cfg_rvalid`` returns to ``dlp_apb`` 4 cycles after
its ``cfg_valid``. The ``clk_core`` side waits for that answer without a timeout.
The counter increments and the lane backlogs pass an input register in ``dlp_apb``
before any logic, so the registers see them one cycle later than the allocator.

In release 1.3 the ``clk_core`` side also holds the lane enables. They are kept as
their complement in ``lane_off[7:0]``, a register without a clock gate that
``rst_core_n`` clears, so that a reset leaves every lane in service, and
``lane_enable = ~lane_off`` goes to the allocator. The ``clk_core`` side decodes
its copy of the access in one cycle and executes it in the next. A write to
``LANE_ENABLE`` with a non-zero ``pwdata[7:0]`` loads ``lane_off`` at the edge that
ends the execute cycle, which comes before the acknowledge rises and therefore
before ``pready``. A write of 0 to those bits ends with the error flag and leaves
the register as it was. A read returns ``lane_enable`` in bits 7:0 and 0 in bits
31:8.

The ``clk_core`` side only acts on a rise that it has seen from low, and its edge
register resets to the high state, so a request left standing across ``rst_n`` is
never taken. It also returns a ready flag, low in reset and high once it is armed,
which the ``pclk`` side synchronizes with a reset value of 1. While that copy shows
the core in reset, the ``pclk`` side ends a new access with ``pslverr`` at once and
withdraws a pending one with ``pslverr``.

4.7 Clock and reset unit
------------------------

The clock and reset unit stands at the southwest corner, next to the ``clk_core``
pin. ``rst_n`` is synchronized once in ``clk_core`` by ``dlp_reset_sync``. The two
divider flops ``clk_fe_div`` and ``clk_link_div``, reset by that synchronized
reset, are clocked by the ``clk_core`` pin ahead of the root muxes. Both divided
clocks are held low in reset and rise together at the first ``clk_core`` edge after
the release. ``clk_core``, ``clk_fe``, ``clk_link`` and ``pclk`` each leave the root
through a ``dlp_clk_mux`` (``u_core_mux``, ``u_fe_mux``, ``u_link_mux``,
``u_pclk_mux``), which selects ``clk_core`` while ``test_mode`` is 1, so that all
trees start one mux delay from the pin.

The constraints time every path between ``clk_core`` and the divided clocks as
synchronous, so in the layout a register on ``clk_fe`` or ``clk_link`` samples a
``clk_core`` register as it was before a shared edge. The RTL models the divider
flops with blocking assignments, which change the divided clocks in the same
simulation step as the ``clk_core`` edge, before any ``clk_core`` register takes
its new value. A simulation of the RTL thus samples every such path as the layout
does. Nonblocking assignments there would raise the divided clocks one step
later, after the ``clk_core`` registers have changed.

The ``clk_core`` domain reset (``rst_core_n``) and the crossing counter are
released at the first ``clk_fe`` rising edge after the synchronized reset is
released. This edge is called E0. It is the third ``clk_core`` edge after ``rst_n``
rises, or the fourth if the synchronizer goes metastable. The ``clk_fe`` and
``clk_link`` domain resets (``rst_fe_n``, ``rst_link_n``) are released one
``clk_core`` cycle later, where their clocks fall, so that E0 finds their registers
in reset and their first edge out of reset is E1. All three releases come from
``clk_core`` registers, because the divided clocks stop during reset, and the
release registers clear straight from the ``rst_n`` pin, with the synchronized
reset as their data. The recovery of the ``clk_fe`` and ``clk_link`` registers is
therefore timed over one ``clk_core`` period. The hits captured at
the next rising edge (E1) are crossing 0, those at E2 crossing 1, and so on modulo
128. The unit sends the crossing strobe and number to all four partitions from
registers, identically, so that the partitions stay in step. In ``test_mode`` the
domain resets come straight from ``rst_n``, and the ``pclk`` side's reset straight
from ``presetn``. ``presetn`` has its own ``dlp_reset_sync`` in ``pclk``.

Each region of the die, a partition and the band below it, has its own copies of
the release registers. The copies of region ``r`` drive ``u_part<r>``'s
``rst_core_n`` and ``rst_fe_n`` from beside its south edge, and the band logic of
that region from within it. All copies take the same data on the same edges, so
every domain is released at E0 or E1 as above, and the release crosses the band
as data one cycle ahead of its trees (section 16.4).

With ``test_mode`` high and ``scan_en`` low, as in the capture cycles of a scan
test, every register leaves reset at the first ``clk_core`` rising edge after its
reset pin rises, because the synchronizers are bypassed. The core ready flag of
section 4.6 still passes the two flops of its synchronizer on the ``pclk`` side,
which now runs on ``clk_core``. What the ports show in this state is listed below.
Edges are the ``clk_core`` rising edges after ``rst_n`` rises, counted from 1, and
a setup phase is at the edge at which it starts (Rolleston-DLP Interface, section
9.4).

===============================  ===============================================
Port                             With ``test_mode`` high and ``scan_en`` low
===============================  ===============================================
``fe_clk[p]``                    ``clk_core``, also while ``rst_n`` is low
``lane_clk[k]``                  ``clk_core`` inverted, also while ``rst_n`` is
                                 low
APB                              sampled and driven on the rising edges of
                                 ``clk_core``, and ``pclk`` is not used. While
                                 ``rst_n`` is low every access ends with
                                 ``pslverr``. With ``presetn`` high, a transfer
                                 whose setup phase is at edge 4 or later
                                 completes normally, and one at edges 1 to 3
                                 ends with ``pslverr``. A transfer whose setup
                                 phase is in the first ``clk_core`` cycle after
                                 ``presetn`` rises completes normally, in as many
                                 cycles as from an idle port
registers                        reset values after ``rst_n``. The crossing
                                 strobe keeps its period of four ``clk_core``
                                 cycles, so ``PACKETS`` counts crossings and
                                 ``BACKLOG[k]`` changes. With every hit low the
                                 other registers keep their values. The capture
                                 registers take the hits at every ``clk_core``
                                 edge, and ``OVERFLOW[p]`` counts the starts
                                 beyond the rank limit
``lane_valid``, ``lane_data``    0 while ``rst_n`` is low. After it the
                                 allocator gives each crossing's packet to a
                                 lane, and every lane raises ``lane_valid``. The
                                 FIFO macros are neither written nor read, so
                                 each word that a lane sends repeats its FIFO's
                                 last output
===============================  ===============================================

4.8 Clock-domain crossings
--------------------------

The crossings of the design and their schemes are listed below. Paths between
``clk_core``, ``clk_fe`` and ``clk_link`` are timed as synchronous paths and need
no scheme.

==============================  ======================  =====================================
Signal                          From, to                Scheme
==============================  ======================  =====================================
``rst_n``                       pin, ``clk_core``       ``dlp_reset_sync``
``presetn``                     pin, ``pclk``           ``dlp_reset_sync``
request                         ``pclk``, ``clk_core``  ``dlp_sync2``
acknowledge                     ``clk_core``, ``pclk``  ``dlp_sync2``, reset value 1
core ready flag                 ``clk_core``, ``pclk``  ``dlp_sync2``, reset value 1
address, write data, direction  ``pclk``, ``clk_core``  held while the request is high,
                                                        copied after the synchronized rise
read data, error flag           ``clk_core``, ``pclk``  held while the acknowledge is high
==============================  ======================  =====================================

The held data paths are bounded to at most one ``clk_core`` period, so that they
settle before the synchronized strobe that qualifies them. Hold is not checked
between the asynchronous clocks.

4.9 Release deadline and lost crossings
---------------------------------------

A crossing is lost at the top only when a partition's busy check finds the ring
slot still held by the crossing 64 before it. The check of crossing N claims the
slot in cycle 3 of N, and the check of N + 64 reads the slot 256 cycles later.
The release of N must therefore clear the slot at an edge no later than the end
of cycle 255 after the claim, which puts the release at the partition's pins in
cycle 1 of N + 64 or earlier. The hold time of a slot, from the claim to the
edge at which its release clears it, must stay below 256 cycles. The register
``LOST`` counts once for every crossing that any partition flags (Rolleston-DLP
Interface, section 7.2), so it rises only when a hold reaches 256 cycles.

A release without data leaves the allocator at assignment, in cycle 9, and is
granted at the latest in cycle 20 (section 4.3), so it clears its slot long before
the deadline, and only a writer's last read of a partition can come late. That
read waits for the writer's earlier reads and for the read arbiters. The arbiter
grants the writer of lowest rank (section 4.3). A refused writer's runway falls by
one word every two cycles while its lane sends, but a writer whose lane has not
started the packet of its read and has nothing left to send ranks at its offset,
which falls to 8 words and stays there, so a writer refused on the first read of a
packet can keep its rank. The arbitration alone therefore gives no bound on a
refusal below the deadline. With the port idle every other cycle, the longest refusal in the
testbench below exceeded 30,000 cycles.

With every lane in service no crossing may be lost, because the requirements drop
a packet's clusters only when its lane is 64 crossings behind, and that is a
truncation, not a loss. Every workload below keeps all eight lanes in service.

The bound is measured on the RTL. The testbench of the top's ring slot hold
drives whole crossings through all four partitions and records the hold of every
release and the longest refusal of a live request at every arbiter. It also fails
a run in which ``lane_valid`` falls inside a packet. Its workloads are listed
below. Each runs 20,000 crossings with ten seeds.

===================  ==============================================================
Workload             Clusters per crossing
===================  ==============================================================
``single``           14, all in partition 3
``skew``             14, with 12 to 14 in one partition, rotated
``split``            14, split at random over the partitions
``mixed``            ``skew`` and ``split`` in turn at random
``after_burst``      20 crossings of 64 to drive the backlogs to the limit, then 80
                     crossings of ``skew``, repeated
``port``             32, 16 in partitions 0 and 3
``overload``         16 in partition 3, and 64 in about one crossing
                     of four
``random_overload``  14 to 64, split at random
``full``             64
===================  ==============================================================

The results of run r74 are listed below, in ``clk_core`` cycles. No run flagged a
crossing lost or incremented ``LOST``, and no packet ran dry.

===================  ===========  ===============
Workload             Worst hold   Longest refusal
===================  ===========  ===============
``single``           19           1
``skew``             27           4
``split``            31           4
``mixed``            30           5
``after_burst``      158          20
``port``             58           11
``overload``         140          36
``random_overload``  119          20
``full``             162          16
===================  ===========  ===============

At the sustained rate of 14 clusters per crossing the worst hold is 31 cycles,
225 cycles inside the deadline, and no crossing is lost. Backlogs held at the
truncation limit by an earlier burst raise it to 158 cycles, and 64 clusters in
every crossing to 162 cycles, 94 inside the deadline. The release queue of
section 4.3 adds at most 11 cycles to a release's hold. These figures are measured,
not proven. The testbench fails a run whose hold reaches 256 cycles, and with an
arbiter that grants at most every other cycle it loses crossings in the
``single`` and ``after_burst`` workloads (Rolleston-DLP Verification Plan,
section 10).

The holds were measured with every lane in service. With fewer lanes a writer can
have more words of earlier packets to write before it reads a new one, up to the
127 words that a backlog below the limit allows. With one lane alone the headers of
the following packets also take half of its FIFO port. The holds with lanes out of
service are not measured, and a hold past the deadline there loses the crossing
that comes round to the slot, which ``LOST`` counts.

5 Clocks and Modes
==================

The clocks are listed below. Their names are used in the constraints and in the
specification's limits.

===================  =============================  ==========  =========================================
Clock                Source                         Period      Relation
===================  =============================  ==========  =========================================
``clk_core``         port ``clk_core``              6.667 ns    reference, 150 MHz
``clk_fe``           divider at the root            26.667 ns   synchronous, divide by 4, rises with
                                                                every fourth ``clk_core`` edge
``clk_link``         divider at the root            13.333 ns   synchronous, divide by 2, rises with
                                                                ``clk_fe``
``pclk``             port ``pclk``                  20 ns       asynchronous, 50 MHz
``fe_clk[p]``        ``clk_fe`` forwarded from      26.667 ns   hits of partition ``p`` are timed
                     partition ``p``                            against it
``lane_clk[k]``      ``clk_link`` inverted,         13.333 ns   rises in the middle of each lane word,
                     forwarded beside lane ``k``                lane outputs are timed against it
===================  =============================  ==========  =========================================

There are two modes. ``func`` is the functional mode with the clocks above. In
``shift`` mode ``test_mode`` is 1 and ``scan_en`` shifts the chains. Every register
then takes ``clk_core`` through the root muxes, ``clk_core`` runs at 25 MHz (40 ns),
the domain resets follow the reset pins directly and the macros are disabled. The
ports in test mode with ``scan_en`` low are given in section 4.7.

Timing is closed in both modes at the slow corner (1.08 V, 125 C) for setup and
hold, and at the fast corner (1.32 V, -40 C) for hold, with 5% on-chip variation as
a derate of 0.95 early and 1.05 late. The clock uncertainty is 0.2 ns for setup and
0.05 ns for hold. The kit's fast SRAM Liberty is characterized at 1.32 V and -55 C,
and it stands in for the macros at the fast corner. Every macro figure at that
corner is therefore an estimate.

6 Resets
========

6.1 Action of each reset
------------------------

Each reset asserts asynchronously and is released synchronously in each domain. The
effect of each reset on its own is given below, and what the ports show is given
in Rolleston-DLP Interface, section 9.

``rst_n`` resets everything except the ``pclk`` side. It stops the divided clocks,
so ``fe_clk`` and ``lane_clk`` have no edges during reset. It empties the rings and
count tables, the FIFOs, the allocator, the assignment queues and the lane writers,
clears the masks and all counters, resets the crossing counter and holds every lane
idle. The ``pclk`` side learns of it through the core ready flag and ends every
access with ``pslverr`` while it lasts. The first crossing after the reset is
crossing 0 with the first hits captured after E0.

``presetn`` resets only the ``pclk`` side. It returns the APB side to idle and
drops a pending request. A write cut by it lands whole or not at all, because the
holding registers keep their contents and the ``clk_core`` side acts only on its
own copy. Traffic, masks and counters go on unchanged.

The partition's ``rst_core_n`` and ``rst_fe_n`` are the top's domain resets.
``rst_core_n`` is released at E0 and ``rst_fe_n`` one ``clk_core`` cycle later,
before the next ``clk_fe`` edge, so both domains of the partition start with
crossing 0 at E1.

6.2 Minimum length of rst_n
---------------------------

Every control register of ``clk_core``, ``clk_fe`` and ``clk_link`` clears at the
assertion itself, and the divided clocks stop. Registers that hold only data may go
without reset, because none of them is used before a valid bit sets again. The
length is set by the ``pclk`` side, which must see the core reset through its
synchronizer and withdraw a pending request before the ``clk_core`` side is armed
again. The items are listed below.

================================================================  ==========
Item                                                              Time
================================================================  ==========
core ready flag through the ``pclk`` synchronizer and withdrawal  60.0 ns
of the pending request, up to three ``pclk`` edges
less the earliest release of the ``clk_core`` side, at the third  -13.3 ns
``clk_core`` edge after ``rst_n`` rises
required length                                                   46.7 ns
================================================================  ==========

With margin the length comes to 60 ns. The specification's minimum keeps the plan's
16 ``clk_core`` cycles (106.7 ns), which covers it and more than five ``pclk``
periods. The edge register of the ``clk_core`` side keeps a standing request from
being taken after the reset even if this margin were lost.

6.3 Minimum length of presetn
-----------------------------

``presetn`` needs no more than the pulse that clears the ``pclk`` flops, because
the ``clk_core`` side completes a cut access on its own copy and holds a request
that rises while it is busy (section 4.6). The specification's minimum keeps the
plan's 4 ``pclk`` cycles (80 ns). ``clk_core`` must run during ``presetn``.

7 Floorplan
===========

7.1 Outline
-----------

The first outline is 5,000 um by 1,130 um, which is 5.65 mm2 against the
specification's bound of 7 mm2. Its height rests on the estimated cell counts. The
width follows from the lanes. Eight FIFOs of 419.95 um stand one every 625 um, and
each gap of 205 um takes the lane's output registers, port buffers and pins. The
four partitions fill the same width with three channels of 30 um and two end margins
of 15 um, which gives a partition width of 1,220 um. The derivation is given below.

=====================================  ==========  ==========
Item                                   Width um    Height um
=====================================  ==========  ==========
end margins, west and east             30
four partitions                        4,880       860
three channels between partitions      90
north strip of hit buffers                         20
gap between partitions and band                    10
top band                                           240
outline                                5,000       1,130
=====================================  ==========  ==========

The outline is set again from the measured cell area at RTL freeze, at the
utilization targets of section 7.4, and must stay within 7 mm2. At the full width
of 5,000 um that leaves 270 um of height in hand.

7.2 Partition
-------------

The partition is 1,220 um by 860 um. The capture and masking registers run along
the north edge in strip order, and the finder fills the middle. The two cluster
store macros stand back to back in the south half, centred. The upper one is
mirrored about the x axis so that its pins face north to the finder, and the lower
one is upright with its pins facing the read port registers along the south edge.
The write data of the lower macro and the read data of the upper one pass through
the columns of about 250 um at either side of the stack. The macro positions in
the first outline are given below, as the lower left corner of the placed macro
above the south edge of the partition's rows.

================================  ==========  ==========  ===========
Instance                          x um        y um        Orientation
================================  ==========  ==========  ===========
cluster store macro 0 (lower)     258.59      37.80       R0
cluster store macro 1 (upper)     258.59      185.22      MX
================================  ==========  ==========  ===========

The ten rows (37.8 um) below the stack take the read port and boundary registers.
The two macros stand two rows apart, with the upper one on the row grid, and each
macro keeps a halo of 5 um. The stack stays centred when the outline is set again.

7.3 Top band
------------

The band along the south edge is 540.54 um high. Its south part is the row of
eight lane FIFOs, each mirrored about the x axis so that its pins face north. Each
lane has one eighth of the core's width (547.8 um). FIFO ``k`` stands at the east end of lane
``k``'s eighth, 5 um in from it, on the south edge of the rows, and lane ``k``'s
output registers, port buffers and pins take the gap west of it. The
allocator, the CRC combination and the transport registers fill the rows between the
FIFO row and the partitions, each lane writer above its FIFO. The APB block and the
clock and reset unit stand at the west end.

The north strip and the channels hold only the 1,028 port buffers of ``hit`` and
``fe_clk`` and the wires, and they carry placement blockages outside the buffer
rows.

7.4 Area and utilization
------------------------

The utilization targets are 62% in the partition and 60% in the top. The cluster
store macro ``RM_IHPSG13_2P_256x32_c2_bm_bist`` is 702.83 um by 136.97 um and the
FIFO macro ``RM_IHPSG13_2P_256x16_c2_bm_bist`` is 419.95 um by 136.97 um. The top's
utilization is counted over its band alone, because the north strip and the channels
hold only port buffers. The free area and the cell area that the targets allow are
derived below.

==========================  =============  =============  =============  ==========  ============
Level                       Area um2       Macros with    Free rows      Target      Cell area
                                           halo um2       um2                        um2
==========================  =============  =============  =============  ==========  ============
partition                   1,049,200      209,529        839,671        62%         520,600
top band                    1,200,000      505,518        694,482        60%         416,700
==========================  =============  =============  =============  ==========  ============

Both levels come to 20.8 um2 per cell at the planned 25,000 and 20,000 cells, which
matches about one scan flop of 63.5 um2 in eight cells and 15 um2 for the others
(estimate). Every 10 um of band height adds 30,000 um2 of cell area at 60%.

The present synthesis gives 654,200 um2 of cells in the top and 205,400 um2 in a
partition. At 60% the top needs 1,090,300 um2 of free rows, so its band grows to
about 320 um. At 62% a partition needs 331,300 um2 of free rows and, at the same
width of 1,220 um, a height of about 445 um, which still holds the macro stack. The
outline would then be about 5,000 um by 795 um (3.98 mm2), within the bound. These
figures are set again from the placed cell area at RTL freeze.

The built outlines count utilization as the area of standard cells and macros
over the core, at the top over its band. Each outline was derived from the
synthesized cells, with every register as its scan flop, times the growth that
routing was measured to add (clock trees, port, repair and hold cells): 1.20 in
the partition and 1.18 in the top (run r03), and 1.25 in the top at release 2.6
(run r74). The outlines that result were frozen
with the RTL. The floorplan scripts hold them as numbers, so the outline no longer
moves with the netlist, and a change that needs a larger one is a design change
with its own review. The locked limits hold each level's die area to at most
820,000 um2 and 5,900,000 um2. The top's outline was set again at release 2.6,
when the cells of later releases had taken the band to 63.1% (run r71). Its height
grew by one row to the most that the limit allows in whole rows, and its core
margins at the south and north edges shrank from two rows to one, so the band
gained three rows. A north strip of four rows would leave no row above the
partitions once the rows are cut around their halo. The outlines are listed
below with the utilization of their first layouts (runs r07 and r74) and of the
release layouts (run r75).

==========  ===================  =============  ===============  ===============
Level       Die um               Die mm2        First layout     Release layout
==========  ===================  =============  ===============  ===============
partition   1,065.60 x 763.56    0.814          62.2%            59.9%
top         4,392.00 x 1,341.90  5.894          61.1% of band    61.1% of band
==========  ===================  =============  ===============  ===============

The top's band is 551.88 um high and its channels are 29.76 um wide. From release
1.3 the cell areas and the utilization include the spare cells, and section 15.3
gives each figure with and without them.

7.5 Pins
--------

Pins are placed by interface, as listed below. The hits enter along the north edge
in strip order from west to east, so that each partition takes its own hits from
directly above.

===========  ===========================================================  ======  =============
Edge         Pins                                                         Count   Pitch um
===========  ===========================================================  ======  =============
north        ``hit[256p+255:256p]`` above partition ``p``, ``fe_clk[p]``  1,028   3.84
             among them at the middle of partition ``p``
south        lane ``k`` (``lane_data[16k+15:16k]``, ``lane_valid[k]``,    144     5.28
             ``lane_clk[k]``) in the gap west of FIFO ``k``
west         ``clk_core`` lowest, then ``rst_n``, the APB ports, and the  131     3.78
             scan ports (``scan_en``, ``test_mode``, ``scan_in``,
             ``scan_out``)
east         none                                                         0
===========  ===========================================================  ======  =============

The partition has ``hit`` and ``fe_clk`` on its north edge, ``nbr_lo_*`` on its
west edge and ``nbr_hi_*`` on its east edge, both at the height of the masking
registers, and every other port on its south edge.

7.6 Routing layers
------------------

The partitions route on Metal1 to Metal5, with their power grid on Metal5 and
TopMetal1 and their supply pins on TopMetal1. The top routes signals up to
TopMetal1, and TopMetal2 carries only power.

8 Power Grid
============

In the partition the standard-cell rails on Metal1 are strapped by Metal5 and
TopMetal1, and the Metal5 straps cross the macros' Metal4 supply pins so that the
macros connect through vias. The partition's supply pins are its TopMetal1 straps.

In the top, TopMetal2 straps run east to west over the whole outline and connect
down to the top's own TopMetal1 straps, which run north to south, and to the
partitions' TopMetal1 supply pins. Metal5 straps cross the FIFOs' Metal4 supply pins
in the same way as in the partition. Where a TopMetal2 line is wider than 5 um and
runs beside another for more than 50 um, the two are kept at least 5 um apart (the
kit's rule TM2.bR). This holds for straps and rings alike, and the project measures
it on the final layout.

The static IR drop is limited to 3% per rail, shared as 1.5% in the top and 1.5% in
the partition, because the drops of the two levels add. At the nominal 1.2 V each
level may lose 18 mV on each rail. The drop is measured with the power of the
sustained workload.

9 Clock Tree
============

``clk_core`` enters at the southwest corner, far from most registers. A placed trunk
on TopMetal1 and Metal5, with double width and spacing, runs east along the band and
branches as an H-tree to a tap at the middle of each partition's south edge and to
the leaf clusters of the band. ``clk_fe`` and ``clk_link`` follow matched trunks with
the same buffers. Only the root mux cell is common to the synchronous clocks, so the
5% variation acts on the rest of each tree.

The targets of the tree are listed below. They hold in each domain and in both
modes.

==========================================================  =================
Item                                                        Limit
==========================================================  =================
insertion delay, ``clk_core`` pin to a partition's clock    2.4 ns
pins
insertion delay within a partition                          2.7 ns
insertion delay, block pin to any register                  5.1 ns
skew within a partition                                     0.5 ns
skew across the block                                       0.8 ns
``clk_fe`` at the capture registers, after ``clk_core`` at  0.2 ns to 0.4 ns
the masking registers of the same partition
``clk_link`` against ``clk_core`` in each band region       within 0.15 ns
lead of the cluster store macros' clock pins over their     1.0 ns
registers
lead of the FIFO clock pins over their registers, both      0.5 ns to 0.6 ns
ports
clock-pin transition at the typical corner                  0.15 ns
==========================================================  =================

The late ``clk_fe`` lets the 256 capture paths of each partition meet hold at the
fast corner without buffers, and costs setup only on the short masking stage. The
macro leads help the read path (section 10.2) and the macros' input hold of up to
1.03 ns at the slow corner (section 10.6). The FIFO ports need a lead of at least
0.5 ns to meet the 0.80 ns data hold without buffers, and the read port takes the
same lead as the write port because its path has a whole ``clk_link`` period.

9.1 Clock Slew
--------------

The constraints of both levels and both modes limit the transition at every pin
of every clock tree to 0.25 ns. The limit covers the buffers, the root muxes, the
dividers and the wire from each divider to its mux, the register and latch clock
pins, the macros' clock pins and the forwarded clock ports. It is met at the slow
corner, where the edges are slowest.

A clock pin's slew moves the register's own timing, which the skew figures do not
show. The table below gives the change from the slow-corner Liberty when the slew
at a clock pin rises from 0.05 ns, about the fastest edge that the tree gives a
leaf, to the limit.

======================================================  =========================
Item                                                    Change, 0.05 to 0.25 ns
======================================================  =========================
clock to output, ``sg13g2_sdfrbpq_1``                   +0.086 ns
hold time, ``sg13g2_sdfrbpq_1``                         up to +0.060 ns
setup time, ``sg13g2_sdfrbpq_1``                        down to -0.068 ns
delay of ``sg13g2_buf_8`` into 0.1 pF to 0.3 pF         +0.087 ns to +0.090 ns
======================================================  =========================

A launching and a capturing clock pin can therefore differ by 0.2 ns of slew, which
moves a path by at most 0.09 ns. That is under a fifth of the 0.5 ns skew within a
partition and about a ninth of the 0.8 ns across the block. The limit also agrees
with the sign-off's 0.15 ns at the clock pins at the typical corner. The tree
buffers' output transitions are 1.54 times slower at the slow corner than at the
typical one, so 0.15 ns at the typical corner is 0.23 ns at the slow corner, and
0.02 ns is left for the wires. The kit's Liberty limits stay in force as well:
2.507 ns for the standard cells and 0.595 ns at every pin of both SRAM macros,
clock pins included.

The slew is measured on the parasitics of each corner. Next to the platform's
nominal pattern rules, the PDK ships three OpenRCX rule sets derived for Magic (min,
nom and max). Sign-off extracts with the nominal patterns and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, and the
project's own checks do the same. The kit's sets differ from each other by about
11%, close to that spread, but they give about 2.8 times the capacitance of the
patterns for the same layout (2,255 pF against 798 pF over the top level's nets
with the nom set). Metal2 lines at the minimum spacing of 0.21 um couple with
0.46 fF/um in the nom set against 0.12 fF/um in the patterns, where a
parallel-plate estimate gives about 0.08 fF/um, so the kit's sets are not used.
The nominal patterns are written for OpenRCX, and the project extracts with it as
sign-off does. The layout tool's own extractor reads the same rules to about 2%
more capacitance in total and up to 46% more on single nets, with a different
split between coupling and ground. Timing reads the platform's cell Liberty, as
sign-off does; the kit's later revision differs in pin capacitance ranges and in
some constraint tables.

9.2 Clock Gates
---------------

A gated bank's registers hang on the output of their gate, a ``sg13g2_slgcp_1``
inside the wrapper ``dlp_clk_gate``. The gate's latch is open while its clock is low
and passes the next high phase only when the enable was 1 before the rising edge.
The gate is placed by its bank. The tree builder grows a tree under each gate's
output, and the gate's clock pin is a sink of the tree above it, so the gate's delay
takes the place of tree levels that a free register sees. Free and gated registers
are balanced together, and the targets of section 9 hold over both. The gate comes
in one size, so a gate whose bank spans several branches drives a buffer beside it.
The 0.25 ns limit of section 9.1 holds at the gates' clock and output pins, and the
project's checks count the gates' clock pins among the tree pins for insertion and
skew.

Some banks of the top lie in runs far apart along the band. A lane writer's queue
entry keeps its request rows beside the crossbar and its bases beside the lane's
own FIFO, up to 2.4 mm away, and lane 1's stream bank is split the same way. A bank
whose registers lie in runs more than 1 mm apart along x takes a copy of its gate at
each further run, with the same clock, enable and test enable, and each gate drives
only the registers of its own run. No clock wire then crosses the band between the
runs. In release 1.2 one gate midway between the runs drove a repeated wire to a
buffer at each run, and those registers came latest in the block (0.756 ns of skew in
run r30). With the copies, 25 gates of lanes 1 and 5 to 7, the skew is 0.498 ns.

The latch needs its enable before the rising edge at the gate's clock pin, which
lies one or more stages above the registers. An enable path therefore has the period
less that lead and the gate's setup time. The clock-gating setup and hold checks come
from the cell's Liberty and are timed at every corner in both modes, with no
exception on them. In shift ``scan_en`` opens every gate (section 11).

The enable of a bank with an asynchronous reset includes the asserted reset, so the
gate passes the clock while the reset is asserted. The reset clears the registers
without a clock in any case, but a simulation that starts with the reset low would
otherwise leave them unknown until the first load. The release of the reset is a
timed path into the enable.

The read bank of each link side runs on ``clk_link``, and its load enable comes from
``clk_core`` registers that change at the edge on which the divider raises
``clk_link``. A gate there would see its enable change just after its own closing
edge, and the bank stays on the free clock.

10 Timing Budgets
=================

10.1 Latency
------------

The latency runs from the ``clk_fe`` edge that captures crossing ``n`` to the
``lane_clk`` rising edge that samples word 0 of its packet, on a lane whose backlog
is 0 when the allocator samples it (section 4.1, step 2). The bound is 10 crossings
(40 ``clk_core`` cycles, 266.67 ns) for a packet of any length. The as-built steps
are given below in ``clk_core`` cycles. The header of a packet with clusters waits
for its first three cluster words and for its rows or 8 words in hand (section
4.5), so the two kinds of packet take different paths.

==================================================  ==========  ==============
Step                                                Two words   With clusters
==================================================  ==========  ==============
capture to count at the partition's pins            4           4
transport to the allocator                          1           1
allocator steps 1 to 4                              4           4
writer registers the allocator's select             1           1
header words written and published                  2
queue write and first read at the arbiter                       4
read loop, arbiter to the first cluster word                    6
written
two more cluster words written, packet published                3 to 7
link side, from the published word to the mid-word  9           9 to 11
``lane_clk`` edge
total                                               21          37 at most
==================================================  ==========  ==============

The path of a packet with clusters is fixed by rule D10, for the reasons below.

- The lane has no backlog, so its writer is idle. The packet's first read is at
  the arbiter in cycle 14 of its crossing, and its marked reads, those that the
  start waits for, are never refused (section 4.3). The first row is staged in
  cycle 20, and the rows that follow it up to the start are granted by cycle 17
  and staged by cycle 23.
- The FIFO port writes a cluster word in every cycle from 20 on that a new
  assignment's words or a CRC do not take. Only packets given to the same lane
  after this one take it, at most one a crossing. The allocator writes a packet's
  word 0 in the first of the crossing's four port cycles and a two-word packet's
  word 1 in the second. The CRC of the packet before, if it has clusters, takes
  the first of the first three that is free, so the fourth cycle of every crossing
  (cycles 22, 26 and so on) is always free. A crossing takes three cycles only
  when it brings a two-word packet after a packet with clusters, and the next one
  then takes two at most, so from cycle 20 on the other packets take at most two
  of cycles 20 to 22 and two of cycles 23 to 26. The third cluster word is
  therefore written by cycle 26, 4 cycles after cycle 22, when it is written with
  no other packet on the lane.
- The words in hand of the marked reads are counted two cycles after the first
  cluster word is written, never after the third, so the start waits for the
  third cluster word alone. A packet with fewer than three cluster
  words starts on its last one, earlier.
- The start publishes the packet in the next cycle. The lane sends nothing else,
  and the link edges fall in fixed cycles of the crossing, so word 0 is sampled 9
  to 11 cycles after that.

Without other packets on the lane a packet with clusters thus takes at most 33
cycles, and with them at most 37, against the bound of 40. What other lanes do
does not enter the path. The bench's ``idle_steal`` test (Rolleston-DLP
Verification Plan, section 2.7) gives an idle lane 73 packet shapes, each followed
on the same lane by the 16 patterns of two-word packets and packets with clusters
in the next four crossings. It measured 31 to 37 cycles at both periods, 37 in 250
of the 1,168 cases, the first after a packet with clusters and three two-word
packets. In the twelve bench runs of run r74 the worst was 37 cycles, in
``overflow+idle_steal`` and in ``random`` at 6.667 ns, and the four idle-lane
sweeps and 800 runs of random bursts took at most 35 cycles.

The link side's share includes up to one ``clk_link`` period of alignment, the FIFO
read register and the lane output register. The CRC of a packet with clusters
leaves the combination about cycle 14, before its first cluster word, and is not on
the path. The packet with clusters exceeds the plan's budget of 21 cycles by 8 to
16.

At 14 clusters per crossing a packet is 16 words, and eight lanes carry 16 words
per crossing, so the lanes are fully loaded and every lane sends its packets back
to back. A lane cycle lost to a late header is never won back, which is why the
sustained run measures the latency at full load. The ``workload`` run at seed 12
sustains 14.000 clusters per crossing with a worst latency of 8.25 crossings
(33 cycles).

With one lane out of service the seven others carry 14 words a crossing and are
fully loaded at 12 clusters a crossing (section 4.1). The bound of 10 crossings
applies to seven lanes as well. The top's testbench runs a sustained stretch with
one lane out of service and prints ``FIGURE seven_lane_clusters_per_crossing`` and
``FIGURE seven_lane_worst_latency_crossings``. In the ``latency`` run at seed 6 the
stretch sustains 12.000 clusters per crossing with a worst latency of 8.25
crossings (33 cycles). The ``workload`` run stays on eight lanes.

10.2 Macro read path
--------------------

The read path of the cluster store runs from the macro's clock pin to the output
register within 50 um. Its budget at the slow corner is given below.

=============================================================  =========
Item                                                           ns
=============================================================  =========
clock period                                                   6.667
setup uncertainty                                              -0.200
macro clock to output, 10 fF and 0.19 ns clock transition      -5.345
(Liberty)
5% late derate on the macro                                    -0.267
50 um of wire (estimate)                                       -0.030
register setup, ``sg13g2_sdfrbpq_1`` (Liberty)                 -0.325
variation on the unshared clock paths (estimate)               -0.030
slack with aligned clock pins                                  0.470
lead of the macro clock pins                                   1.000
slack                                                          1.470
=============================================================  =========

The FIFO read path has a whole ``clk_link`` period of 13.333 ns and is not at risk.

10.3 Lane outputs
-----------------

A lane word is launched on a ``clk_link`` rising edge and sampled on the
``lane_clk`` rising edge half a period later. The setup budget is given below.

=============================================================  =========
Item                                                           ns
=============================================================  =========
half ``clk_link`` period                                       6.667
output delay at the serializer                                 -5.300
setup uncertainty                                              -0.200
available                                                      1.167
output register clock to output (Liberty)                      -0.380
port buffer ``sg13g2_buf_4`` into 20 fF (Liberty)              -0.210
wire to the pin (estimate)                                     -0.050
forwarded ``lane_clk`` path beyond the register's leaf,        0.300
inverter and buffer (estimate)
variation on the unshared clock paths (estimate)               -0.050
slack (estimate)                                               0.777
=============================================================  =========

The hold margin is about 6.3 ns, since the next word leaves a whole ``clk_link``
period after the one that was sampled. The lane outputs need no hold buffers.

10.4 Hits
---------

The hits of partition ``p`` are valid 9.3 ns after a ``fe_clk[p]`` rising edge at
the pin and held 1.0 ns after the next one, at which they are captured. Setup has
more than 16 ns in hand (estimate). For hold, ``fe_clk[p]`` is taken from partition
``p``'s own ``clk_fe`` tree, so its pin edge lies within the partition's skew of 0.5
ns of the capture registers. That leaves at least 0.45 ns of the 1.0 ns hold before
the port buffer and wire are counted.

10.5 Partition boundary
-----------------------

Every partition output to the top comes straight from a register, and every input
from the top goes into a register first, because the transport runs up to 4.5 mm
with no logic. The neighbour ports are the exception. ``nbr_*_out`` come straight
from the masking register and ``nbr_*_in`` feed the start detection directly,
across a 30 um channel. The constraints set the top's share of each path as an
input or output delay against the mean clock arrival at the partition's registers
(section 16.3). The budgets that they leave the partition at 150 MHz are listed
below.

====================================  ================================  ==========
Port group                            Budget inside the partition       ns
====================================  ================================  ==========
registered outputs                    clock to pin, at most             2.47
registered inputs                     pin to register with setup, at    2.47
                                      most
``nbr_*_out``                         clock to pin, at most             1.47
``nbr_*_in``                          arrival at the pin, at most       1.7
====================================  ================================  ==========

The neighbour path leaves 0.23 ns for the channel and the skew between adjacent
partitions, and the receiver keeps 4.77 ns to the start detection. Hold across the
boundary is checked on the flat design.

10.6 Hold buffers
-----------------

Hold buffers must stay under 2% of the cell area at each level, in both modes and
at both corners. The budgets are 10,410 um2 in the partition and 8,330 um2 in the
top, taken from the cell areas of section 7.4 (estimates). The items are derived
below. Every figure here is an estimate, to be replaced by the measured area after
routing.

The partition's items are listed below.

=================================  ==========  ============================================  ==========
Item                               Count       Margin without buffers                        Area um2
=================================  ==========  ============================================  ==========
capture to masking, fast corner    256 paths   at least 0.4 ns, from the late ``clk_fe``     0
                                               and the register's clock to output
cluster store inputs, slow corner  108 nets    1.0 ns lead and 0.36 ns clock to output       0
                                               against up to 1.03 ns address hold
neighbour ports                    8 paths     register and 30 um of channel                 0
scan, shift mode, fast corner      2,473       one hop in 30 between leaf clusters, half     598
                                   flops       of those with one ``sg13g2_dlygate4sd1_1``
total                                          6% of 10,410 um2                              598
=================================  ==========  ============================================  ==========

The top's starting figures are those of Rolleston-DLP Design Review, R8. With
``lane_clk`` forwarded in phase and no lead at the FIFO clock pins, the lane outputs
needed 4,440 um2 and the FIFO pins with the ``clk_core`` to ``clk_link`` crossings
another 5,570 um2, 10,010 um2 in all. The items with the present clock plan are
listed below.

=================================  ==========  ============================================  ==========
Item                               Count       Margin without buffers                        Area um2
=================================  ==========  ============================================  ==========
lane outputs, fast corner          136         about 6.3 ns with the inverted ``lane_clk``   0
FIFO write data, slow corner       128 nets    0.5 ns lead and 0.36 ns clock to output       0
                                               against 0.80 ns hold
FIFO addresses and enables, both   144 nets    0.6 ns lead against 1.0 ns address hold,      2,352
ports, slow corner                             one ``sg13g2_dlygate4sd3_1`` each
``clk_core`` to ``clk_link``       160 paths   ``clk_link`` within 0.15 ns, a quarter of     580
crossings, fast corner                         them with one ``sg13g2_dlygate4sd1_1``
scan, shift mode, fast corner      7,950       as in the partition                           1,930
                                   flops
total                                          58% of 8,330 um2                              4,862
=================================  ==========  ============================================  ==========

The largest risk is the FIFO lead. If the FIFO clock pins lead by less than 0.5 ns,
the 128 data nets need one delay cell each as well (2,090 um2), which brings the top
to 83% of its budget. The scan items use the flop counts of the placed layouts.
The budgets themselves still rest on the planned cell areas, and the top's budget
grows with its measured area.

11 Scan
=======

Every register becomes a ``sg13g2_sdfrbpq_1`` scan flop, in chains of at most 1,000
flops. The chain count at each level follows from its flop count at the first
synthesis, as listed below.

===========  ===============  ======  ===============  =================
Level        Flops, first     Chains  Flops, placed    Longest chain
             synthesis                layout
===========  ===============  ======  ===============  =================
partition    2,452            3       2,473            825
top          9,140            10      7,950            795
===========  ===============  ======  ===============  =================

The top's flop count has fallen since the chains were sized, and 8 chains would now
be enough. The count stays at 10, because it fixes the width of the scan ports.

The block has 22 chains. ``scan_in[9:0]`` and ``scan_out[9:0]`` are the top's own
chains, and bit ``10 + 3p + c`` is chain ``c`` of partition ``p``. A partition's
chains stay inside the partition.

The chains are stitched by placement after a first global placement, to keep the
hops short. A chain that passes from one clock tree to another gets a lockup latch
(``sg13g2_dllrq_1``, transparent while the launching clock is low). In the
partition this is the step between the ``clk_fe`` capture registers and the
``clk_core`` registers. In the top it is each step between the ``clk_core``,
``clk_link`` and ``pclk`` trees. Clock muxes, synchronizers and macros stand behind
their wrappers. Spare flops stay off the chains (section 15.2). In the RTL the
scan outputs are tied to 0 and the chains are added in the layout.

The top's scan ports stand on the west edge, while its chains start and end
anywhere along the 4.4 mm band. The wire between a scan port's buffer and its
chain end takes a ``sg13g2_buf_8`` every 600 um, laid before the timing-driven
placement. The scan port budgets hold in every mode (section 10), so the
functional mode times these wires at 150 MHz as well.

Shift runs at 25 MHz with every register on ``clk_core``, the resets taken from the
pins and the macro enables held off.

The test enable of every clock gate is ``scan_en``, so every gate is open while the
chains shift, and a gated bank shifts on the edges of its tree's root and shares that
root's chains without a lockup latch. In capture ``scan_en`` is low and each gate
follows its own enable, so the capture cycles test the enable logic. ``test_mode``
would hold every gate open in capture as well and leave the enables untested, so it
does not drive the gates.

12 Protocol Rules
=================

The ring slot protocol and the lane writer pipeline were model-checked before the
RTL (Rolleston-DLP Protocol Models). The rules below were fixed there as D1 to D9,
D10 was added with the RTL, and the RTL follows them in the form given.

====  ==============================================================================
Rule  As built
====  ==============================================================================
D1    A writer takes its assignment when the allocator queues it and issues its
      first read about two cycles later, without waiting for the header
D2    Releases without data come from the allocator at assignment and wait behind
      reads for up to 8 cycles, then go ahead of them except marked reads (D10),
      instead of following the writer's last read
D3    A writer issues at most one new request per cycle and holds each request
      until granted. Rows return in the order of the grants, after a fixed delay
D4    A read is issued only when a staging slot is free for its row, counting the
      slots of every read still outstanding
D5    Busy clears at the edge at which the last read's address enters the macro. A
      busy check at the same edge sees the slot busy, and that crossing is lost
D6    The arbiter compares the writers' ranks of two cycles before: the lane's
      runway in published words and the started packet's words in hand, 12 words
      more, less one for each cycle waited down to 8, unless the lane has
      started a packet with a row not yet granted, with the lowest lane winning
      a tie
D7    The link side starts a packet with clusters only once its header and first
      three cluster words, or all of them if it has fewer, are in the FIFO and
      all of its rows are granted or 8 of its words are in hand, and a two-word
      packet once its header is in
D8    Step 3 of the allocator truncates on the backlog sampled in step 2, in
      release 1.3 on its effective value. An addition and a decrement of one
      backlog in the same cycle both apply
D9    A crossing must be released in every partition before its ring slot comes
      round again, 64 crossings later, or the later crossing is lost
D10   A packet whose lane has no backlog in step 2 of the allocator has its reads
      marked until the header and the rows issued come to 8 words, and a marked
      read goes ahead of every other read and of the releases
====  ==============================================================================

The model and the RTL differ in four places. No model run has the marked reads
of D10, which were added at release 2.6 on the argument of section 4.3. The model's main run starts a
packet on its header alone, while the RTL applies the stricter rule of D7. A
variant of the pipeline model that starts a packet on its first cluster word, the
RTL's rule before release 2.3, also passes, with releases in partition order as
well. No model run holds a packet for three cluster words or for words in hand.
The model's rows are one word, so its rank counts every outstanding row at its
size, including rows not yet granted and rows of later packets, and its offset of
5 words does not fall with waiting. The model sends the releases without data from the
writer after its reads, while the RTL sends them from the allocator and queues
them behind reads for up to 8 cycles (D2). No model run covers that placement exactly, and the variant without
D2 is the nearest one. The models have every lane in service and no queue flag,
so the lane choice of release 1.3 and the bound on the writer's queue rest on the
derivation of section 4.3 and on the testbench.

13 Departures From the Plan
===========================

The built design departs from the plan and the requirements in the points below.
Each one is an open item of Rolleston-DLP Verification Plan, section 10.

- The top is about 37,600 cells against the plan's 20,000 (about 41,000 before
  the clock gates of release 1.1). The specification's limit counts 40,000 and
  allows 1.5 times that, so the limit holds while the plan is missed.
- A partition is about 10,400 cells against the plan's 25,000 (11,700 before the
  clock gates), even at ``FINDER_SLOTS`` = 4. The block comes to about 77,000
  cells, not the 120,000 of the requirements, and the outline was set again from
  the measured area at release 1.0.
- The top had 9,140 flops at the first synthesis against the estimate of 4,300,
  which took it to 10 chains. A partition's 2,452 flops needed only 3, so the
  block's scan ports are 22 bits instead of 24 (section 11).
- The idle-lane latency of a packet with clusters is at most 37 cycles by the
  argument of section 10.1, against the plan's budget of 21 and inside the bound
  of 40.
- That a started packet never runs dry is proven for a packet whose rows are all
  granted at its start, and measured otherwise (section 4.5). A rule with a
  bound for every input was tried in run r67: started packets whose runway is
  short served in turn at each port, ahead of the releases. A worst-case search
  of one lane under that service still ran a packet dry unless it started with
  24 words in hand, and in the bench that service with 16 words already raised
  the idle-lane latency to 45 to 55 cycles and the top's synthesized cell area by
  8%, so it was not built.

The rank stage has no second bank, and the releases without data come from the
allocator. Both depart from the plan's description without missing a requirement
(sections 3.1 and 4.1).

14 Power and Clock Gating
=========================

Release 1.0 has no clock gate. Every register bank takes every clock edge and holds
its value through a feedback multiplexer, so flops and the clock network take about
three quarters of the block's power. Release 1.1 gates each bank by its existing
load enable through the wrapper ``dlp_clk_gate`` around the kit's
``sg13g2_slgcp_1``, one gate per bank. The power report of release 1.0 is the
reason for this change after the RTL freeze. The function is unchanged.

14.1 Power of release 1.0
-------------------------

The figures below come from the sign-off power run on the routed layouts of run
r20, with the activity of the workload test (``+test=workload``, seed 8 for the
partition and seed 12 for the top) at the typical corner (1.20 V, 25 C). The top
counts each partition with the 25.27 mW of the partition's own run. The power of
each level is listed below by kind.

=============================  ==============  ========  ==========
Kind                           Partition, mW   Top, mW   Block, mW
=============================  ==============  ========  ==========
Sequential                     14.64           46.79     105.35
Clock network                  4.42            19.15     36.83
Combinational                  4.22            10.47     27.35
Macros                         1.99            12.86     20.82
Total                          25.27           89.27     190.36
=============================  ==============  ========  ==========

A cell is counted as clock network when a clock reaches one of its outputs. The
trace starts at the clocks of the mode and passes every cell that is neither a
register nor a macro, so the root multiplexers, the tree and every clock gate are
clock network. The other flops and latches are sequential. A flop's clock pin
energy is sequential power, and the charge of a clock net counts with the cell that
drives it.

The power of a partition is listed below by unit. A cell is counted with the unit
whose instance prefix it carries. Synthesis and the layout flow give flat names to
the cells that they create, and each of those is counted with the unit of the
nearest named cell that it feeds.

==========  ======  ==========  ========  ======  ========  ======
Unit        Flops   Sequential  Clock     Comb.   Macros    Total
                    mW          mW        mW      mW        mW
==========  ======  ==========  ========  ======  ========  ======
u_front     512     2.11        -         0.43    -         2.54
u_finder    649     4.33        -         1.13    -         5.47
u_store     935     5.62        -         0.86    1.99      8.48
u_config    343     2.35        -         0.92    -         3.27
u_crc       24      0.16        -         0.73    -         0.89
own module  10      0.06        -         0.02    -         0.08
clock tree  -       -           4.41      -       -         4.41
ports       -       -           -         0.13    -         0.13
Total       2,473   14.64       4.41      4.22    1.99      25.27
==========  ======  ==========  ========  ======  ========  ======

The power of the top's own cells is listed below by unit.

========================  ======  ==========  ========  ======  ========  ======
Unit                      Flops   Sequential  Clock     Comb.   Macros    Total
                                  mW          mW        mW      mW        mW
========================  ======  ==========  ========  ======  ========  ======
Lane writers (8)          5,576   32.00       -         5.05    -         37.05
Lane FIFOs (8)            200     1.41        -         1.45    12.86     15.72
Link sides (8)            424     1.85        0.01      0.64    -         2.50
Crossbar transport (4)    693     4.45        -         0.53    -         4.98
Read arbiters (4)         240     1.93        -         0.63    -         2.56
Lane allocator            324     2.08        -         0.67    -         2.75
CRC combination           141     1.13        -         0.90    -         2.03
Lane order                28      0.16        -         0.13    -         0.29
APB registers             307     1.64        -         0.06    -         1.71
Clock and reset unit      19      0.13        0.01      0.03    -         0.17
Clock trunk and tree      -       -           19.12     -       -         19.12
Ports                     -       -           -         0.39    -         0.39
Total                     7,952   46.78       19.14     10.48   12.86     89.27
========================  ======  ==========  ========  ======  ========  ======

The unit tables are generated from the sign-off power tables, with the split
checked against each report's totals within 1% (Rolleston-DLP Power Figures, Run
r20). Their sums may differ from the kind totals by 0.01 mW of rounding.

14.2 Gate cell and smallest bank
--------------------------------

A flop's clock pin (``sg13g2_sdfrbpq_1``, 2.94 fF) takes 25.5 fJ per cycle when it
holds its value, 21.3 fJ of internal energy and 4.2 fJ to charge the pin. The gate
takes 21.9 fJ per cycle at its clock pin whether it is open or not, and about 14 fJ
at its output in each cycle that it is open. A bank of n flops with load rate r
therefore saves (1 - r) x n x 25.5 fJ - 21.9 fJ - r x 14 fJ per cycle. The
energies are read from the typical Liberty at a clock slew of 0.20 ns, and change
by under 3% between 0.1 ns and 0.25 ns.

The smallest bank whose gate saves energy is listed below by load rate.

===========  =============
Load rate    Smallest bank
===========  =============
0 to 5%      1
10 to 25%    2
50%          3
75%          6
90%          14
===========  =============

A bank gets a gate when it has at least 4 flops. A bank of 4 flops saves energy up
to a load rate of 69%, so a bank of 4 or more flops with a load rate above 69%, or
a larger bank above its own break-even rate, is not gated. The leaf level of the
tree (its last buffers and nets) takes 8.5 fJ per flop and cycle in the partition
and 9.6 fJ in the top, against the 4.2 fJ of the pin alone. A gate placed by its
bank takes that level behind it, so the pin-only figure is the lower bound of the
saving.

14.3 Load rates
---------------

The load rate of a bank is the share of the edges of its clock at which the
gate's enable is 1. It is measured in the same workload runs as the power, on the
gated RTL, by a monitor bound into every ``dlp_clk_gate``, and the flops behind
each gate are counted in the synthesized netlist. A bank with an asynchronous
reset keeps its gate open during reset, and those cycles count as loads. The
saving in the tables is the pin-only figure of section 14.2, and the figures are
those of run r64 at 175 MHz (Rolleston-DLP Clock Gates). The banks of a partition
are listed below.

===========================  =====  ======  ==========  ==========
Bank                         Gates  Flops   Load rate   Saving, mW
===========================  =====  ======  ==========  ==========
u_front masked strips        1      256     25.2%       0.73
u_finder rank stage          1      355     25.2%       1.01
u_finder prefix sums         1      81      25.2%       0.23
u_finder detection crossing  1      7       25.2%       0.02
u_store ring slots           64     832     1.0%        2.94
u_store count                1      13      25.2%       0.03
u_config mask words          8      256     0.3%        0.95
u_crc crossing               1      7       25.2%       0.02
u_crc register               1      16      99.9%       -0.01
Total                        79     1,823   11.3%       5.93
===========================  =====  ======  ==========  ==========

In the partition 650 flops have no gate. 256 of them form the capture register,
which loads at every ``clk_fe`` edge, and 394 are in banks that the RTL leaves free.

The banks of the top are listed below by gate. The gates of the eight lanes are
counted together, with the range of their load rates.

=================================  =====  ======  =============  ==========
Gate                               Gates  Flops   Load rate      Saving, mW
=================================  =====  ======  =============  ==========
u_writer ``u_gate_queue`` (8 x 8)  64     2,048   0.7%           7.58
u_writer ``u_gate_stage`` (8 x 4)  32     2,144   3.9 to 4.0%    7.78
u_writer ``u_gate_request``        32     544     6.5 to 7.6%    1.83
(8 x 4)
u_writer ``u_gate_read``           8      224     14.2 to 14.4%  0.71
u_writer ``u_gate_stream``         8      184     41.2 to 41.4%  0.38
u_writer ``u_gate_crc``            8      104     6.2%           0.35
u_writer ``u_gate_held``           8      88      9.1%           0.28
u_writer ``u_gate_push``           8      80      6.2 to 7.1%    0.26
u_writer ``u_gate_reserve``        8      64      3.2 to 3.6%    0.21
u_writer ``u_gate_issue``          8      40      14.7 to 14.9%  0.10
u_writer ``u_gate_tail``           8      32      3.2%           0.09
u_link ``u_gate_staged``           8      128     93.7 to 95.2%  -0.01
u_alloc ``u_gate_assign``          1      82      25.2%          0.23
u_crc_combine ``u_gate_step``      1      121     99.8%          0.00
u_crc_combine ``u_gate_done``      1      19      25.2%          0.05
u_apb core side (3 gates)          3      93      0.2 to 0.5%    0.34
u_apb ``pclk`` side (2 gates)      2      77      0.5 to 0.8%    0.10
u_apb status counters (3 gates)    3      48      0.3 to 25.2%   0.16
u_crg ``u_gate_xing_num``          1      7       25.2%          0.02
Total                              212    6,127   8.9%           20.45
=================================  =====  ======  =============  ==========

In the top 2,015 flops have no gate, among them the crossbar transport (693), the
read arbiters (240), the lane FIFOs' pointers (200) and the writers' ranks (72).

Every bank of at least 4 flops with a load enable gets a gate; the smallest gated
banks are the 4-flop tail pointers of the lane writers. Three banks load in nearly
every cycle: the CRC register of ``u_crc`` (99.9%), the step register of the CRC
combination (99.8%) and the staged word of each link side (94% to 95%). Their gates
save no clock energy (0.01 mW or less in all), but with the gate each bank's
registers lose their feedback multiplexers, so the gates stay.

14.4 Test enable
----------------

The test enable of every gate is ``scan_en``. Every gate is open while the chains
shift, so each chain shifts through gated and free banks alike. In capture
(``scan_en`` low, ``test_mode`` high) each gate follows its enable, so the enable
logic is tested by the capture cycles. ``scan_en`` is 0 in the functional mode.

14.5 Expected saving
--------------------

The expected saving applies the energies of section 14.2 to every gated bank at
its own load rate and clock. It leaves out the feedback multiplexers that the gates
replace. It is given twice, with the flop's clock net counted as its pin alone and
as its share of the tree's leaf level, which a gate placed by its bank takes behind
it. The expected block power is listed below against release 1.0 and the target.

==========================================  ==========  ===========
Item                                        Pins, mW    Leaves, mW
==========================================  ==========  ===========
Release 1.0, sign-off workload run          190.36      190.36
Saving of the four partitions (4 x 5.93,    23.71       27.82
4 x 6.95)
Saving of the top's own gates               19.62       23.89
Expected block power                        147.03      138.66
Target, 25% below release 1.0               142.77      142.77
==========================================  ==========  ===========

The target is met when the tree is built through the gates, with the leaf level
behind each gate, as section 9 requires. Counted with the pins alone, the block
would stay 4.3 mW above the target. The sign-off power run of the gated layout
decides.

14.6 Measured power
-------------------

The sign-off power run on the layouts of run r23, with the same workload and
corner as in section 14.1, gave the figures below in mW.

=============================  ==============  ==============  ==========
Kind                           Partition, mW   Top's own, mW   Block, mW
=============================  ==============  ==============  ==========
Sequential                     5.78            18.09           41.21
Clock network                  3.23            13.72           26.64
Combinational                  3.69            9.48            24.24
Macros                         2.00            12.86           20.86
Total                          14.70           54.15           112.94
=============================  ==============  ==============  ==========

The block takes 112.94 mW, 40.7% less than release 1.0 and 29.8 mW under the
target of 142.77 mW, where section 14.5 expected 138.66 mW. The expectation left
out the feedback multiplexers that the gates replace, the clock trees' cells
behind each gate, which stand still while their gate is closed, and the
combinational logic that the gates' banks no longer toggle. Power by unit is
generated from the same sign-off tables (Rolleston-DLP Power Figures, Run r23).

15 Spare Cells and Late Changes
===============================

From release 1.3 both levels carry spare cells, so that a late functional change
can be made in metal alone on a routed level. The spares stand in small islands
spread over the placeable rows, with more of them where a change is most likely.
The mix of the extra islands was set from the trial mapping of section 15.4.

15.1 Islands
------------

Three kinds of island are used. A general island serves any small change, and
every level carries a grid of them. Each kind of cell in it is there for the use
given beside it.

========================  =====  ==========================================================
Cell                      Count  Use
========================  =====  ==========================================================
``sg13g2_dfrbp_1``        2      a new state bit, reset like every register. The cell
                                 has both outputs, so a register held as its
                                 complement needs no inverter
``sg13g2_nand2_1``        4      inverting two-input logic, and with an inverter any
                                 function
``sg13g2_nor2_1``         4      the same in the other polarity
``sg13g2_and2_1``         2      a term added to a signal without changing its polarity
``sg13g2_or2_1``          2      a bit forced high, or a term added in the other polarity
``sg13g2_inv_1``          4      polarity changes
``sg13g2_mux2_1``         2      a choice between an old and a new source, as in a
                                 register read-back
``sg13g2_xor2_1``         2      a comparison, a counter or a CRC change
``sg13g2_xnor2_1``        2      the same in the other polarity
``sg13g2_a21oi_1``        1      an enable or mask joined to an existing term in one stage
``sg13g2_o21ai_1``        1      the same in the other polarity
``sg13g2_a22oi_1``        1      a two-way select in one stage
``sg13g2_buf_8``          2      a repeater for a wire across the band
``sg13g2_buf_2``          2      a repeater for a lighter wire, or a local fanout
``sg13g2_dlygate4sd3_1``  2      hold repair on a new path
``sg13g2_antennanp``      2      antenna repair on a new wire without a new cell
total                     35
========================  =====  ==========================================================

The two other kinds stand only at the top, where the trial mapping of the
lane-enable change (section 15.4) showed what a change there takes. A comparison
island stands beside the allocator's backlog registers. A change in the lane
choice forces backlog bits ahead of the comparators, and synthesis feeds the
comparators each bit in both polarities, so the true bit takes an OR gate and its
complement a NOR gate. A queue island stands by each lane writer's queue
pointers, where a comparison of the two pointers takes exclusive-OR gates and a
flag register.

==================  ==========================================================================
Island              Cells
==================  ==========================================================================
comparison          8 ``or2_1``, 9 ``nor2_1``, 6 ``nand2_1``, 2 ``inv_1``, 1 ``mux2_1``
queue               1 ``dfrbp_1``, 4 ``xnor2_1``, 1 ``xor2_1``, 6 ``nand2_1``, 3 ``nor2_1``,
                    2 ``inv_1``, 1 ``mux2_1``, 1 ``or2_1``, 1 ``buf_8``, 1 ``buf_2``
==================  ==========================================================================

The general islands stand on a grid over the partition's rows and over the top's
band. A grid point that falls on a macro or its halo moves to the nearest free
place. The pitch is 520 um by 370 um in the partition, which gives two columns and
two rows, and 860 um by 260 um in the top, which gives five columns and two rows
over the band. At the top a wire between islands is thus at most about 900 um
long, and each island holds two ``buf_8`` and two ``buf_2`` cells for repeaters.
The north strip and the channels of the top hold no spares. Extra islands stand
where a late change is most likely, on a ring round the centre of the cells that
they serve.

=================================  ==================  ==========================
Extra islands                      Partition           Top
=================================  ==================  ==========================
general                            1 by the finder's   2 by the APB registers,
                                   slots, 1 by the     1 by the allocator's
                                   store's control     quad registers
comparison                         none                6 by the backlog registers
queue                              none                1 by each lane writer
=================================  ==================  ==========================

The resulting spares of each level are listed in section 15.3. They come to about
1% of each level's cell area, and each level stays within a point of its
utilization target.

15.2 Ties, protection and scan
------------------------------

Every input of a spare is tied low to a tie cell (``sg13g2_tielo``) in its island,
with at most eight inputs on each tie cell, the kit's fanout limit. The reset of
each spare flop is the exception: it joins the level's ``clk_core`` reset net
before the reset tree is built, so that a spare flop that a change takes is reset
like every register and the tree has room for it. An idle spare flop thus holds 0.
The outputs are left open. A change cuts a tie in metal and connects the input to
its new net.

Each spare instance is named with the prefix ``spare_`` and its island's number.
The spares other than the flops, and their tie nets, are kept from optimization,
so that the repair, resizing and buffering steps of the flow leave them as they
are. The spare flops are left free, since the clock tree builder stops on a kept
flop, and no step of the flow removes a register. The spares are placed once the
scan chains are stitched, and the spare flop ``sg13g2_dfrbp_1`` has no scan input,
so no spare joins a chain. The floorplan and scan check of the project counts the
spare flops and fails if any is on a chain. The spare delay cells do not count as
hold cells until a change uses one for hold.

15.3 Counting
-------------

The spares count in the cell figures, in utilization and in power like every other
cell. Each such figure of a level with spares is given twice, with and without
them, and the figures without spares leave out their tie cells as well. The tie
cells are counted apart from the spares, and each share is taken of the level's
whole cell area. Tied low, a spare takes only leakage power. The figures of the
base of release 1.3 are listed below.

==============================  ===================  ===================
Figure                          Partition, with /    Top, with /
                                without spares       without spares
==============================  ===================  ===================
spare cells                     210                  835
spare cell area, share          2,722 um2, 0.93%     10,172 um2, 1.03%
tie cells of the spares         48                   206
tie cell area, share            348 um2, 0.12%       1,495 um2, 0.15%
cells after routing             16,063 / 15,805      54,865 / 53,824
cell area, um2                  293,256 / 290,186    968,864 / 957,197
                                                     over the band
utilization                     61.5% / 61.1%        60.3% / 59.8%
                                                     of the band
power, workload run, mW         14.70 / 14.70        113.28 / 113.28
==============================  ===================  ===================

The figures are those of run r47, the base of release 1.3, with the spare and tie
cells counted from its final databases. The power is
sign-off's, on the workload run at the typical corner. The spares' own power is
their leakage, 0.04 uW in the partition and 0.16 uW in the top by the typical
Liberty, so the two power figures agree to 0.01 mW. The spare flops' resets add
loads to the reset trees, which switch only at a reset.

15.4 Late changes
-----------------

A late functional change is made as a metal-only change on a frozen base. The
base's RTL and scripts stay as they are, so that make still rebuilds the base's
database. The change to the RTL and to the testbench is a patch that make applies
to a copy of the sources. The steps are the following:

1. Before the base is frozen, the change is mapped once onto the planned islands.
   Only the difference is mapped, the gates that the change adds or rewires, and
   never the whole fan-in cones that it touches. The island mix and the
   extra islands are then set again from that mapping.
2. The change starts from the base's final database, after the base's own repair
   round, from which the base's GDS is written. It has its own stage, script and
   build folder.
3. The change takes spares, cuts their ties and wires them in metal and via layers
   only. A long wire is repeated with spare ``buf_8`` cells, hold is repaired with
   spare delay cells and antennas with spare diodes or by a change of layer. No
   cell is added, moved or removed.
4. The change list names every spare taken and every net changed.
5. The change has its own sign-off configuration, with the same locked limits, a
   frozen check that keeps the base's layers, ports, pins, pin order and outline,
   and its own goals.

The change of release 1.3 adds the register ``LANE_ENABLE`` and the lane choice of
section 4.1. Its difference holds 17 flops, the 8 bits of ``lane_off`` and the
decoded ``access_lanes`` in the APB block's ``clk_core`` side and one
``queue_near_full`` flag for each lane writer, and 330 gates: the forcing of the
backlogs beside the allocator, the address decode and read-back of the register
in the APB block and the comparison of each writer's queue pointers. The trial
mapping onto the placed base of run r44 found every kind and every gate within
381 um of the centre of its group, and the mix of the extra islands of section
15.1 was set from it. In run r47 the change takes the spares below, by the kind of
island that holds them. 31 spare buffers repeat its long wires, the longest the
flags of lanes 5 to 7, 3.1 to 3.4 mm to the allocator through four ``buf_8`` cells
each. 15 more take the change's new loads off base flip-flops: three where a
base net would pass the fanout limit of 8, with one or two of the base's own
sinks that the buffer takes as well, and twelve where a new branch of more than
100 um would hang on a flip-flop's output and a spare buffer stands at most half
as far away. The gates that read the APB block's ``state`` bits sit in the
register island nearest those flip-flops, since that register starts the read
path of ``prdata``. Each new flip-flop's clock joins a leaf of the tree that
drives flip-flops alone. The change needed no spare delay cell and no spare
diode. Its goals are the seven-lane figures of section 10.1.

Release 2.0 folds that change into the RTL, the bench and the model, and builds
a new base on it (section 16). The mapping and ECO scripts stay in the repository
for the next late change, and release 1.3's layouts are built from its own commit.

======================================  =======  ===========  ===========
Islands                                 Flops    Other gates  Buffers
======================================  =======  ===========  ===========
comparison, by the allocator            0        156          6
general, by the allocator               0        11           3
register, by the APB block              7        23           3
queue, by the lane writers              7        105          20
grid                                    3        35           14
all, of 835 spares without tie cells    17       330          46
======================================  =======  ===========  ===========


16 Speed Grade of 175 MHz
=========================

Release 2.0 adds a grade at 175 MHz. The function, the outline, the partition, the
16 macros, the pins and every layout target of the sections above are those of the
150 MHz grade, and one layout serves both. It is signed off against the limits of
each grade, and the constraints take the grade from ``DLP_GRADE`` (150 or 175), which
the layout flow sets to 175 and each sign-off mode names for itself. A crossing is
still four ``clk_core`` cycles, so the throughput and latency targets, given in
clusters and crossings, are unchanged.

16.1 Clocks
-----------

The periods of both grades are listed below. ``clk_core`` is set a picosecond short
of its limit at 150 MHz so that the divided clocks stay within theirs, and the
divided periods are exact multiples at both grades.

==================  =============  =============  =================================
Clock               150 MHz grade  175 MHz grade  Relation
==================  =============  =============  =================================
``clk_core``        6.666 ns       5.714 ns       reference
``clk_fe``          26.664 ns      22.856 ns      divide by 4
``clk_link``        13.332 ns      11.428 ns      divide by 2
``pclk``            20 ns          20 ns          asynchronous
shift ``clk_core``  40 ns          40 ns          scan shift at 25 MHz
==================  =============  =============  =================================

Uncertainty (0.2 ns setup, 0.05 ns hold), the 5% derates and the corners of
section 5 hold at both grades. The hits keep 9.3 ns and 1.0 ns against ``fe_clk``,
the lanes keep 5.3 ns and 0.5 ns at the serializers, and the APB budgets stay
10 ns.

16.2 Macro read path
--------------------

At 175 MHz the read path of section 10.2 misses by about 0.48 ns with aligned
clock pins. The read port's interface takes a read in any cycle and answers three
cycles later, so the read cannot take two cycles, and the cluster store macros'
clock pins lead their registers by about 1.0 ns instead. The budget at the slow
corner is given below.

=============================================================  =========
Item                                                           ns
=============================================================  =========
clock period                                                   5.714
setup uncertainty                                              -0.200
macro clock to output, 10 fF and 0.19 ns clock transition      -5.345
(Liberty)
5% late derate on the macro                                    -0.267
50 um of wire (estimate)                                       -0.030
register setup, ``sg13g2_sdfrbpq_1`` (Liberty)                 -0.325
variation on the unshared clock paths (estimate)               -0.030
slack with aligned clock pins                                  -0.483
lead of the macro clock pins                                   1.000
slack                                                          0.517
=============================================================  =========

The lead is a scheduled offset of the store's clock buffers, taken from the
``clk_core`` tree where it arrives 1.0 ns ahead of the mean of the store's
neighbour registers, and budgeted apart from the registers' skew. Both ports of a
macro share one clock buffer, so the write port has the same lead. The address,
enable, mask and write data inputs give up the lead. Their registers launch 1.0 ns
after the macro's edge and leave 5.714 - 0.2 - 1.0 = 4.51 ns for clock to output,
wire and the macro's setup, which is negative in the Liberty (-0.74 ns to -0.20 ns
on the address). The same lead adds 1.0 ns to the inputs' hold, whose Liberty
requirement reaches 0.85 ns. The read data's hold at the fast corner has the
macro's clock to output of 1.81 ns, less the lead at that corner, against the
register's hold and 0.05 ns of uncertainty.

16.3 Partition boundary
-----------------------

The partition's port budgets at both grades are given below as the input or
output delay that the partition's constraints set against the mean clock arrival
at its registers. The partition keeps the period less the uncertainty and that
delay.

==========================================  ==========  ==========  =============================
Port group                                  150 MHz     175 MHz     Inside the partition at
                                                                    175 MHz
==========================================  ==========  ==========  =============================
crossbar, crossing strobe, configuration,   4.0 ns      3.4 ns      2.11 ns, pin to register or
both directions                                                     register to pin
``rst_core_n``, ``rst_fe_n``                3.5 ns      2.4 ns      3.11 ns for the reset trees
                                                                    with recovery and gating
``nbr_*_in``                                1.7 ns      1.7 ns      3.81 ns to the start
                                                                    detection
``nbr_*_out``                               5.0 ns      4.04 ns     1.47 ns, register to pin
``scan_in*``, ``scan_out*``                 45%         45%         50% of the period
==========================================  ==========  ==========  =============================

The transport has 3.4 ns at the top, for a register's clock to output and up to
4.5 mm of repeated wire, against 4.0 ns at 150 MHz. The top meets it on the
partitions' timing views, with the skew across the block. The reset's share at
the top falls to 2.4 ns because each partition's release register stands beside
its pins (section 16.4). The neighbour exchange keeps the sender's 1.47 ns and the
channel's 0.23 ns, and the receiver takes the rest.

16.4 Reset release and clock gates
----------------------------------

At 150 MHz a single release register at the southwest corner drove every reset
tree across the band, and the release into a partition's clock gates had 0.11 ns of
gating setup in hand. At 5.714 ns that path would miss by about 0.9 ns, and the
repeated wire holds no logic to remove. Each region therefore has its own copies
of the release registers (section 4.7), released on the same edges. The
partition's copies and their bypass muxes are placed just below the partition's
reset pins, and the band's copies among their loads. The release then crosses the
band as data from the synchronizer, which has a whole period for it, and the
cycle at which the first crossing starts is unchanged. The regions are listed
below.

========  ===========================================================================
Region    Logic released by its copies
========  ===========================================================================
0         ``u_part0``, the APB block, the clock and reset unit, transport 0,
          arbiter 0, lanes 0 and 1
1         ``u_part1``, the allocator, the CRC combination, the lane order, transport
          1, arbiter 1, lanes 2 and 3
2         ``u_part2``, transport 2, arbiter 2, lanes 4 and 5
3         ``u_part3``, transport 3, arbiter 3, lanes 6 and 7
========  ===========================================================================

Inside the partition the reset pins' tree is deep, since it reaches some 2,500
registers, and a clock gate's clock pin stands one or more stages above the
registers. The logic that reads a domain reset, mostly the gates' enables, has a
shallow tree of its own beside the reset pins' tree. The partition's timing view
carries the gating checks of its inputs, so that the top sees the release's
gating setup as the flat design does.

Two enables were deeper than the shorter period allows, and their RTL was
restructured with the same function. Each ring slot of the cluster store compares
its own busy flag and owner for its claim and release, instead of the owner that a
64-way selection picks. A lane writer's stage gate opens on a landing row alone,
and the stage's filled flag, which the late release from the stream logic clears,
is on the free clock.

16.5 Lane outputs
-----------------

Half a lane period is 5.714 ns at 175 MHz. The forwarded ``lane_clk`` is delayed
by 0.45 ns after its inverter, in addition to the 0.5 ns by which the inverter's
input follows the lane's output registers, and the output delay keeps the
serializers' 5.3 ns. The setup budget is given below.

=============================================================  =========
Item                                                           ns
=============================================================  =========
half ``clk_link`` period                                       5.714
output delay at the serializer                                 -5.300
setup uncertainty                                              -0.200
available                                                      0.214
output register clock to output (Liberty)                      -0.380
port buffer ``sg13g2_buf_4`` into 20 fF (Liberty)              -0.210
wire to the pin (estimate)                                     -0.050
forwarded ``lane_clk`` path beyond the register's leaf,        0.300
inverter and buffer (estimate)
delay after the inverter                                       0.450
variation on the unshared clock paths (estimate)               -0.050
slack (estimate)                                               0.274
=============================================================  =========

The hold check is against the ``lane_clk`` edge half a period before the launch,
so the hold margin is about 5.714 - 0.95 + 0.6 - 0.55 = 4.8 ns, from which the
delay is paid.

16.6 Crossings between the synchronous clocks
---------------------------------------------

Each clock leaves the root through its own mux, so a path between ``clk_core`` and
``clk_fe`` or ``clk_link`` shares no clock cell below the pin. With 4.1 ns to 4.3 ns
of insertion from the block pin, 5% late on the launch and 5% early on the capture
cost about 0.42 ns, against the 0.2 ns of the first plan. The budget of such a
path at 175 MHz is one ``clk_core`` period less 0.2 ns of uncertainty and 0.42 ns
of variation, 5.09 ns, and its worst paths are read from the crossing classes of
the flat check at the slow corner. Paths within one clock get credit for their
shared trunk.

16.7 APB and reset bounds
-------------------------

The bounds inside one ``clk_core`` period are set again for 5.714 ns, as listed
below. The APB budgets at the ports and the 10 ns bound into ``pclk`` are those of
the 150 MHz grade.

============================================================  ==========  ==========
Bound                                                         150 MHz     175 MHz
============================================================  ==========  ==========
APB request, address and data into ``clk_core``               6.0 ns      5.0 ns
``rst_n`` and ``presetn`` to their clear pins                 5.0 ns      4.5 ns
lockup latch hop                                              6.0 ns      5.0 ns
response into ``pclk``                                        10.0 ns     10.0 ns
============================================================  ==========  ==========

The request bound stays under one ``clk_core`` period, so that the held registers
settle before the synchronized request copies them. ``rst_n`` now reaches the
region copies of the release registers across the band, whose data input is still
low when the pin releases them.
