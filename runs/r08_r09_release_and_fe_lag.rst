======================================================
Runs r08 and r09: reset release and clk_fe at the pins
======================================================

Run r08 rebuilt the top at commit 7f43ee8, after the change of the domain reset
release, and r09 at commit 2140665. The partition's layout was unchanged from
r07 (byte-equal DEF and netlist). Both ran at eight threads, and each level was
judged by a whole ``signoff run`` with ``--record``.

.. image:: images/r09_dlp_top_route.png
   :width: 100%

1 Reset release
===============

Sign-off's gate-level runs of the partition inside the top's RTL stopped in all
24 items in r06::

   fail synth/test=random,seed=1: fails from seed1, seed2, seed3: %Error: dlp_alloc.sv:292:
   Assertion failed in dlp_tb.dut.u_alloc.unnamedblk9: dlp_alloc: lane 0 sent a word it was never given

The release registers were cleared by the reset synchronizer's output, which from
a start already low never falls, and clk_fe and clk_link were released at E0,
where their stopped clocks first rise, so a link register whose reset started low
was never cleared. The release registers now clear from the ``rst_n`` pin, and
the divided domains leave reset one clk_core cycle after E0. In r08 the
partition's sign-off passed every check, gatesim with 24 of 24 items.

2 clk_fe at the partitions' pins
================================

The rebuilt top of r08 missed hold in the project's flat timing::

   FAIL hold func fast: worst slack -0.018 ns

Routing had left clk_fe 0.32 ns ahead of clk_core at the partitions' pins, so the
capture registers' lead over the masking registers was gone. The pad on each
partition's clk_fe tap now aims 0.2 ns past clk_core, with the clock cells held
first so that its estimates see clock nets (r09).

===================================  ==============  ==============
Figure at the slow corner            r08             r09
===================================  ==============  ==============
clk_core at the partition pins       3.18 ns         3.17 ns
clk_fe at the partition pins         2.85 ns         3.30 ns
Flat top hold, func fast             -0.018 ns       +0.021 ns
Flat top hold, shift fast            +0.022 ns       +0.015 ns
Flat top setup, func slow            +0.033 ns       +0.034 ns
Insertion of clk_fe from block pin   4.58 ns         5.02 ns
===================================  ==============  ==============

The pad costs insertion delay: clk_fe now reaches its registers 5.02 ns after
the block pin, against the limit of 5.1 ns.

3 Sign-off of r09
=================

The top's run passed every check but two, and the partition's run of r08 passed
every check but one::

   dlp_top   29 passed; failed: levels, record
             levels: dlp_part: build/so_r08_part/report.json says FAIL
             record: nothing fails under the pending row dlp_top:record
   dlp_part  28 passed; failed: record
             record: nothing fails under the pending row dlp_part:record
   figures   dlp_top setup_slack_ns=0.10135 hold_slack_ns=0.04553 power_mw=184.76
             dlp_part setup_slack_ns=0.61668 hold_slack_ns=0.016613 power_mw=23.95

Both failures come from the open-items rows for the first record, which the same
runs wrote. The rows were removed and both levels run again (below). The
project's own checks passed on r09, apart from the 2.4 ns insertion budget from
the block pin to the partitions' pins, which stays listed (3.17 to 3.34 ns).

4 Runs after the record
=======================

With the record in ``runs/signoff.csv`` and the two rows removed, both levels
were judged again on the same layouts at commit 86b00cb::

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dlp_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``levels`` check read the partition's passing run, and ``record``
compared both levels' figures with the file. Runs with ``--release`` on the same layouts at
commit 16738de, which leave the top's extra DRC rules out as every release of a
die this large does, also ended in SIGNOFF PASS at both levels::

   SIGNOFF PASS dlp_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dlp_top: 31 passed; not applicable: frozen, rebuilt, faults

5 make signoff from a clean checkout
====================================

``make signoff`` in a clean clone of commit 32fdd62, at eight threads, rebuilt
both levels with DEFs byte-equal to r09's, ran the sign-off command at each and
then the project's checks, in 63 minutes::

   SIGNOFF PASS dlp_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dlp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` was not applicable there, since the clone had no locked limits beside it
to compare with. Every project check passed but ``check-flat``, on the listed
2.4 ns budget to the partitions' pins, so ``make signoff`` ended with an error
as it must while that item is open.
