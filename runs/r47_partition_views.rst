=====================================================
Run r47 retimed: the partition views' check arcs
=====================================================

The routed layouts of r47 (150 MHz, release 1.3) were timed again at the top
with partition views written by the view step of commit 5578301. Nothing was
placed or routed again. The partition's LEF and every delay arc of its views
came out byte-equal and value-equal to r47's, and only the check arcs changed.

1 Cause
=======

The reset release into the partitions' clock gates is the thinnest path of the
flat top. At the slow corner the flat check gave it +0.133 ns into ``u_part0``
and +0.892 ns into ``u_part2``, while the top's sign-off on the partition views
gave +0.279 ns and +1.036 ns at the pins ``u_partN/rst_core_n``.

The view's arcs on ``rst_core_n`` did carry the gating check. At zero slew the
rising setup arc of the slow view is 0.8933 ns, which is the margin of the clock
gate ``u_crc.u_gate_crc_xing`` (data delay 1.636 ns, less 0.938 ns of clock
latency at the gate, plus 0.196 ns of setup) in the view step's own session. The
registers' recovery from the same port needs only 0.122 ns. Both of the view's
setup tables also followed that session's gating margin at two other pairs of
clock and data slew, to 1 ps.

The view step wrote every arc with its derates set to 1.0, so that the top would
derate the view once. The top's ``set_timing_derate -early``/``-late`` scales
the view's delay arcs but leaves its check arcs alone. In an OpenROAD session
of the top on sign-off's layout, parasitics and constraints as read, which gave
sign-off's slacks to the digit, the setup time at ``u_part0/rst_core_n`` went
from 0.9504 ns to 0.9980 ns once ``-cell_check`` derates were added. So the
constraints' own derates had not reached the checks, and the partition's late
5% on the 1.6 ns from the port to the gate's enable and its early 5% on the
gate's clock latency were lost at the top. That is 0.138 ns on the gating setup
at the slow corner and 0.054 ns on the gating hold at the fast corner. The same
loss applied to every check of every port and to the partition's minimum period.

2 Fix
=====

Each view is now written twice in one session. The first copy is written under
the constraints' derates and the second with them at 1.0. Then the setup, hold,
recovery, removal, pulse-width and period arcs of the first copy replace those
of the second (``flow/common/timing_view.tcl``, ``flow/common/view_checks.py``).
The merge fails where the two copies differ in their arcs or in the templates
that a check uses. The partition views (``flow/common/abstract.tcl``) and the
hand-off views (``flow/handoff/liberty.tcl``) use the same writer.

``make check-view`` times every input of the partition in OpenROAD under the
constraints' derates. For each port, clock, edge and check it takes the worst
margin that the port reaches, and it fails where a view's zero-slew arc is more
than 5 ps below it. The clock gates are reported apart. In the functional mode
only ``rst_core_n`` reaches a gate's enable, since ``scan_en`` is held by case
analysis.

3 Partition views
=================

The arcs of ``rst_core_n`` at zero slew are given below (ns). The timer's margin
is OpenROAD's, on r47's partition under the constraints' derates. The gating
setup's worst end is ``u_crc.u_gate_crc_xing`` (rising) or ``u_crc.u_gate_crc``
(falling), and the gating hold's is ``u_store.g_ring_slot[40].u_gate_slot`` at
the slow corner and ``[48]`` at the fast one. The rising hold arc is the removal
at ``u_store.slot_count[244]``.

======  ======================  ===========  =========  =========  ==========
Corner  Arc                     Timer        r47 view   New view   r47 short
======  ======================  ===========  =========  =========  ==========
slow    setup, rise (gating)    1.0316       0.8933     1.0319     0.138
slow    setup, fall (gating)    0.8449       0.7213     0.8445     0.124
slow    hold, rise (removal)    0.7580       0.6224     0.7578     0.136
slow    hold, fall (gating)     0.2455       0.1339     0.2454     0.112
typ     setup, rise (gating)    0.7071       0.6061     0.7070     0.101
typ     hold, fall (gating)     0.1318       0.0583     0.1316     0.074
fast    setup, rise (gating)    0.5028       0.4286     0.5029     0.074
fast    hold, fall (gating)     0.0900       0.0361     0.0901     0.054
======  ======================  ===========  =========  =========  ==========

Every other port's arcs meet the timer within 1 ps at each corner in the new
views. The minimum period of ``clk_core`` in the slow view went from 6.101 ns to
6.462 ns. The top's period check therefore reads +0.204 ns, which is the
partition's own sign-off setup slack, where it read +0.565 ns before. The
hand-off's functional views of ``dlp_part`` at the slow and fast corners, written
by ``flow/handoff/liberty.tcl`` from r47's hand-off constraints and parasitics,
took the same arcs on ``rst_core_n``.

``make check-view`` on the new views, and its run on r47's views::

    PASS  gating setup slow      rst_core_n fall to clk_core: the view is +0.4 ps short of the timer's margin ...
    PASS  gating hold fast       rst_core_n fall to clk_core: the view is -0.1 ps short of the timer's margin ...
    VIEW CHECK PASS dlp_part

    FAIL  gating setup slow      rst_core_n rise to clk_core: the view is +138.4 ps short of the timer's margin ...
    FAIL  gating hold fast       rst_core_n fall to clk_core: the view is +53.9 ps short of the timer's margin ...
    VIEW CHECK FAIL dlp_part: 12 failed

``make check-view-bad`` writes the plain view again, byte-equal to r47's slow
view, and fails on it. It also fails without the margins file.

4 Top: sign-off against the flat check
======================================

``signoff run signoff/dlp_top.toml --only timing -D build=DIR`` ran on a build
folder that holds r47's layouts and the new partition views. Its constraints as
read were the same to the byte as those of r47's own sign-off, so the change in
the figures comes from the views alone. The flat figures are the worst slack
through each partition pin in the flat check's session on r47's inputs
(``PIN_SLACK``, section 5). In setup that is the reset release into the
partition's clock gates, and in hold the removal at its registers. The gating row
is the worst gating hold of the paths from the release register
``u_crg.core_release`` into ``u_part2``'s gates, timed apart in OpenROAD on the
flat check's netlists and joined parasitics with sign-off's constraints as read.
The slacks below are in ns.

=======  =====================  =========  ===============  ===============
Corner   Check at the pin       Flat       Sign-off, r47    Sign-off, new
=======  =====================  =========  ===============  ===============
slow     ``u_part0`` setup      0.1334     0.2793           0.1332
slow     ``u_part1`` setup      0.2406     0.3855           0.2402
slow     ``u_part2`` setup      0.8915     1.0360           0.8910
slow     ``u_part3`` setup      1.0734     1.2180           1.0729
fast     ``u_part2`` setup      4.0121     4.0882           4.0119
fast     ``u_part2`` hold       1.3689     1.4316           1.3688
fast     ``u_part2`` gating     1.5538     1.6093           1.5536
=======  =====================  =========  ===============  ===============

The last row is the falling hold arc at the pin, which only the clock gates'
enables set, against the flat check's worst gating hold into ``u_part2``. On
the reset path into ``u_part2``'s gates, sign-off and the flat check now agree
to 0.5 ps in setup and 0.2 ps in gating hold, where r47 differed by 144.5 ps
and 55.5 ps. Sign-off's worst setup of the top moved from +0.161 ns to
+0.133 ns, which is now the reset release into ``u_part0``.

5 Flat comparison at partition pins
===================================

The flat check's comparison with sign-off (``make compare-flat``) left out the
ends at partition pins, since the flat top has no such end. Each flat session
now records the worst slack through every partition data input at the cells
that it drives (``PIN_SLACK``), and the comparison pairs sign-off's
partition-pin ends with it. The functional sessions of the top were run again on
r47's flat inputs. Apart from the new records they gave r47's records and end
tables to the byte.

The comparison's summary of the partition pins among the ten worst setup ends
at the slow corner, against r47's sign-off and against the new one::

    func slow setup: 2 partition pin, 0 within 10 ps, largest difference -0.1459 ns
    func slow setup: 2 partition pin, 2 within 10 ps, largest difference +0.0004 ns

With ``--count 400`` the setup ends at ``rst_core_n`` of ``u_part0`` to
``u_part2`` at the slow corner and of all four partitions at the fast corner are
paired. Each is within 0.5 ps on the new views, against 76 ps to 146 ps on
r47's. The same run shows the scan inputs ``u_partN/scan_in[0..2]`` apart, in
the functional mode. At those pins sign-off's hold slack is above the flat check's by 125 ps
at the slow corner and 33 ps at the fast corner (+0.0619 ns against +0.0294 ns
at ``u_part0/scan_in[0]``), and its setup slack is 36 ps below the flat one at
the fast corner. On r47's views the hold difference was 256 ps and 88 ps. At the
fast corner the views are not the cause of the hold difference. The top's
``scan_in`` budgets count from the mean clock
arrival of the registers, and the flat session, whose registers include the
partitions', takes ``u_part3/u_store.slot_count[277]`` as its reference pin
(1.5183 ns at the fast corner), where sign-off takes
``g_lane[3].u_writer.request_xing[20]`` (1.5509 ns). In a flat session that reads
sign-off's constraints as read, the path from ``scan_in[10]`` to
``u_part0/u_front.captured[241]`` gives +0.0620 ns, against sign-off's
+0.0619 ns. The setup difference has the size of that shift, but it and the slow
corner's hold difference were not traced.

6 Not done or open
==================

- Only r47's layouts at 150 MHz were retimed. The 175 MHz build was not rebuilt
  with the new view step, and its views and figures were not read.
- The hand-off was not rebuilt. Its views were written from r47's hand-off inputs
  in a separate folder, and ``make handoff-check`` and ``make handoff-timing``
  were not run on them.
- The shift views of the hand-off were not written or compared.
- The flat check and sign-off still differ at the scan inputs of the
  partitions, by up to 125 ps in hold. At the fast corner that was traced to the
  reference register that each picks for the top's port budgets (section 5); the
  rest was not traced, and the difference was left as it is.
- ``check-view`` holds the views to the timer at zero slew alone. The other
  table entries were compared at the top, through sign-off's slacks, and in two
  slew pairs of the view step's own session.
