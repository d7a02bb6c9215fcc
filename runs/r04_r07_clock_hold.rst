================================================
Runs r04 to r07: clock cells held, full sign-off
================================================

Run r04 built commit 3a6f3bd, which holds the changes of runs r02 and r03 with
the outline growth set from r03's routed cells. Run r06 built commit 685ff97 and
was judged by a whole ``signoff run`` at each level. Run r07 rebuilt it with the
hold records of 422ff1b. All ran at eight threads from clean build folders.

.. image:: images/r06_dlp_top_route.png
   :width: 100%

1 Flat timing of r04
====================

The partition signed off in r04 with setup +0.617 ns and hold +0.017 ns, and the
top's flow read setup -0.002 ns on the reset release to ``u_part3/rst_fe_n``.
The project's flat timing of the top, with every partition copy's netlist and
wires, read far worse::

   FAIL hold func fast: worst slack -0.091 ns    (356 ends, captured -> masked in u_part1, u_part2)
   FAIL setup func slow: worst slack -0.299 ns   (u_crg.fe_release -> u_part3/u_front.captured[255], recovery)

Both are misses at the partitions' clock pins, which sign-off on the partition's
views cannot see. At the slow corner clk_fe reached the pins 0.56 ns ahead of
clk_core, against a plan in which it arrives no earlier::

   stage   u_part0 clk_core   u_part0 clk_fe
   clock   3.651 ns           3.669 ns
   cts     3.651 ns           3.104 ns

Timing repair behind the clock tree had buffered the long net from the clk_fe
root mux to its trunk. The cells that the clock scripts place, and their nets
on both sides, are now held against repair after the clock stage.

2 Hold of the held inputs in shift mode
=======================================

The partition's sign-off of r04 failed ``constrained`` on the shift-mode hold
false path from the hits: a clocked port keeps its hold check. The hits and APB
inputs now take case analysis in shift mode, as inputs that the tester holds
still, and the scan shift run toggles them on every edge to show that no chain
takes them.

3 Results of r06 and r07
========================

The figures of r06 are listed below, from sign-off unless marked.

=================================  ===============  ===============
Figure                             ``dlp_part``     ``dlp_top``
=================================  ===============  ===============
Setup WNS, slow corner             +0.617 ns        +0.086 ns
Hold WNS                           +0.017 ns        +0.078 ns
Flat top setup, hold (own check)   --               +0.029, +0.032 ns
clk_fe minus clk_core at the       --               -0.20 ns (was
partition pins, routed                              -0.56 ns)
Utilization (own check, r07)       62.2%            60.2% (band)
Hold cells (own check, r07)        0.52%            1.22%
IR drop                            0.13%            0.11%
Power                              23.9 mW          184.3 mW
Die                                0.814 mm2        5.877 mm2
=================================  ===============  ===============

Sign-off of r06, apart from rows of the open-items list that no longer failed::

   dlp_part  OPEN  gatesim  0 of 24 items passed   (allocator assertion from a random start)
   dlp_part  PASS  slack, clocks, electrical, drc, lvs, equiv, rtl, crossings, power, ir, ...
   dlp_top   PASS  slack 48 of 48, drc, lvs, gatesim 24 of 24, mutants, coverage, ...
   dlp_top   OPEN  levels   (the partition's own run is not PASS)

The own checks of r07 passed: floorplan and scan targets, utilization, channels,
hold-cell area and records, TopMetal2, the scan shift run through all 22 chains,
the four-state reset runs and equivalence of both routed netlists with their
RTL. The flat check fails only on the 2.4 ns budget from the block pin to the
partitions' clock pins (3.16 to 3.20 ns), while the whole insertion from the
block pin meets its 5.1 ns.

4 Not run
=========

The kit's extra DRC rules were left out at the top, as at a release of a die
over 10,000 cells; in r01 they ran for over 40 minutes on one core without
ending and were stopped.
