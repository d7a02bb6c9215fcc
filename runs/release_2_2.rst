===========
Release 2.2
===========

Release 2.2 is commit 1174c8c. It hands over the layouts of run r62, built
from a clean clone of commit 89c993d, with the views that ``make handoff`` builds
from them: the partition and the top with the read arbitration by rank, the
design's checks off in test mode, the backlog bound of 205 words and scan chains
stitched band by band, built for the 175 MHz grade and signed off against the
limits of both grades. The faults of release 2.1 and their figures before and
after are recorded in ``r58_r62_release_2_2``. The commits from 89c993d to the
release commit change the text of two rows of ``signoff/pending``, the reference
of the top's release equivalence (``make equiv-release``), documents and records,
and none of the RTL, bench, design descriptions, constraints, layout scripts or
sign-off configurations. Releases 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0 stay buildable
from commits 88d9404, df9b90a, 084c235, 83ee405, 6684497 and bfb9294.

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 89c993d
(run r62), with an empty HOME, an empty build folder, a clean environment and the
locked limits beside it, at eight threads. It rebuilt both levels, ran the
sign-off command on the four configurations with ``--record`` and then the
project's checks and the hand-off, and ended without error in 4,215 s. The runs
with ``--release`` followed in the same folder, on the same layouts, each in a run
of its own, since the command compares a release run's figures with the record.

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
25 of 30 caught against 26, with the same five survivors as release 2.1, named in
``signoff/pending`` (Rolleston-DLP Verification Plan, section 7.3). The release
runs' last lines were::

   SIGNOFF PASS dlp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlp_part_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dlp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL dlp_top_175 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``make signoff`` in r62 ended with the project's checks as below::

   FLOORPLAN, UTILIZATION, CHANNELS, HOLD and TOPMETAL2 CHECK PASS (both levels)
   dlp_part: PASS, 0 failing items        (flat timing at 175 MHz)
   dlp_top: PASS, 0 failing items         (flat timing at 175 MHz)
   test-flat: 11 bad inputs fail as expected
   VIEW CHECK PASS dlp_part
   dlp_part  scan       PASS 3 chains, longest 825
   dlp_top   scan       PASS 22 chains, longest 825
   dlp_part: equivalence of build/dlp_part/eco.v against the RTL exited 0
   dlp_top: equivalence of build/dlp_top/eco.v against the RTL exited 0
   HANDOFF CHECK PASS and SDC CHECK PASS (both levels), and the hand-off bad cases
   fail as they should

The clone's DEF and GDS of both levels are byte-equal to those of r59 and r60.

2 Figures
=========

The main figures of the sign-off runs with ``--record`` in r62 are listed below.

=================================  ==============  ==============  ==============  ==============
Figure                             dlp_part_175    dlp_part        dlp_top_175     dlp_top
=================================  ==============  ==============  ==============  ==============
Clock period                       5.714 ns        6.666 ns        5.714 ns        6.666 ns
Setup slack, slow corner           +0.279 ns       +0.571 ns       +0.166 ns       +0.737 ns
Hold slack                         +0.066 ns       +0.066 ns       +0.011 ns       +0.011 ns
Power, workload run                16.02 mW        13.73 mW        127.09 mW       109.20 mW
Static IR drop                     0.089%          0.076%          0.130%          0.112%
Die area                           0.814 mm2       0.814 mm2       5.877 mm2       5.877 mm2
Synthesized cells                  10,493          10,493          33,634          33,634
Placed cells                       14,632          14,632          52,864          52,864
Line and branch coverage           100%, 98.86%    100%, 98.86%    99.65%, 98.83%  99.65%, 98.83%
Mutants, all modules and control   29/30, 18/20    29/30, 18/20    25/30, 14/20    25/30, 14/20
DRC and LVS                        clean           clean           clean           clean
=================================  ==============  ==============  ==============  ==============

The top's bench figures at both grades are 14 clusters a crossing sustained with a
worst latency of 7.25 crossings, 12 on seven lanes at 7.25 crossings, 14 in both
sustained parts of ``run_dry`` at 7.75 and 7.25 crossings, and a lane alone's
backlog at 197 words at the pins, with ``BACKLOG[4]`` read at 197 words at
6.667 ns and 195 at 5.714 ns.

3 Continuous integration
========================

One whole ``.ci/run`` passed from a clean clone of commit 4092340 (run r63), whose
content past the release commit is documents and records, with an empty HOME and a
clean environment, in 1,588 s of wall time, against 1,843 s for release 2.1 and
the requirements' aim of 30 minutes. Its summary was::

   ci: wall time 1588 s
   ci: 38 passed, 1 open as listed in signoff/pending, 0 failed

``check-mutants-seq`` ended with the result that its row quotes, ``mutants: 3
proved (0 21 30), 0 differ, 2 undecided (22 27), 0 not run``, with 22 and 27
stopped at 269 s and 287 s, so it counts as open. Its steps are listed below by
lane, with the second of the run at which each started and its wall time
(``build/ci/steps.txt``). The flow's 594 s include both levels through GDS, views
and pictures, and the routing gate.

========  ============================  ========  ========  ========
Lane      Step                          Verdict   Start s   Wall s
========  ============================  ========  ========  ========
FLOW      ci-flow                       PASS      0         594
RTL       ci-front-dlp_top_175          PASS      0         658
RTL       check-mutants-seq             OPEN      658       656
RTL       ci-front-dlp_part_175         PASS      1314      104
RTL       check-mutants-seq-part        PASS      1418      164
RTL       check-mutants-seq-bad         PASS      1582      2
RTL       check-mutants-seq-part-bad    PASS      1584      4
BENCH     ci-gate-bad                   PASS      0         1
BENCH     ci-listed-bad                 PASS      1         1
BENCH     check-scan-order              PASS      2         1
BENCH     check-scan-order-bad          PASS      3         0
BENCH     ci-tb-cases                   PASS      3         1421
LEVELS    ci-early-dlp_top              PASS      594       79
LEVELS    ci-early-dlp_part             PASS      673       16
LEVELS    equiv                         PASS      689       18
LEVELS    equiv-release                 PASS      707       57
LEVELS    equiv-release-bad             PASS      764       3
LEVELS    check-test-mode-reset         PASS      767       25
LEVELS    check-test-mode-reset-bad     PASS      792       24
LEVELS    tb-part-run                   PASS      816       42
LEVELS    tb-part-slots                 PASS      858       135
LEVELS    tb-random-start               PASS      993       136
LEVELS    lost-case                     PASS      1129      37
LEVELS    lane-choice                   PASS      1166      77
LEVELS    lane-trace                    PASS      1243      30
LEVELS    lane-trace-case               PASS      1273      31
LEVELS    check-store-release           PASS      1304      14
LEVELS    check-store-release-bad       PASS      1318      12
LAYOUT    check-floorplan               PASS      594       3
LAYOUT    check-floorplan-bad           PASS      597       8
LAYOUT    check-layout                  PASS      605       6
LAYOUT    check-layout-bad              PASS      611       10
LAYOUT    check-view                    PASS      621       58
LAYOUT    check-view-bad                PASS      679       3
LAYOUT    check-scan-sim                PASS      682       7
LAYOUT    check-scan-sim-bad            PASS      689       27
LAYOUT    check-xprop                   PASS      716       7
LAYOUT    check-xprop-bad               PASS      723       13
LAYOUT    lost-run                      PASS      736       470
========  ============================  ========  ========  ========

4 Checksums
===========

``make handoff`` ran within r62's ``make signoff`` and wrote the checksums below
(``build/handoff/SHA256SUMS``). The constraints are the 175 MHz grade's.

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
   a3b1539c4de15f044999664dba25935956538243791835cad91d4053e49c076f  dlp_top/dlp_top.gds
   fa18af74aeb791cfb7d638fa0b1992d673be54cf933c33d3de76ade1d2d8d90f  dlp_top/dlp_top.lef
   bf49c9ce2bab6b36c13f4681d2d5206d0f87b51fdaa6ffd7e4f5c4288cd01885  dlp_top/dlp_top.v
   849022a94534d36bd87116b14d221dbfa9453a4e47678c00d2fe98a184baa876  dlp_top/dlp_top_power.v
   13fafe2b18e7d269fd7c22cdfd36107cd095835e56491662d503e4859269c943  dlp_top/dlp_top_slow.spef
   98dbf8ce3d607e8db07279931fe9b93a5039d1324857e8a6b65e5768fb703c2c  dlp_top/dlp_top_typ.spef
   618f8e80b4a2dc2f69c4d801d5336b712e1a243f8ef751a0e77536513987583b  dlp_top/dlp_top_fast.spef
   3bd2ff14974301e4d9fde34ed9b279e07876b281d89fe6528f77e7e8601037ea  dlp_top/dlp_top_func_slow.sdc
   7f3dba03a2a217363c8681ddb8c57c1dbfd72c0906476a9fc7ae46fa4896aa4d  dlp_top/dlp_top_func_typ.sdc
   6768923b63947a0abed7f181a7b203d4a4d2da33aa343b8a9c3e6f275952fa82  dlp_top/dlp_top_func_fast.sdc
   761b2d80266e6e2cc4ebe3b1d79b9626ab4a4b5fec829881c75a6ebc971fcc21  dlp_top/dlp_top_shift_slow.sdc
   a875de8832f093a88e2de8c4cdc2b41fbf2761c231265813979934e92a7ce4c4  dlp_top/dlp_top_shift_typ.sdc
   9923655582df7e6bbb781330b98c14bda49a2b730456341003feae1a66ad6424  dlp_top/dlp_top_shift_fast.sdc
   8d2a67e91b47c4830046976b6afc5a0a39dba71401db4c1c98539c86058e5125  dlp_top/dlp_top_slow.lib
   d07738d3c988de5e657055e46314533f735e123faa2d178b68e65db8e4d74fb4  dlp_top/dlp_top_typ.lib
   3ece6704f1c92f578bef9cc238892fe2646b95f1731206cc5dc62a2fb6187652  dlp_top/dlp_top_fast.lib
   012880629e98d35965c9a933ad35c825deb6be911e8e26d69266d1f35549bda7  dlp_top/dlp_top_shift_slow.lib
   2bcb2534b9a338495ad5692916fe57ed76d2eebd9169a5e75b637cf80c39b722  dlp_top/dlp_top_shift_typ.lib
   3f2cbbcd637e4277767df2060a42947fe23d2e421669e7881f405b081e5af837  dlp_top/dlp_top_shift_fast.lib
