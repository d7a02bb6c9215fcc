===============================
Rolleston-DLP Integration Notes
===============================

1 Hand-Off Views
================

Rolleston-DLP is handed to chip integration as one hard block, ``dlp_top``, which
contains four placements of the hardened partition ``dlp_part``. The Makefile
builds every view from a clean checkout. None of them is committed. The views of
each level are listed below.

==========  =====================================================  ===============================
View        ``dlp_part``                                           ``dlp_top``
==========  =====================================================  ===============================
GDS         partition layout, used by the top's GDS merge          merged block with its four
                                                                   partitions and 16 macros
LEF         abstract with pins, obstructions and TopMetal1         abstract of the whole block
            supply pins, read by the top's layout
Liberty     slow and fast corners, ``func`` and ``shift``, read    slow and fast corners, ``func``
            by the top's timing                                    and ``shift``
netlist     final netlist after routing                            final netlist, partitions as
                                                                   instances of ``dlp_part``
SPEF        per corner, maximum and minimum RC                     per corner, top level only
SDC         ``func`` and ``shift``                                 ``func`` and ``shift``
==========  =====================================================  ===============================

The top's timing views treat each partition through its own Liberty. For flat
timing across the hierarchy, the top's SPEF is read with the partitions' SPEF on
their instances. The figures that rest on estimates are listed in section 6.

2 Clocks and Resets at the Boundary
===================================

The block takes two clocks and two resets, as listed below. Every clock must run
during both resets.

=============  ======================================================================
Pin            Requirement at the block boundary
=============  ======================================================================
``clk_core``   150 MHz in ``func`` (6.667 ns), 25 MHz in ``shift``. Enters at the
               southwest corner, lowest pin of the west edge. The block's own tree
               takes up to 5.1 ns from the pin to any register
``pclk``       50 MHz, asynchronous to ``clk_core``
``rst_n``      active low, asynchronous assertion. At least 16 ``clk_core`` cycles
``presetn``    active low, asynchronous assertion. At least 4 ``pclk`` cycles
``test_mode``  static, 0 in ``func`` and 1 in ``shift``
=============  ======================================================================

Both resets are asserted together at power-up. The block divides ``clk_core`` by
four and by two inside, and the divided clocks leave it only in forwarded form.
``fe_clk[p]`` carries ``clk_fe`` and ``lane_clk[k]`` carries ``clk_link`` inverted.
Both stop, ``fe_clk`` low and ``lane_clk`` high, for as long as ``rst_n`` holds the
block in reset, and they start again at E0 (Rolleston-DLP Interface, section 3).

3 Hits and Lanes
================

The front end times the hits of partition ``p`` against ``fe_clk[p]`` at the
block's pin. The hits must be valid from 9.3 ns after a rising edge until 1.0 ns
after the next rising edge. ``fe_clk[p]`` and the hits of strips ``256p`` to
``256p+255`` leave and enter along the north edge above partition ``p``, in strip
order from west to east, so their chip-level wires can be matched.

Each lane leaves on the south edge as 18 adjacent pins: ``lane_data[16k+15:16k]``,
``lane_valid[k]`` and ``lane_clk[k]``. The serializer samples the lane on the
rising edge of ``lane_clk[k]``. The block keeps the data stable from 5.3 ns before
that edge until 0.5 ns after it, measured at the block's pins. Chip-level routing
from the pins to the serializer must keep the data and the forwarded clock matched
to within the serializer's own margin.

The block's input and output timing assumes a ``sg13g2_buf_4`` driving every input
and 20 fF on every output. The APB ports have 10 ns of input and output delay
against ``pclk``.

4 Scan
======

The block has 22 scan chains. ``scan_in[9:0]`` and ``scan_out[9:0]`` are the top's
own chains, and bit ``10 + 3p + c`` is chain ``c`` of partition ``p``. Each chain
holds at most 1,000 flops and contains a lockup latch at every step between clock
trees.

Shift mode needs ``test_mode`` at 1, ``scan_en`` at 1 and ``clk_core`` at 25 MHz.
``test_mode`` makes every register take ``clk_core``, passes both resets straight
from their pins and disables the macros. The tester drives ``scan_in`` and samples
``scan_out`` with 40% of the shift period at each side. The block has no capture
mode of its own, and the SRAM macros' test ports are tied off.

5 Power
=======

The block has one supply of 1.2 V on the nets ``VDD`` and ``VSS``, including the
macros' array supply. Its supply pins are the TopMetal2 straps, which run east to
west across the whole outline and reach its west and east edges, where chip-level
power connects to them.

TopMetal2 over the block carries only the block's power, so no chip-level signal
may cross the block on it. Chip-level TopMetal2 lines next to the block keep 5 um
from the block's straps where either line is wider than 5 um and they run side by
side for more than 50 um.

The block's static IR drop is at most 3% per rail, 1.5% in the top and 1.5% in a
partition, measured from its TopMetal2 pins. The drop of the chip's own grid up to
those pins comes on top and is the integrator's budget.

6 Estimates
===========

The cell and flop counts come from synthesis and the placed layouts, and the
latencies and the sustained rate from the testbench. No timing or power figure has
been measured on a routed top yet. The following figures rest on estimates and will
be replaced by measured ones:

- The outline, the band height and the utilization, which are derived from the
  synthesized cell area and are set again from the placed area at RTL freeze
  (Rolleston-DLP Specification, section 7).
- Every item of the hold-buffer budget (Rolleston-DLP Specification, section 10.6).
- The wire, clock-path and variation items of the timing budgets (Rolleston-DLP
  Specification, sections 10.2 to 10.5).
- Every macro figure at the fast corner, because the kit's fast SRAM Liberty is
  characterized at -55 C rather than at the fast corner's -40 C.
- The partition's port budgets, until flat timing across the hierarchy confirms
  them.

The measured results, once available, are kept with the runs and summarized
against the targets in the README.
