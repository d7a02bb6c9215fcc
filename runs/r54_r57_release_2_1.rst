======================================
Runs r54 to r57: Release 2.1
======================================

Release 2.1 closes release 2.0 with the findings T1 to T6 of its review
(Rolleston-DLP Design Review, section 3). No finding changes a layout. Run r54
rebuilt both levels in a folder that started as a copy of r53's, at the content
of commit 88d9404, and every stage's DEF, netlist and GDS came out byte-equal to
r51's. Its flat timing and the probes below ran on those layouts against r51's
sign-off reports, which stand for them. Run r55 is ``make signoff`` from a clean
clone of the release commit, with the runs of each configuration with
``--record`` and then with ``--release`` in the same folder. Runs r56 and r57 are
whole ``.ci/run`` runs from other clean clones of the same commit; r56 failed one
step and r57 passed.

1 Flat hold at the fast corner (T3)
===================================

On r51 the flat check's worst hold at the fast corner was +0.002 ns, against
+0.019 ns for the partition alone. The path lies in the top, not in a partition.
It runs from the scan input ``scan_in[6]`` through two repeaters to the scan input
of ``g_lane[1].u_writer.queue_xing[8]``::

   clock clk_core (rise edge) ... u_part3/u_store.slot_count[81]$_DFFE_PN0P_/CLK   1.5686
   input external delay                                                            1.5686
   g_lane[1].u_writer.queue_xing[8]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)              1.7486
   library hold time                                                              -0.0982
   slack (MET)                                                                     0.0017

The input's budget counts from the register nearest the mean clock arrival. The
flat check links the partitions into the top, so its mean and its reference
register (``u_part3/u_store.slot_count[81]``) came from every register of the
block. Sign-off reads the partitions as views, whose registers its constraints
cannot see, and picks ``g_lane[6].u_writer.slot_filled[0]`` at the fast corner and
``g_lane[4].u_writer.slot_data[71]`` at the slow corner, 29 ps and 109 ps later.
Every port path of the top differed by that one offset in each mode and corner.

Inside the partitions the flat check and the partition alone agree. Over the
19,119 endpoints of the four copies whose worst hold path starts at the same
register in both, the figures are equal to 0.1 ps, except 256 ``clk_fe`` paths to
the masking registers of ``u_part3`` at 15 ps less and +0.23 ns or more. The
partition's own worst hold, +0.019 ns at ``u_finder.extended[0]`` from
``nbr_lo_in``, is a port path against its budget; in the flat top the neighbour's
register drives it and it has +0.206 ns. The partition's boundary is therefore no
kinder than the top, and its constraints and layout stay as they are.

The flat check now chooses each port budget's reference among the top's own
registers while the constraints are read, as sign-off does (commit a8f88af), and
names the reference in its report. It also fails a session whose constraints stop
on an error, which the timer's output capture had let pass with the rest of the
file unread; ``tests/cases/flat_sdc_error`` shows it failing.

============================  =====================  =====================  ==============
Worst hold, flat top (ns)     r51, before            r54, after             Sign-off, r51
============================  =====================  =====================  ==============
``func``, fast corner         +0.0017 (scan_in[6])   +0.0208 (pwdata[5])    +0.0208
``func``, slow corner         +0.0566 (scan_in[6])   +0.1221                +0.1221
``shift``, fast corner        +0.0096 (scan_in[6])   +0.0214                +0.0214
``shift``, slow corner        +0.0781 (scan_in[6])   +0.1221                +0.1221
``scan_in[6]``, func fast     +0.0017                +0.0308                +0.0308
``scan_in[6]``, func slow     +0.0566                +0.1658                +0.1658
============================  =====================  =====================  ==============

The flat figure at the fast corner, +0.021 ns, and the partition's own, +0.019 ns,
now agree to 2 ps.

2 Hold at the partitions' reset pins (T4)
=========================================

On r51 sign-off's hold at ``u_part1/rst_core_n`` to ``u_part3/rst_core_n`` read 77
to 115 ps below the flat check's, while ``rst_fe_n`` and ``u_part0/rst_core_n``
agreed. The worst path through each reset pin ends at the gate enable of ring slot
52, ``u_store.g_ring_slot[52].u_gate_slot.u_cell/GATE``, and the flat path search
gives sign-off's figure in every partition:

=================  ==========  ===========  ===========  ==========
``rst_core_n``     Sign-off    Flat check,  Worst path,  Flat check,
hold, fast (ns)    (view)      r51          r51          r54
=================  ==========  ===========  ===========  ==========
``u_part0``        0.6643      0.6644       0.6644       0.6644
``u_part1``        0.7073      0.7845       0.7074       0.7074
``u_part2``        0.7677      0.8449       0.7678       0.7678
``u_part3``        0.7434      0.8202       0.7435       0.7435
=================  ==========  ===========  ===========  ==========

At the slow corner sign-off gives 1.7318, 1.8655, 2.0908 and 2.0068 ns, the flat
check of r51 1.7321, 1.9702, 2.2055 and 2.0971 ns, and that of r54 1.7321, 1.8657,
2.0904 and 2.0070 ns. The difference lay in the flat check: it took the timer's
own slack of each load of a partition pin, which in three of the four copies read
77 ps (fast) to 115 ps (slow) above the worst path through that load, the same
path that reaches the gate enable in ``u_part0``. The view, the constraints and the
extraction are not its cause. The check now searches the worst path through each
load, in the sessions of ``make compare-flat`` only, since that search adds about
a quarter of an hour to a functional session of the top.

On r54 the comparison gives, for the ten worst paths of each class, mode and
corner, every difference within 0.7 ps (``build/checks/flat/dlp_top/signoff.rpt``)::

   func fast hold: 6 port, 6 within 10 ps, largest difference +0.0000 ns
   shift slow setup: 6 partition pin, 6 within 10 ps, largest difference +0.0007 ns
   shift fast setup: 5 partition pin, 5 within 10 ps, largest difference -0.0002 ns

Over all 1,288 partition inputs, every pin group agrees to 5 ps at both corners
and in both modes except the hits: on the 1,024 ``hit`` pins the flat check reads
+0.073 to +0.087 ns (fast) and +0.165 to +0.199 ns (slow) more than sign-off, on
setup and hold alike. Their slack is above +11.9 ns of setup and +1.2 ns of hold.
That difference was not traced, and it stays listed in the verification plan,
section 10.

3 Bench (T1, T2)
================

The bench now keeps one table of reset values (Rolleston-DLP Interface, section
7.1) and expects them from every read that completes normally after ``rst_n``.
The read at 0x000 that failed was meant for MASK[3][7]: in the Verilator build
that address, the second equal call in the sweep's array literals, came out as
0x000. The bench takes each address once now, and the core-reset sweep reads the
ID and ``LANE_ENABLE`` registers on purpose. ``apb_resets`` passes at 6.667 ns and 5.714 ns, and the case
``lost_kept_over_reset.patch`` fails it with 45 and 48 errors.

The run ``registers+test_mode_reset`` (seeds 11 and 13) adds the test-mode test to
the last run of the registers test, because the sign-off command allows twelve
bench runs. It sets ``test_mode`` with ``scan_en`` low and checks what the
specification, section 4.7, gives for the ports: the forwarded clocks, the lanes
in reset, ``pslverr`` during ``rst_n``, the reset values of 40 registers, written
registers in every partition, the overflow counters from hits, and a second reset.
Survivor 12's patch fails it with 232 errors, and six other wrong versions of test
mode fail it as well (``make ci-tb-cases``).

The sign-off command's front checks on the final bench, side by side at four
jobs each:

==========================  ============================  ============================
Check                       dlp_top (6.667 ns)            dlp_top_175 (5.714 ns)
==========================  ============================  ============================
bench                       12 runs pass                  12 runs pass
coverage                    lines 99.47%, branches        lines 99.47%, branches
                            98.54%                        98.54%
mutants, all modules        25 of 30 (bar 26), 6 and 14   the same
                            proved equivalent, 23 set
                            aside
mutants, control logic      14 of 20, passes              the same
==========================  ============================  ============================

The survivors over all modules are 0, 21, 22, 27 and 30. The project's sequential
check (r54) proves 0 and 30 at ``dlp_part_store`` and 21 at ``dlp_crg``, and leaves
22 and 27 undecided after 270 s and 288 s (47 and 10 frames)::

   0       dlp_part_store   proved          54      53       -  slot_owner_unreset.patch
   21      dlp_crg          proved           1       0       -  core_mux_select_high.patch
   22      dlp_top          undecided      289     270      47  lane6_write_enable_unreset.patch
   27      dlp_top          undecided      334     288      10  part0_mask_bit_high.patch
   30      dlp_part_store   proved           2       1       -  request_nodata_unreset.patch
   mutants: 3 proved, 0 differ, 2 undecided, 0 not run

Each top's mutant row in ``signoff/pending`` names these five and the reason that
no port shows each. The check's own proof settles none of them with this command.

4 CI (T5)
=========

Release 2.0's CI ran its 42 steps one after another, 7,677 s from a clean
checkout. CI now runs them in five lanes of fixed threads: the flow with 8, and
beside it the 175 MHz front checks and sequential proofs with 4 and the bench
cases with 3; when the flow ends, its threads go to two lanes of 4 that read the
layouts and netlists and then take the shorter RTL checks. The flat check with
its bad inputs, the hand-off with its bad cases, and the 150 MHz bench, mutant and
coverage checks moved to ``make signoff``, whose full sign-off runs of both grades
hold the last. Repeats were removed: the partition bench's ``FINDER_SLOTS`` 4 runs
were those of ``tb-part-run``, the flat check extracted the partition that the
flow's views had already extracted, and the equivalence steps could restart
synthesis. The README gives where each check runs.

=======================  ==========  ===============================================
Run                      Wall time   Result
=======================  ==========  ===============================================
release 2.0, serial      7,677 s     passed
r56, release commit      1,764 s     failed: ``check-mutants-seq-part`` undecided
                                     on survivor 102 under a load near 25
r57, release commit      1,843 s     passed: 35 passed, 1 open as listed
=======================  ==========  ===============================================

The step-by-step times of r57 are given in the release record, section 3. The
longest lane is the bench cases' (``ci-tb-cases``, 1,693 s at 3 threads), which
now builds 27 patched designs, and the next the 175 MHz front checks with the
sequential proofs (798 s and 692 s). The whole run, 1,843 s, is 43 s over the
aim of 30 minutes.

5 Sign-off
==========

Run r55 gave the verdicts of the release record, section 1: both partitions pass
their record and release runs, and both tops are open at the record run and fail
at the release bars on their mutant rows alone. Every other check passed, and the
flat and hand-off checks, now in ``make signoff``, passed with their bad inputs.
The layout pictures of this release are those of run r56, rebuilt from the same
commit.

.. image:: images/r56_dlp_top_route.png
   :width: 100%

.. image:: images/r56_dlp_part_route.png
   :width: 60%

6 Failed or unchecked
=====================

- Run r56's CI failed on ``check-mutants-seq-part``, whose wall-time budget lets
  the machine's load decide survivor 102's proof. It is listed in the verification
  plan, section 10, and r57 passed on the same commit.
- The flat check reads 0.07 to 0.20 ns more slack than sign-off on the ``hit``
  inputs, on setup and hold alike; not traced.
- The top's mutant figure stays 25 of 30 against 26, and 22 and 27 stay undecided
  in the sequential check.
- The flat check was not run at 150 MHz.
- The release's layouts are r51's, so no new hold repair was judged.

