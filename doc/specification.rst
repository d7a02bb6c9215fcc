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
``SCAN_PART_CHAINS``   4         scan chains per partition
``SCAN_TOP_CHAINS``    8         scan chains of the top's own logic
=====================  ========  =====================================================

``FINDER_SLOTS`` comes from the define ``DLP_FINDER_SLOTS`` and sets most of the
partition's area. The planned size is 25,000 cells per partition and 20,000 in the
top (estimates). The value is fixed after the first synthesis at the one whose cell
count comes nearest the planned size. Every figure in this document is given for 4
unless it names ``FINDER_SLOTS``.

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
only its two header words. A packet is truncated when its lane's backlog is 128
words or more at assignment, or when any partition flagged the crossing as lost
(section 3.3).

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

Word 1 is therefore known before any cluster word is read. The testbench computes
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
0          capture register, 256 flops on ``clk_fe`` along the north edge
1          masking register loads the capture register ANDed with the inverted mask,
           and the edge strips go to the neighbours
2          start and pattern detection, with start counts per 16-strip group
3          rank offsets per group, count-table busy check and write, count to the
           output register
3 to 6     selection. In the c-th cycle, slot ``k`` takes the start of rank
           ``c x FINDER_SLOTS + k``
4          ``cnt_valid``, ``cnt_count`` and ``cnt_lost`` at the partition's pins
4 to 8     cluster words written to the cluster store, one or two cycles after
           their selection, and the CRC contribution updated with them
8 or 9     ``cnt_crc_valid`` at the pins, one cycle after the last row is written
=========  ========================================================================

The ranks are computed once per crossing, so the slots never depend on each other.
The rank stage has two banks, so crossing N+1 is ranked while crossing N is still
being selected. The cycle of ``cnt_crc_valid`` is fixed by the implementation and
is the same for every crossing.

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
the slot's count (5 bits), a busy bit and the owning crossing number (7 bits).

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
otherwise. The clear takes effect no earlier than the clock edge at which the last
read's address enters the macro, so that a new owner can never write a row in the
same cycle as that read.

3.4 Read port
-------------

The read port takes one request per cycle, with a crossing, a row and the flags
``rd_last`` and ``rd_nodata``. The row and the slot's count come back exactly three
``clk_core`` cycles after the request at the pins. The request is registered at the
boundary, the address enters both macros at the next edge, and the macro output
goes into the output register with no logic between them. The output register of
each macro stands within 50 um of that macro's pins, because the macro's
clock-to-output uses most of the cycle (section 10.2). The upper macro's register
therefore lies north of the macro stack, and its wire to the south edge belongs to
the transport cycle that follows.

3.5 Masks and overflow counter
------------------------------

Each partition keeps its 256 mask bits and its overflow counter in flops, reached
over the configuration bus (``cfg_*``) in ``clk_core``. Mask word ``w`` (address
0 to 7) covers local strips ``32w`` to ``32w+31``, bit ``b`` masking strip
``32w+b``. Address 8 is the 16-bit overflow counter. A mask write takes effect at
the first masking stage that starts after the write is registered. A counter write
in the cycle of an increment wins. Every access is answered exactly two cycles
after ``cfg_valid`` at the pins, reads and writes alike. Addresses 9 to 15 read 0
and ignore writes.

4 Top
=====

4.1 Allocator
-------------

The allocator runs a sequence of four ``clk_core`` cycles once per crossing, with a
register after each step, so that it needs no multicycle exception. The steps are
the following:

1. The four counts and lost flags of the crossing arrive together. Their counts are
   summed and their lost flags ORed.
2. The eight lane backlogs are sampled, and the lane of least backlog is found.
   The lowest lane index wins a tie.
3. The packet is truncated when that lane's sampled backlog is 128 words or more,
   or when any partition flagged the crossing as lost. Word 0 and the packet
   length (``2 + count``, or 2 when truncated) are formed.
4. The length is added to the chosen lane's backlog, and the assignment is queued
   for that lane's writer.

A lane's backlog counts the words assigned to it and not yet sent. It falls by one
for every word that the link side loads into the lane output register. An addition
and a decrement in the same cycle both take effect. A full packet of at most 66
words is only added to a backlog below 128, and a truncated packet of 2 words only
to the least loaded lane, so a backlog never exceeds 193 words. A FIFO holds no
more than its lane's backlog, so it never holds more than 193 of its 256 words.

4.2 CRC combination
-------------------

A second pipeline of four steps, one per partition, forms word 1 as given in section
2.4. It starts from word 0 once the allocator has formed it, and in step ``p`` it
applies ``A^n[p]`` (one of 17 fixed matrices, for ``n[p]`` from 0 to 16) and adds
``C[p]``. The contributions arrive with their crossing numbers and are matched by
them. A truncated packet takes no contribution.

4.3 Lane writers and read arbitration
-------------------------------------

Lane writer ``k`` takes its assignments in order. It writes word 0 and word 1 to
FIFO ``k``, then reads the crossing's rows from each partition in turn, partition 0
first, and writes one cluster word per ``clk_core`` cycle. From partition ``p`` it
reads ``ceil(n[p] / 4)`` rows, the last with ``rd_last``. A partition with no kept
cluster, and every partition of a truncated packet, gets one ``rd_nodata`` release
instead. The counts are known at assignment, so the writer keeps up to four reads
outstanding and 16 words of staging. A row reaches the writer five cycles after its
request leaves the arbiter (one transport cycle each way and the three-cycle read
port).

Each partition has one read arbiter, since its port takes one request per cycle.
Among the writers that request it, the arbiter grants the one whose lane will run
dry first, which is the writer whose FIFO holds the fewest words written and not
yet sent. The lowest lane index wins a tie. Oldest-first arbitration is not used,
because it can starve a young packet whose clusters all lie in one partition
(Rolleston-DLP Design Review, S1).

4.4 Lane FIFOs
--------------

Each lane FIFO is one ``dlp_sram_256x16`` (``RM_IHPSG13_2P_256x16_c2_bm_bist``). Port A
is written on ``clk_core`` by the lane writer and port B is read on ``clk_link`` by
the link side. The write mask is tied to all ones. The pointers cross between the
two clocks as timed synchronous paths, since ``clk_link`` is ``clk_core`` divided by
two at the same root.

4.5 Link side
-------------

Link side ``k`` runs on ``clk_link``. It starts a packet once both header words are
in FIFO ``k`` and sends one word per ``clk_link`` cycle from a register next to the
lane pins. ``lane_valid`` is high for every word of a packet and low while the lane
is idle, and ``lane_data`` is 0 while ``lane_valid`` is low. Packets may follow each
other without an idle cycle. Once started, a packet never runs dry, because its
writer fills the FIFO at twice the lane's rate and the arbitration serves the lane
nearest to running dry.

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
``pclk`` side waits until it has seen the acknowledge low. If the request has fallen
by the time the ``clk_core`` side is ready to answer, which happens only when
``presetn`` cut the transfer, the access completes on the copy and no acknowledge is
raised. A request that rises while the ``clk_core`` side is still busy is served
after the current access.

The ``clk_core`` side only acts on a rise that it has seen from low, and its edge
register resets to the high state, so a request left standing across ``rst_n`` is
never taken. It also returns a ready flag, low in reset and high once it is armed,
which the ``pclk`` side synchronizes with a reset value of 1. While that copy shows
the core in reset, the ``pclk`` side ends a new access with ``pslverr`` at once and
withdraws a pending one with ``pslverr``.

4.7 Clock and reset unit
------------------------

The clock and reset unit stands at the southwest corner, next to the ``clk_core``
pin. ``rst_n`` is synchronized once in ``clk_core`` by ``dlp_reset_sync``. A 2-bit
divider in ``clk_core``, reset by that synchronized reset, makes ``clk_fe`` and
``clk_link``. Both divided clocks are held low in reset and rise together at the
first ``clk_core`` edge after the release. ``clk_core``, ``clk_fe``, ``clk_link``
and ``pclk`` each leave the root through a ``dlp_clk_mux``, which selects
``clk_core`` while ``test_mode`` is 1, so that all trees start with the same cell.

The three domain resets (``rst_core_n``, ``rst_fe_n``, ``rst_link_n``) and the
crossing counter are released together at the first ``clk_fe`` rising edge after
the synchronized reset is released. This edge is called E0. The hits captured at
the next rising edge (E1) are crossing 0, those at E2 crossing 1, and so on modulo
128. The unit sends the crossing strobe and number to all four partitions from
registers, identically, so that the partitions stay in step. In ``test_mode`` the
domain resets come straight from ``rst_n``, and the ``pclk`` side's reset straight
from ``presetn``. ``presetn`` has its own ``dlp_reset_sync`` in ``pclk``.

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
the domain resets follow the reset pins directly and the macros are disabled.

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

The partition's ``rst_core_n`` and ``rst_fe_n`` are the top's domain resets and are
released at E0. The partition never sees one without the other.

6.2 Minimum length of rst_n
---------------------------

Every control register of ``clk_core``, ``clk_fe`` and ``clk_link`` clears at the
assertion itself, and the divided clocks stop. This covers the partition pipelines,
the count tables, the allocator sequence, the lane writers, the FIFO pointers and
the link sides, whose valid, busy and pointer registers all have asynchronous
resets. Registers that hold only data may go without reset, because none of them is
used before a valid bit sets again. The synchronous domains therefore need no clock
edge during reset, and the length is set by the ``pclk`` side, which must see the
reset and withdraw a pending request before the ``clk_core`` side leaves reset. The
items are listed below.

================================================================  ==========
Item                                                              Time
================================================================  ==========
core ready flag through the ``pclk`` synchronizer, up to three    60.0 ns
``pclk`` edges
withdrawal of the pending request, one ``pclk`` edge              20.0 ns
less the earliest release of the domain resets, at the third      -13.3 ns
``clk_core`` edge after ``rst_n`` rises
required length                                                   66.7 ns
================================================================  ==========

The required length is 10 ``clk_core`` cycles. The specification's minimum is 16
``clk_core`` cycles (106.7 ns), which leaves 6 cycles of margin and covers more than
five ``pclk`` periods. The edge register of the ``clk_core`` side keeps a request
from being taken after the reset even if this margin were lost.

6.3 Minimum length of presetn
-----------------------------

``presetn`` may cut a request that the ``clk_core`` side has already seen. That side
then completes the access on its copy, and it should be idle again by the time the
``pclk`` side leaves reset, so that the first request after ``presetn`` meets an
idle ``clk_core`` side. The longest such access is a partition register, as listed
below.

================================================================  ==========
Item                                                              Time
================================================================  ==========
request through the ``clk_core`` synchronizer, up to three edges  20.0 ns
copy, decode, configuration bus round trip and return to idle,    60.0 ns
up to nine cycles
required length                                                   80.0 ns
================================================================  ==========

The specification's minimum is 4 ``pclk`` cycles (80 ns). The ``pclk`` side leaves
reset two ``pclk`` edges after ``presetn`` rises, which adds at least 20 ns of
margin, and the ``clk_core`` side queues a request that rises while it is busy, so
that a shorter reset still ends correctly. ``clk_core`` must run during
``presetn``.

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

The band along the south edge is 240 um high. Its south part is the row of eight
lane FIFOs, each mirrored about the x axis so that its pins face north. Each lane
has one eighth of the width (625 um). FIFO ``k`` stands at the west end of lane
``k``'s eighth, 5 um in from it, on the south edge of the rows, and lane ``k``'s
output registers, port buffers and pins take the 200 um gap east of it. The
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
(estimate). Every 10 um of band height adds 30,000 um2 of cell area at 60%. If the
top comes out at 500,000 um2, which its flop count suggests (section 11), the band
grows to 270 um and the outline to 5.80 mm2, still within the bound.

7.5 Pins
--------

Pins are placed by interface, as listed below. The hits enter along the north edge
in strip order from west to east, so that each partition takes its own hits from
directly above.

===========  ===========================================================  ======  =============
Edge         Pins                                                         Count   Pitch um
===========  ===========================================================  ======  =============
north        ``hit[256p+255:256p]`` above partition ``p``, ``fe_clk[p]``  1,028   4.7
             among them at the middle of partition ``p``
south        lane ``k`` (``lane_data[16k+15:16k]``, ``lane_valid[k]``,    144     10
             ``lane_clk[k]``) in the gap east of FIFO ``k``
west         ``clk_core`` lowest, then ``rst_n``, the APB ports, and the  135     8.4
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
lead of the cluster store macros' clock pins over their     up to 0.3 ns
registers
lead of the FIFO clock pins over their registers, both      0.5 ns to 0.6 ns
ports
transition at every clock pin, slow corner                  0.5 ns
==========================================================  =================

The late ``clk_fe`` lets the 256 capture paths of each partition meet hold at the
fast corner without buffers, and costs setup only on the short masking stage. The
macro leads help the read path (section 10.2) and the macros' input hold of up to
1.03 ns at the slow corner (section 10.6). The FIFO ports need a lead of at least
0.5 ns to meet the 0.80 ns data hold without buffers, and the read port takes the
same lead as the write port because its path has a whole ``clk_link`` period. The
transition limit keeps every macro clock pin within the range over which the
macro's Liberty is characterized (0.595 ns).

10 Timing Budgets
=================

10.1 Latency
------------

The latency runs from the ``clk_fe`` edge that captures crossing ``n`` to the
``lane_clk`` rising edge that samples word 0 of its packet, on a lane without
backlog. Its budget in ``clk_core`` cycles is given below.

==================================================  ======  ==========
Step                                                Cycles  Cumulative
==================================================  ======  ==========
capture to count at the partition's pins            4       4
transport to the allocator                          1       5
allocator sequence                                  4       9
CRC contributions combined with word 0              4       13
word 1 written to the FIFO, word 0 already written  1       14
link side start, up to one cycle to a ``clk_link``  4       18
edge, and FIFO read
lane output register                                2       20
mid-word ``lane_clk`` edge                          1       21
==================================================  ======  ==========

The bound is 10 crossings (40 cycles, 266.67 ns) for a packet of any length. The
header does not wait for the clusters, so the budget does not depend on the count.
The first row reaches the writer five cycles after its read, before the link side
needs word 2.

At 14 clusters per crossing a packet is 16 words, and eight lanes carry 16 words
per crossing, so the lanes are fully loaded and every lane sends its packets back
to back. A lane cycle lost to a late header is never won back, which is why the
sustained run measures the latency at full load.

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
lead of the macro clock pin, at most                           0.300
slack                                                          0.770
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
across a 30 um channel. The budgets inside the partition, measured from the
``clk_core`` edge at the partition's clock pin, are listed below.

====================================  ================================  ==========
Port group                            Budget inside the partition       ns
====================================  ================================  ==========
registered outputs                    clock to pin, at most             1.0
registered inputs                     pin to register with setup, at    1.0
                                      most
``nbr_*_out``                         clock to pin, at most             1.4
``nbr_*_in``                          arrival at the pin, at most       2.0
====================================  ================================  ==========

The transport then has 6.667 - 0.2 - 1.0 - 1.0 - 0.8 = 3.67 ns for up to 4.5 mm of
buffered wire after uncertainty and skew across the block. The neighbour path
leaves 0.3 ns for the channel and 0.3 ns for the skew between adjacent partitions
(estimate). Hold across the boundary is checked on the flat design.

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
cluster store inputs, slow corner  108 nets    0.3 ns lead and 0.36 ns clock to output       1,764
                                               against up to 1.03 ns address hold, one
                                               ``sg13g2_dlygate4sd3_1`` each
neighbour ports                    8 paths     register and 30 um of channel                 0
scan, shift mode, fast corner      3,000       one hop in 30 between leaf clusters, half     725
                                   flops       of those with one ``sg13g2_dlygate4sd1_1``
total                                          24% of 10,410 um2                             2,489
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
scan, shift mode, fast corner      4,300       as in the partition                           1,044
                                   flops
total                                          48% of 8,330 um2                              3,976
=================================  ==========  ============================================  ==========

The largest risk is the FIFO lead. If the FIFO clock pins lead by less than 0.5 ns,
the 128 data nets need one delay cell each as well (2,090 um2), which brings the top
to 73% of its budget.

11 Scan
=======

Every register becomes a ``sg13g2_sdfrbpq_1`` scan flop, in chains of at most 1,000
flops. The chain count at each level follows from its flop count at the first
synthesis, and the ports are sized for the counts below.

===========  ===========================  ======  ===================
Level        Flops (estimate)             Chains  Flops per chain
===========  ===========================  ======  ===================
partition    3,000                        4       750
top          4,300                        8       540
===========  ===========================  ======  ===================

The top's own chains are ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain ``c`` of
partition ``p`` is bit ``8 + 4p + c``. A partition's chains stay inside the
partition. If the first synthesis gives more than 4,000 flops in a partition or
8,000 in the top, ``SCAN_PART_CHAINS`` or ``SCAN_TOP_CHAINS`` grows and the ports
with it.

The chains are stitched by placement after a first global placement, to keep the
hops short. A chain that passes from one clock tree to another gets a lockup latch
(``sg13g2_dllrq_1``, transparent while the launching clock is low). In the
partition this is the step between the ``clk_fe`` capture registers and the
``clk_core`` registers. In the top it is each step between the ``clk_core``,
``clk_link`` and ``pclk`` trees. Clock muxes, synchronizers and macros stand behind
their wrappers. In the RTL
the scan outputs are tied to 0 and the chains are added in the layout.

Shift runs at 25 MHz with every register on ``clk_core``, the resets taken from the
pins and the macro enables held off.
