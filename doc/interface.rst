=======================
Rolleston-DLP Interface
=======================

1 Top-Level Ports
=================

The ports of ``dlp_top`` are listed below. Vectors are numbered from 0, and lane
``k`` and partition ``p`` count from the west. A port's clock is the clock against
which it is timed, and its edge is the side of the outline on which its pins lie.

===============  ===  =====  ===============  =====  ==================================================
Name             Dir  Width  Clock            Edge   Meaning
===============  ===  =====  ===============  =====  ==================================================
``clk_core``     in   1                       west   150 MHz reference, lowest pin of the west edge
``rst_n``        in   1      asynchronous     west   reset of all but the APB side, active low
``hit``          in   1024   ``fe_clk[p]``    north  strip ``s`` is ``hit[s]``, partition ``p`` takes
                                                     ``hit[256p+255:256p]``
``fe_clk``       out  4      ``clk_fe``       north  ``clk_fe`` forwarded from partition ``p``
``lane_data``    out  128    ``lane_clk[k]``  south  lane ``k`` is ``lane_data[16k+15:16k]``
``lane_valid``   out  8      ``lane_clk[k]``  south  high for every word of a packet on lane ``k``
``lane_clk``     out  8      ``clk_link``     south  ``clk_link`` inverted, forwarded beside lane ``k``
``pclk``         in   1                       west   50 MHz APB clock, asynchronous to ``clk_core``
``presetn``      in   1      asynchronous     west   APB reset, active low
``psel``         in   1      ``pclk``         west   APB select
``penable``      in   1      ``pclk``         west   APB enable, high in the access phase
``pwrite``       in   1      ``pclk``         west   1 for a write
``paddr``        in   12     ``pclk``         west   byte address
``pwdata``       in   32     ``pclk``         west   write data
``prdata``       out  32     ``pclk``         west   read data, valid with ``pready``
``pready``       out  1      ``pclk``         west   ends the access phase
``pslverr``      out  1      ``pclk``         west   error, valid with ``pready``
``scan_en``      in   1      ``clk_core``     west   scan shift enable
``test_mode``    in   1      static           west   1 in scan shift, every register takes ``clk_core``
``scan_in``      in   22     ``clk_core``     west   bits 9:0 the top's chains, bit ``10+3p+c``
                                                     chain ``c`` of partition ``p``
``scan_out``     out  22     ``clk_core``     west   same mapping as ``scan_in``
===============  ===  =====  ===============  =====  ==================================================

2 Partition Ports
=================

The ports of ``dlp_part`` are listed below. Every output towards the top comes
straight from a register and every input from the top goes into a register first.
The neighbour ports and the static ``scan_en`` and ``test_mode`` are the only
exceptions. ``nbr_*_out`` come straight from the
masking register and ``nbr_*_in`` feed the start detection directly.

===================  ===  =====  =============  =====  ===============================================
Name                 Dir  Width  Clock          Edge   Meaning
===================  ===  =====  =============  =====  ===============================================
``clk_core``         in   1                     south  core clock from the top's root
``clk_fe``           in   1                     south  capture clock, already selected for the mode
``rst_core_n``       in   1      asynchronous   south  ``clk_core`` domain reset, released at E0
``rst_fe_n``         in   1      asynchronous   south  ``clk_fe`` domain reset, released a cycle later
``part_id``          in   2      ``clk_core``   south  partition number ``p``, tied at the top and
                                                       registered like every transport input
``hit``              in   256    ``clk_fe``     north  local strip ``i`` is ``hit[i]``, into the
                                                       capture register
``fe_clk``           out  1      ``clk_fe``     north  ``clk_fe`` forwarded through ``dlp_clk_buf``
``nbr_lo_in``        in   1      ``clk_core``   west   lower neighbour's masked local strip 255, tied
                                                       to 0 in partition 0
``nbr_lo_out``       out  3      ``clk_core``   west   own masked local strips 2:0, to the lower
                                                       neighbour
``nbr_hi_in``        in   3      ``clk_core``   east   upper neighbour's masked local strips 2:0, tied
                                                       to 0 in partition 3
``nbr_hi_out``       out  1      ``clk_core``   east   own masked local strip 255, to the upper
                                                       neighbour
``xing_start``       in   1      ``clk_core``   south  high in the cycle before the capture edge
``xing_num``         in   7      ``clk_core``   south  number of the crossing captured at that edge
``cnt_valid``        out  1      ``clk_core``   south  one cycle per crossing
``cnt_xing``         out  7      ``clk_core``   south  crossing number of the count
``cnt_count``        out  5      ``clk_core``   south  clusters kept, 0 to ``MAX_CLUSTERS``
``cnt_lost``         out  1      ``clk_core``   south  ring slot still busy, nothing written
``cnt_crc_valid``    out  1      ``clk_core``   south  one cycle per crossing
``cnt_crc_xing``     out  7      ``clk_core``   south  crossing number of the contribution
``cnt_crc``          out  16     ``clk_core``   south  CRC contribution of the kept clusters
``rd_valid``         in   1      ``clk_core``   south  read or release request, at most one per cycle
``rd_xing``          in   7      ``clk_core``   south  crossing, ring slot ``rd_xing[5:0]``
``rd_row``           in   2      ``clk_core``   south  row within the slot
``rd_last``          in   1      ``clk_core``   south  last read of the crossing here, release after it
``rd_nodata``        in   1      ``clk_core``   south  release only, no read and no response
``rd_rvalid``        out  1      ``clk_core``   south  read response
``rd_data``          out  64     ``clk_core``   south  the row, field ``f`` (rank ``4 x row + f``) in
                                                       bits ``16f+15:16f``
``rd_count``         out  5      ``clk_core``   south  the slot's count
``cfg_valid``        in   1      ``clk_core``   south  one-cycle configuration access
``cfg_write``        in   1      ``clk_core``   south  1 for a write, 0 for a read
``cfg_addr``         in   4      ``clk_core``   south  0 to 7 mask word, 8 overflow counter
``cfg_wdata``        in   32     ``clk_core``   south  write data
``cfg_rvalid``       out  1      ``clk_core``   south  answer to every access
``cfg_rdata``        out  32     ``clk_core``   south  read data, 0 for addresses 9 to 15
``scan_en``          in   1      static         south  scan shift enable, not registered
``test_mode``        in   1      static         south  1 in scan shift, not registered
``scan_in``          in   3      ``clk_core``   south  chain inputs
``scan_out``         out  3      ``clk_core``   south  chain outputs, tied to 0 in the RTL
===================  ===  =====  =============  =====  ===============================================

At the top, ``nbr_lo_in`` of partition ``p`` is ``nbr_hi_out`` of partition ``p-1``,
and ``nbr_hi_in`` of partition ``p`` is ``nbr_lo_out`` of partition ``p+1``. The
global strip of local strip ``i`` is ``{part_id, i[7:0]}``.

3 Hits
======

The hits of partition ``p`` are timed against ``fe_clk[p]`` at the pin. They must be
valid from 9.3 ns after a rising edge of ``fe_clk[p]`` until 1.0 ns after the next
rising edge, which captures them.

E0 is the first rising edge of ``fe_clk`` after ``rst_n`` rises. It comes at the
third or fourth ``clk_core`` rising edge after ``rst_n`` rises, and the four
``fe_clk`` outputs rise together. The edges that follow are E1, E2 and so on. The
hits of crossing ``n`` are driven during the ``fe_clk`` period that starts at E\
:sub:`n` and are captured at E\ :sub:`n+1`. A testbench changes them about 2 ns
after E\ :sub:`n`. Crossing numbers count modulo 128.

4 Lanes
=======

Each lane word leaves on a ``clk_link`` rising edge, which is a falling edge of
``lane_clk``, and the serializer samples it on the next rising edge of
``lane_clk``, in the middle of the word. At the pins ``lane_data[16k+15:16k]``
and ``lane_valid[k]`` are stable from 5.3 ns before each rising edge of
``lane_clk[k]`` until 0.5 ns after it.

A packet is sent as consecutive words with ``lane_valid`` high, word 0 first.
``lane_valid`` never falls inside a packet, and the next packet may follow without
an idle word. While ``lane_valid`` is low, ``lane_data`` is 0. The packet format is
given in Rolleston-DLP Specification, section 2.

The latency runs from the ``fe_clk`` edge that captures a crossing to the
``lane_clk`` rising edge that samples word 0 of its packet. It is at most 10
crossings (266.67 ns) on a lane whose backlog is 0 when the allocator samples it
(Rolleston-DLP Specification, section 4.1, step 2), for a packet of any length.

5 Partition Interface Timing
============================

5.1 Fixed latencies
-------------------

All partition ports other than ``hit`` are timed on ``clk_core``. Cycle 0 is the
``clk_core`` cycle that starts with the ``clk_fe`` capture edge. The fixed timing
at the partition's pins is listed below.

=======================================  =============================================
Event                                    Timing at the pins
=======================================  =============================================
``xing_start`` with ``xing_num``         high for one cycle, in cycle -1
``nbr_*_out``                            change at the start of cycle 1 and hold for
                                         four cycles
``nbr_*_in``                             used by the start detection at the end of
                                         cycle 1
``cnt_valid`` with ``cnt_xing``,         high for one cycle, in cycle 4
``cnt_count`` and ``cnt_lost``
``cnt_crc_valid`` with ``cnt_crc_xing``  high for one cycle, in cycle 9
and ``cnt_crc``
rows of the crossing written             write edges T6 to T9, at the ends of cycles 5
                                         to 8
read of the crossing                     at the pins no earlier than cycle 8
read request in cycle ``t``              ``rd_rvalid``, ``rd_data`` and ``rd_count`` in
                                         cycle ``t+3``
release (``rd_last`` or ``rd_nodata``)   busy cleared at the edge that ends cycle
in cycle ``t``                           ``t+1``, where the macro samples the read
                                         address
``rd_nodata`` request in cycle ``t``     no response
``cfg_valid`` in cycle ``t``             ``cfg_rvalid`` in cycle ``t+2``, reads and
                                         writes alike, with ``cfg_rdata`` for a read
                                         and ``cfg_rdata`` = 0 for a write
=======================================  =============================================

The data outputs (``cnt_xing``, ``cnt_count``, ``cnt_lost``, ``cnt_crc_xing``,
``cnt_crc``, ``rd_data``, ``rd_count`` and ``cfg_rdata``) are defined only in the
cycles in which their valid signal is high.

5.2 Reads and releases
----------------------

A request with ``rd_valid`` alone reads row ``rd_row`` of slot ``rd_xing[5:0]``. A
request with ``rd_last`` reads the row and then releases the crossing. A request
with ``rd_nodata`` releases the crossing without a read. A release clears the
slot's busy bit only when the slot is owned by ``rd_xing``. The top releases every
crossing exactly once in every partition, and never reads a crossing before cycle 8
of that crossing. Reading a slot that is not busy returns whatever the macro holds,
and the top never does it.

5.3 Partition boundary budgets
------------------------------

The partition's port timing is budgeted in Rolleston-DLP Specification, sections
10.5 and 16.3.

6 APB Protocol
==============

The register port is an APB3 slave on ``pclk``. Its inputs and outputs are timed
with 10 ns of external delay, because the slow control sits across the die. A
transfer has a setup phase (``psel`` high, ``penable`` low) of one cycle and an
access phase (``penable`` high) that lasts until ``pready`` is high. ``pready`` is
high for exactly one cycle at the end of every access phase, and ``prdata`` and
``pslverr`` are valid in that cycle. ``prdata`` is 0 for a write and for an error.
Outside the ``pready`` cycle ``pslverr`` is low and ``prdata`` keeps the value of
the last ``pready`` cycle, or 0 after ``presetn``. The master must hold ``paddr``, ``pwrite`` and ``pwdata`` from the setup phase to
``pready``. The slave does not use ``penable``, because ``pready`` can rise no
earlier than the second cycle after ``psel``, which is the access phase.

Every access takes several ``pclk`` cycles, because the registers are in the
``clk_core`` domain and are reached through a handshake (Rolleston-DLP
Specification, section 4.6). A read of ``ID``, a counter, ``BACKLOG[k]`` or
``LANE_ENABLE`` takes 7 or 8 ``pclk`` cycles from the setup phase to ``pready``.
When no reset intervenes, every access ends with ``pready`` within 20 ``pclk``
cycles of its setup phase, including the wait for the previous handshake to return
to idle. The ``clk_core`` side has no timeout on a partition's answer. ``pclk`` may
stop while no transfer is in progress.

7 Register Map
==============

7.1 Registers
-------------

The registers are listed below. Addresses are byte addresses. Bits that the table
does not list read 0 and ignore writes. Every register resets with ``rst_n``, and
``presetn`` resets none of them.

======================  ===============  ======  ===========  ======  =================================
Address                 Name             Access  Reset        Bits    Meaning
======================  ===============  ======  ===========  ======  =================================
0x000                   ``ID``           RO      0x444C_5001  31:0    identification
0x010                   ``PACKETS``      RW      0            15:0    packets assigned, full and
                                                                      truncated
0x014                   ``TRUNCATED``    RW      0            15:0    truncated packets
0x018                   ``LOST``         RW      0            15:0    crossings flagged lost by any
                                                                      partition
0x01C                   ``LANE_ENABLE``  RW      0xFF         7:0     bit ``k`` is 1 while lane ``k``
                                                                      is in service (release 1.3)
0x020 + 4p              ``OVERFLOW[p]``  RW      0            15:0    clusters beyond the rank limit in
                                                                      partition ``p``
0x040 + 4k              ``BACKLOG[k]``   RO      0            7:0     lane ``k`` backlog in words
0x100 + 0x20p + 4w      ``MASK[p][w]``   RW      0            31:0    bit ``b`` masks strip
                                                                      ``256p + 32w + b``
======================  ===============  ======  ===========  ======  =================================

Here ``p`` runs from 0 to 3, ``k`` from 0 to 7 and ``w`` from 0 to 7.
``LANE_ENABLE`` exists from release 1.3. In release 1.2 address 0x01C is not in the
table, so every access to it ends with an error (section 7.3).

7.2 Counters
------------

``PACKETS``, ``TRUNCATED``, ``LOST`` and ``OVERFLOW[p]`` are 16-bit counters that
saturate at 0xFFFF. ``PACKETS`` counts one for every crossing. ``LOST`` counts a
crossing once however many partitions flagged it. ``OVERFLOW[p]`` grows by the
starts beyond ``MAX_CLUSTERS`` in partition ``p`` in every crossing, lost or not. A
write sets a counter to ``pwdata[15:0]``, so writing 0 clears it.

7.3 Errors
----------

An access ends with ``pslverr`` high, ``prdata`` 0 and no effect in the following
cases:

- ``paddr`` is not in the table above.
- ``paddr[1:0]`` is not 0.
- It writes ``ID`` or ``BACKLOG[k]``.
- It writes ``LANE_ENABLE`` with ``pwdata[7:0]`` = 0, which would take every lane
  out of service. The register keeps its value.
- The ``clk_core`` side is in reset (section 9).

7.4 Lane enables
----------------

``LANE_ENABLE`` takes lanes out of service. Bit ``k`` is 1 while lane ``k`` is in
service, and the allocator gives new packets only to lanes in service. It resets
to 0xFF with ``rst_n``, so every lane is in service after a reset, and ``presetn``
leaves it unchanged. A read returns the register in bits 7:0 and 0 in bits 31:8. A
write with ``pwdata[7:0]`` not 0 sets the register to ``pwdata[7:0]`` and ignores
bits 31:8. A write of 0 to bits 7:0 is an error (section 7.3), so at least one lane
is always in service.

A lane taken out of service first sends every packet already assigned to it, whole
and in order, and then idles with ``lane_valid`` low. ``lane_clk[k]`` keeps
running and the lane's words keep their timing. ``BACKLOG[k]`` of such a lane
falls to 0 as it drains. A lane put back in service takes packets again from the
first crossing that uses the new value (section 8).

A packet goes to the least loaded lane in service, except that a lane whose
writer's queue is nearly full is passed over while another lane in service is not
nearly full. When every lane in service is nearly full, the packet is truncated on
the lowest of them (Rolleston-DLP Specification, section 4.1).
``k`` lanes in service sustain ``2k - 2`` clusters a crossing, 12 with seven lanes.

8 Where Requests Meet
=====================

The outcome of every case in which two requests meet on one address or resource is
listed below. Where the order is free, the table says so and gives the outcomes
that are allowed.

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
APB write to a counter in the cycle of an      the write wins and the increment is lost
increment
APB read of a counter or ``BACKLOG[k]``        the order is free. The value is that of one cycle
while it changes                               between the setup phase and ``pready``
mask write in the cycle in which a masking     the masking stage uses the old mask. The new mask
stage uses the mask                            applies from the next crossing
mask write against the hits, seen at the       crossings captured after the ``pclk`` edge at which
pins                                           ``pready`` rises use the new word, crossings
                                               captured before the setup phase the old one.
                                               Between them the order is free, and each crossing
                                               uses either word whole
configuration write to the overflow counter    the write wins
in the cycle of an increment
release and a new crossing's busy check on     the check sees the slot busy. The new crossing is
the same ring slot in one cycle                lost and its packet truncated
release naming a crossing that no longer       ignored
owns its slot
new owner's write and the previous owner's     cannot happen, because busy clears no earlier than
last read on the same row                      the edge at which that read's address enters the
                                               macro
several lane writers request one partition     the writer of lowest rank wins, which is its lane's
in one cycle                                   runway in words, 12 words more, less one a cycle
                                               waited down to 8, unless its lane has started a
                                               packet with a row not granted (Rolleston-DLP
                                               Specification, section 4.3). A packet with
                                               clusters starts once its header and first three
                                               cluster words, or all of them, are in the lane's
                                               FIFO and its rows are granted or 8 of its words
                                               are in hand (section 4.5). The lowest lane index
                                               wins a tie
several lanes share the least backlog          the lowest lane index is chosen. In release 1.3
                                               the lanes compare by their effective values
                                               (Rolleston-DLP Specification, section 4.1)
``LANE_ENABLE`` write against the allocator's  crossings captured after the ``pclk`` edge at which
lane choice, seen at the pins                  ``pready`` rises use the new enables, and crossings
                                               whose counts reached the allocator (cycle 5 of the
                                               crossing) before the setup phase use the old ones.
                                               Between them the order is free, and each crossing
                                               uses either value whole
lane taken out of service with packets         each such packet is sent whole and in order on
assigned to it, queued in its writer or        that lane. No packet moves to another lane, and
partly sent                                    the lane idles once they have left
lane put back in service before it has         it keeps its packets and takes new ones behind
drained                                        them, compared by its backlog at that time
backlog addition and decrement in one cycle    both take effect
several partitions flag one crossing lost      one truncated packet, ``LOST`` counts one
counter at 0xFFFF and an increment             the counter stays at 0xFFFF
read, release or configuration access while    ignored, no response
``rst_core_n`` is low
new APB request while the ``clk_core``         held, and served once that access ends
side still completes an access cut by
``presetn``
``presetn`` or ``rst_n`` against an APB        section 9.3
transfer
=============================================  =====================================================

9 Resets
========

9.1 Each reset alone
--------------------

Each reset asserts asynchronously and is released synchronously in each of its
domains. What the ports show is listed below.

===========  =====================================  ===========================================
Reset        While asserted                         After release
===========  =====================================  ===========================================
``rst_n``    ``fe_clk`` low and ``lane_clk`` high,  E0 at the third or fourth ``clk_core``
             without edges. ``lane_valid`` and      edge. The first packet carries crossing 0
             ``lane_data`` 0. Every APB access      with the hits captured at E1. Masks and
             ends with ``pslverr``. APB side        counters at their reset values
             unchanged
``presetn``  ``pready``, ``pslverr`` and            the APB side takes a transfer two ``pclk``
             ``prdata`` 0, no transfer accepted.    edges after release and completes it
             Lanes, hits, masks and counters
             unchanged
===========  =====================================  ===========================================

``rst_n`` empties the rings, the FIFOs, the allocator and the lane writers, clears
the masks and counters and holds every lane idle. ``presetn`` returns the APB side
to idle and drops a pending request while traffic goes on. No port accepts a
transfer while the logic behind it is in reset. The hits are not captured, the
lanes send nothing, and the APB port answers only with ``pslverr`` (``rst_n``) or
not at all (``presetn``).

The partition's ``rst_core_n`` is released at E0 and its ``rst_fe_n`` one
``clk_core`` cycle later, before the next ``clk_fe`` edge. While
``rst_core_n`` is low, every partition output is 0 and every request is ignored.

9.2 Minimum lengths
-------------------

The minimum lengths below are the specification's. They are derived in
Rolleston-DLP Specification, section 6. Every clock must run during each reset, and
the two resets may overlap in any way.

===========  ================================  ==========
Reset        Minimum length                    Time
===========  ================================  ==========
``rst_n``    16 ``clk_core`` cycles            106.7 ns
``presetn``  4 ``pclk`` cycles                 80.0 ns
===========  ================================  ==========

9.3 APB transfers against a reset
---------------------------------

The outcome of an APB transfer depends on the phase in which a reset asserts. The
cases are listed below. The register values after ``rst_n`` are always the reset
values, and no write of a transfer whose setup phase came before ``rst_n`` rose
takes effect after ``rst_n`` is released.

=========================================  ======================================  ======================================
Phase when the reset asserts               ``presetn``                             ``rst_n``
=========================================  ======================================  ======================================
no transfer                                no effect                               later transfers end with ``pslverr``
                                                                                   until the ``clk_core`` side is ready
setup phase, or access phase before the    transfer dropped without ``pready``,    ends with ``pslverr``, no effect
request reaches the ``clk_core`` side      no effect
access phase, request seen by the          transfer dropped without ``pready``.    ends with ``pslverr``, or normally if
``clk_core`` side                          The ``clk_core`` side completes the     the ``clk_core`` side answered first.
                                           access without acknowledging it, so a   The order is free
                                           write lands whole. A read has no
                                           effect
``pready`` cycle                           transfer complete                       transfer complete
after ``pready``, while the handshake      the next transfer waits for the         the next transfer ends with
returns to idle                            acknowledge to fall, then completes     ``pslverr``
=========================================  ======================================  ======================================

When both resets assert together, the ``presetn`` column applies to the transfer
and the ``rst_n`` column to the registers. The APB master must repeat a dropped
transfer again.

9.4 Access after a reset
------------------------

A transfer whose setup phase falls in the first ``pclk`` cycle after ``presetn``
rises is held with ``pready`` low until the APB side leaves reset, and then
completes normally.

The ``pclk`` rising edges after ``rst_n`` rises are counted from 1. A setup phase
is at edge ``k`` when it starts at edge ``k``, so that ``psel`` is first sampled
high at edge ``k + 1``. A transfer whose setup phase is at edge 5 or later
completes normally. One whose setup phase is at edge 1 to 4 either ends with
``pslverr`` and no effect or completes normally. The order is free there, because
the ``pclk`` side sees the end of the ``clk_core`` reset through a synchronizer.

10 Revisions
============

Release 1.1 adds clock gates to the RTL after its freeze. The power report of
release 1.0 put about three quarters of the block's power in the flops and the
clock network, and every register bank took every clock edge (Rolleston-DLP
Specification, section 14). The ports, their timing budgets and the behaviour at
them are unchanged. ``scan_en`` now also opens every clock gate, which changes
nothing at the ports in either mode.

Release 1.3 adds ``LANE_ENABLE`` at address 0x01C (section 7.4), which release 1.2
answers with an error. The allocator then chooses among the lanes in service and
passes over a lane whose writer's queue is nearly full (Rolleston-DLP
Specification, sections 4.1 and 4.3). The change is wired into the routed top of
the base of release 1.3 in metal alone. The ports, their timing budgets and the
packet format are unchanged, and ``ID`` reads the same value as in release 1.2.
