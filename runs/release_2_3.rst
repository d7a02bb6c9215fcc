===========
Release 2.3
===========

Release 2.3 is commit bfff407. It hands over the top's new layout of run r64, built from
a clean clone of commit 9f8a5ac, with the views that ``make handoff`` builds from
it, and the partition's layout of release 2.2, which r64 rebuilt byte for byte:
the top with the start rule of three cluster words and the rank offset of 6
words, built for the 175 MHz grade and signed off against the limits of both
grades. The fault of release 2.2 and its figures before and after are recorded in
``r64_r66_release_2_3``. The commits from 9f8a5ac to the release commit add the
bench's burst shapes (off unless a run names them) and ``bursts`` to ``make
tb-select``, the power figures, documents, records, the pending rows' text and
the ring slot bench's lane monitor with its bad case, and none of the RTL,
design descriptions, constraints, layout scripts or sign-off configurations.
The runs with ``--release`` ran on commit 8851fbb. The release commit adds to
it the ring slot bench's lane monitor, its bad case and CI step, documents and the
record's ``runs/signoff.csv``; of these only the specification is named in the
design descriptions that the sign-off command reads. Releases 2.2, 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0 stay
buildable from commits 1174c8c, 88d9404, df9b90a, 084c235, 83ee405, 6684497 and
bfb9294.

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 9f8a5ac
(run r64), with an empty HOME, an empty build folder, a clean environment and the
locked limits beside it, at eight threads. It rebuilt both levels, ran the
sign-off command on the four configurations with ``--record`` and then the
project's checks and the hand-off, and ended without error in 5,137 s, while the
burst runs of r65 used up to five more threads. The runs with ``--release``
followed in the same folder on the same layouts, after the clone moved to commit
8851fbb, each in a run of its own.

The runs ended as listed below. The runs with ``--record`` wrote the clone's
``runs/signoff.csv``, whose rows the release carries, and the runs with
``--release`` applied the release bars.

==============  ================  ================  ======================================
Configuration   ``--record``      ``--release``     Open, or failed at the release bars
==============  ================  ================  ======================================
dlp_part_175    SIGNOFF PASS      SIGNOFF PASS
dlp_part        SIGNOFF PASS      SIGNOFF PASS
dlp_top_175     SIGNOFF OPEN      SIGNOFF FAIL      mutants
dlp_top         SIGNOFF OPEN      SIGNOFF FAIL      mutants
==============  ================  ================  ======================================

The partition signs off at both grades. Each top is open on its mutant row alone:
25 of 30 caught against 26, with the same five survivors as releases 2.2 and
2.1, named in ``signoff/pending`` (Rolleston-DLP Verification Plan, section 7.3).
The release runs' last lines were::

   SIGNOFF PASS dlp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlp_part_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dlp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL dlp_top_175 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``make signoff`` in r64 ended with the project's checks as below::

   FLOORPLAN, UTILIZATION, CHANNELS, HOLD and TOPMETAL2 CHECK PASS (both levels)
   dlp_part: PASS, 0 failing items        (flat timing at 175 MHz)
   dlp_top: PASS, 0 failing items         (flat timing at 175 MHz)
   test-flat: 11 bad inputs fail as expected
   VIEW CHECK PASS dlp_part
   dlp_part  scan       PASS 3 chains, longest 825
   dlp_top   scan       PASS 22 chains, longest 825
   dlp_part  xprop      PASS 528 cycles, and dlp_top  xprop      PASS 528 cycles
   dlp_part: eqcheck on build/dlp_part/eco.v exited 0
   dlp_top: eqcheck on build/dlp_top/eco.v exited 0
   HANDOFF CHECK PASS and SDC CHECK PASS (both levels), and the hand-off bad cases
   fail as they should

The clone's DEF and GDS of the partition are byte-equal to those of r62, and
``make compare-flat`` on r64's layouts found the ten worst paths of each class,
mode and corner within 0.8 ps of sign-off's.

2 Figures
=========

The main figures of the sign-off runs with ``--record`` in r64 are listed below.

=================================  ==============  ==============  ==============  ==============
Figure                             dlp_part_175    dlp_part        dlp_top_175     dlp_top
=================================  ==============  ==============  ==============  ==============
Clock period                       5.714 ns        6.666 ns        5.714 ns        6.666 ns
Setup slack, slow corner           +0.279 ns       +0.571 ns       +0.101 ns       +0.672 ns
Hold slack                         +0.066 ns       +0.066 ns       +0.040 ns       +0.040 ns
Power, workload run                16.02 mW        13.73 mW        128.11 mW       110.06 mW
Static IR drop                     0.089%          0.076%          0.126%          0.109%
Die area                           0.814 mm2       0.814 mm2       5.877 mm2       5.877 mm2
Synthesized cells                  10,493          10,493          34,048          34,048
Placed cells                       14,632          14,632          53,313          53,313
Line and branch coverage           100%, 98.86%    100%, 98.86%    99.65%, 98.85%  99.65%, 98.85%
Mutants, all modules and control   29/30, 18/20    29/30, 18/20    25/30, 14/20    25/30, 14/20
DRC and LVS                        clean           clean           clean           clean
=================================  ==============  ==============  ==============  ==============

The top's worst setup path at 175 MHz runs from ``scan_in[20]`` through five
repeaters to ``u_part3``'s ``scan_in[1]``, a port budget, 65 ps shorter than in
r62. The top's bench figures at both grades are 14 clusters a crossing sustained
with a worst latency of 7.75 crossings, 12 on seven lanes at 7.75 crossings, 14 in
both sustained parts of ``run_dry`` at 8.25 and 7.75 crossings, 16.193 clusters a
crossing over the bursts of ``bursts`` with no packet run dry, and a lane alone's
backlog at 199 words at the pins, with ``BACKLOG[4]`` read at 199 words at
6.667 ns and 198 at 5.714 ns.

3 Continuous integration
========================

One whole ``.ci/run`` passed from a clean clone of commit d5c185a (run r66), the
release with its README and records, with an empty HOME and a clean environment,
in 1,631 s of wall time, against 1,588 s for release 2.2 and the requirements' aim
of 30 minutes. It rebuilt both levels byte-equal to r64 (DEF and GDS). Its summary
was::

   ci: wall time 1631 s
   ci: 39 passed, 1 open as listed in signoff/pending, 0 failed

``check-mutants-seq`` ended with the result that its row quotes, ``mutants: 3
proved (0 21 30), 0 differ, 2 undecided (22 27), 0 not run``, with 22 and 27
stopped at 279 s and 287 s, so it counts as open. The new step ``lost-dry-case``
passed: the ring slot bench failed both runs of the writer that publishes a
header before its first cluster word. The steps are listed below by lane, with
the second of the run at which each started and its wall time
(``build/ci/steps.txt``).

========  ============================  ========  ========  ========
Lane      Step                          Verdict   Start s   Wall s
========  ============================  ========  ========  ========
FLOW      ci-flow                       PASS      0         501
RTL       ci-front-dlp_top_175          PASS      0         693
RTL       check-mutants-seq             OPEN      693       668
RTL       ci-front-dlp_part_175         PASS      1361      106
RTL       check-mutants-seq-part        PASS      1467      159
RTL       check-mutants-seq-bad         PASS      1626      2
RTL       check-mutants-seq-part-bad    PASS      1628      3
BENCH     ci-gate-bad                   PASS      0         1
BENCH     ci-listed-bad                 PASS      1         1
BENCH     check-scan-order              PASS      2         0
BENCH     check-scan-order-bad          PASS      2         1
BENCH     ci-tb-cases                   PASS      3         1500
LEVELS    ci-early-dlp_top              PASS      501       71
LEVELS    ci-early-dlp_part             PASS      572       12
LEVELS    equiv                         PASS      584       18
LEVELS    equiv-release                 PASS      602       52
LEVELS    equiv-release-bad             PASS      654       3
LEVELS    check-test-mode-reset         PASS      657       28
LEVELS    check-test-mode-reset-bad     PASS      685       29
LEVELS    tb-part-run                   PASS      714       52
LEVELS    tb-part-slots                 PASS      766       138
LEVELS    tb-random-start               PASS      904       177
LEVELS    lost-case                     PASS      1081      39
LEVELS    lost-dry-case                 PASS      1120      37
LEVELS    lane-choice                   PASS      1157      70
LEVELS    lane-trace                    PASS      1227      23
LEVELS    lane-trace-case               PASS      1250      25
LEVELS    check-store-release           PASS      1275      11
LEVELS    check-store-release-bad       PASS      1286      13
LAYOUT    check-floorplan               PASS      501       3
LAYOUT    check-floorplan-bad           PASS      504       7
LAYOUT    check-layout                  PASS      511       6
LAYOUT    check-layout-bad              PASS      517       11
LAYOUT    check-view                    PASS      528       50
LAYOUT    check-view-bad                PASS      578       2
LAYOUT    check-scan-sim                PASS      580       6
LAYOUT    check-scan-sim-bad            PASS      586       24
LAYOUT    check-xprop                   PASS      610       6
LAYOUT    check-xprop-bad               PASS      616       11
LAYOUT    lost-run                      PASS      627       535
========  ============================  ========  ========  ========

4 Checksums
===========

``make handoff`` ran within r64's ``make signoff`` and wrote the checksums below
(``build/handoff/SHA256SUMS``). The constraints are the 175 MHz grade's. The
partition's nineteen files equal release 2.2's, and each of the top's differs.

.. code-block:: text

   693e0855801c6e91818431ee623fffcefc94034eb934201fbe834b4f17221e36  dlp_part/dlp_part.gds
   be19c1c123731a5fde361f4a840b8d8073329fce6e264cf3cf8ea64c868034f5  dlp_part/dlp_part.lef
   69bcc6f9b1b185e9621c1de8ea217ef1a02b945ec3b3638bbc09cf4d24cc3912  dlp_part/dlp_part.v
   66f5c1f2af0e4e41bf5a80a4ba1de5b2d5a64dc29b4a9e3a854b0254ff8f74ef  dlp_part/dlp_part_power.v
   d989ec043df5e0bea752bbb20a3932739685b217ee8f173b3d38cade511193d1  dlp_part/dlp_part_slow.spef
   aca752b0de7ab359553a8d961dc62257b059ba53be71de8e54ee1e5a5f52a1b8  dlp_part/dlp_part_typ.spef
   a01d24f3de08cde62b3357776cb8f2c7ac333645acf7ad3e80fcb675e38d7a1b  dlp_part/dlp_part_fast.spef
   837e73b84b9c224f2a5f98cac6eb4e9666a266de955b032f4eff8a50bc0559e3  dlp_part/dlp_part_func_slow.sdc
   baed4b1d39679e62c2e1d21a7b214c11be15f18fe9a2487805b01aa2248478e3  dlp_part/dlp_part_func_typ.sdc
   8dc5ade32164b0f34fea48afcb97ea45d947105eddbec06b0eed8e13fb8c4899  dlp_part/dlp_part_func_fast.sdc
   d209a61da2d75898f7bd46c7c42fc716fad3149b82aa0f7580fcb06535cad0e6  dlp_part/dlp_part_shift_slow.sdc
   440556d008fc3f2c31fa83a5c9bd46902555880000d2a9553e5b6b7e328ae3a1  dlp_part/dlp_part_shift_typ.sdc
   defba8ce737ab6f7ebd43bf7aff38ad1d5623613285e1c6b0193143e11f1b280  dlp_part/dlp_part_shift_fast.sdc
   f497e50d703486ae1d3bd9b4ebb1e23041532648e57b12c5c2f9462319b71b55  dlp_part/dlp_part_slow.lib
   03b01212329f8e99033928c2c46c2a140b68eac4daf99bbd7ef3d4977e3294e8  dlp_part/dlp_part_typ.lib
   8fd3af84288f7edb008d3c38d0457ac19b2bab063fc470e781a372e2774835cf  dlp_part/dlp_part_fast.lib
   8496e49f7af6eb8f9df6538022060932b2ac13bcb4f27770fba20964cb13a078  dlp_part/dlp_part_shift_slow.lib
   b2450be03c38d00b4356d0d5c0e11b4a7b5b79db63eea3089554bc7e11f91322  dlp_part/dlp_part_shift_typ.lib
   1b26d52f360d6822b6346e5921278486749f33342ef81a8e6c5b7bb73a7ed49c  dlp_part/dlp_part_shift_fast.lib
   529157d4e415bb02f5057ba7c0bc8cb9b4cb50833276d95c59369c6c01e99167  dlp_top/dlp_top.gds
   26600bf002091bdd670bd5f888495b98d37e513d736eddfabd39b9fd62225742  dlp_top/dlp_top.lef
   0868d17b4e05be35021cbf243192afa8f52fc5efc3751cc77192c7cb9ea8889f  dlp_top/dlp_top.v
   55de5dbbd99047803e455131d2a88da1670bcdebc3408b2b40c963e00c70d843  dlp_top/dlp_top_power.v
   7714373004337916f1c68ded1ff9ff1d2bd96a7879a19558be419f07be54094b  dlp_top/dlp_top_slow.spef
   582a9913363b39faa23fd3009606818f5747b6507cf509dec99799840874ee0e  dlp_top/dlp_top_typ.spef
   78d0373b0242ad8684652bffbbd68fd757c3182e6492c8008f4f2d10313ae0cb  dlp_top/dlp_top_fast.spef
   ff8fca2e48c9e6aa8f934aedd95f9ea924a8eae0fad91df2a54339672cf90c2f  dlp_top/dlp_top_func_slow.sdc
   aaf4133e37525f197cbe39ddc6eca0d119e4493be923bf03edbf710e0b63b6bd  dlp_top/dlp_top_func_typ.sdc
   63d286a992f557d9394de16e2a51d96a27e50dfa325669d265b9ce2422e6959d  dlp_top/dlp_top_func_fast.sdc
   15e3f917b370cb30bb2fa3c5c7f78846e4c42a95af79087067230e909694376c  dlp_top/dlp_top_shift_slow.sdc
   098b12c2a5649e69267ae1b9b64f2169c1aca674fbf8afbc7404a03d50b83919  dlp_top/dlp_top_shift_typ.sdc
   145e1f3a97eeced3f62f1371a3bf1f17cf32db77aa9eea776de0393099697779  dlp_top/dlp_top_shift_fast.sdc
   3315324af9bbb8cb8dbe1942843159e0f129fd42b3b405f679e9b170edb6ef6c  dlp_top/dlp_top_slow.lib
   eb44ff6a0d521dee80ef253e491b9827125879f22fbb8e1414a10f767d7a1c7f  dlp_top/dlp_top_typ.lib
   867a2df2d49c716d754dc80287ff61732122a3ee4c62aba0b358bc7aa0f35531  dlp_top/dlp_top_fast.lib
   b8507ff5a3ce64dc48324554e0345979acc4e7b3a5df077b376870a8f8bd937f  dlp_top/dlp_top_shift_slow.lib
   935f6dff0c260c843cd871d11bff9099cc9997ee57d727f28cf5673676941f79  dlp_top/dlp_top_shift_typ.lib
   032c6265168e81f8f112659ccf2f0f96c85351c259e0c072a9bcdfe386b44194  dlp_top/dlp_top_shift_fast.lib
