===========
Release 2.1
===========

Release 2.1 is commit 88d9404. It hands over the layouts of run r51 again, which
the release's clean clone (run r55) rebuilt byte for byte, with the views that
``make handoff`` builds from them: the partition and the top of release 2.0's
function, built for the 175 MHz grade and signed off against the limits of both
grades. The findings of release 2.0's review and their figures before and after
are recorded in ``r54_r57_release_2_1``. Releases 2.0, 1.3, 1.2, 1.1 and 1.0 stay
buildable from commits df9b90a, 084c235, 83ee405, 6684497 and bfb9294.

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 88d9404
(run r55), with an empty HOME, an empty build folder, a clean environment and the
locked limits beside it, at eight threads. It rebuilt both levels with
synthesized and routed netlists, DEF and GDS byte-equal to r51's, ran the sign-off
command on the four configurations with ``--record`` and then the project's checks
and the hand-off. The runs with ``--release`` followed in the same folder, on the
same layouts, each in a run of its own, since the command compares a release run's
figures with the record.

The runs ended as listed below. The runs with ``--record`` wrote the clone's
``runs/signoff.csv``, whose rows this record's commit carries, and the runs with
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
25 of 30 caught against 26, with the five survivors that no port shows named in
``signoff/pending`` (Rolleston-DLP Verification Plan, section 7.3). The release
runs' last lines were::

   SIGNOFF PASS dlp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlp_part_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dlp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL dlp_top_175 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``make signoff`` in r55 ended with ``make signoff rc 0`` after 6,869 s, with the
project's checks as below::

   FLOORPLAN, UTILIZATION, CHANNELS, HOLD and TOPMETAL2 CHECK PASS (both levels)
   dlp_part: PASS, 0 failing items        (flat timing at 175 MHz)
   dlp_top: PASS, 0 failing items         (flat timing at 175 MHz)
   test-flat: 11 bad inputs fail as expected, flat_sdc_error among them
   VIEW CHECK PASS dlp_part
   dlp_top   scan       PASS 22 chains, longest 825
   dlp_top   xprop      PASS 528 cycles
   dlp_top: equivalence of build/dlp_top/eco.v against the RTL exited 0
   HANDOFF CHECK PASS dlp_top, SDC CHECK PASS dlp_top, and 12 hand-off bad cases
   fail as they should

The clone's DEF, GDS, synthesized and final netlists of both levels are
byte-equal to r51's, and its record runs left ``runs/signoff.csv`` unchanged.

2 Figures
=========

The main figures of the sign-off runs with ``--record`` in r55 are listed below.
They equal release 2.0's (r51) but for the top's bench figures.

=================================  ==============  ==============  ==============  ==============
Figure                             dlp_part_175    dlp_part        dlp_top_175     dlp_top
=================================  ==============  ==============  ==============  ==============
Clock period                       5.714 ns        6.666 ns        5.714 ns        6.666 ns
Setup slack, slow corner           +0.369 ns       +0.403 ns       +0.131 ns       +0.773 ns
Hold slack                         +0.019 ns       +0.019 ns       +0.021 ns       +0.021 ns
Power, workload run                17.27 mW        14.80 mW        132.09 mW       113.47 mW
Static IR drop                     0.095%          0.081%          0.137%          0.117%
Die area                           0.814 mm2       0.814 mm2       5.877 mm2       5.877 mm2
Synthesized cells                  10,493          10,493          32,372          32,372
Placed cells                       15,929          15,929          52,780          52,780
Line and branch coverage           100%, 98.86%    100%, 98.86%    99.47%, 98.54%  99.47%, 98.54%
Mutants, all modules and control   29/30, 18/20    29/30, 18/20    25/30, 14/20    25/30, 14/20
DRC and LVS                        clean           clean           clean           clean
=================================  ==============  ==============  ==============  ==============

The top's branch coverage rose from 97.08% in r51 with the test-mode run, and its
mutant figure from 24 to 25 of 30 with survivor 12 caught. At 175 MHz the top's
bench, coverage and mutant checks now run, where r51 had them open.

3 Continuous integration
========================

One whole ``.ci/run`` passed from a clean clone of commit 88d9404 (run r57), with
an empty HOME and a clean environment, in 1,843 s of wall time, against 7,677 s for
release 2.0's serial CI and an aim of 30 minutes. Its summary was::

   ci: wall time 1843 s
   ci: 35 passed, 1 open as listed in signoff/pending, 0 failed

Its steps are listed below by lane, with the second of the run at which each
started and its wall time (``build/ci/steps.txt``). The flow's 1,011 s include
both levels through GDS, views and pictures, and the routing gate.

========  ============================  ========  ========  ========
Lane      Step                          Verdict   Start s   Wall s
========  ============================  ========  ========  ========
FLOW      ci-flow                       PASS      0         1011
RTL       ci-front-dlp_top_175          PASS      0         798
RTL       check-mutants-seq             OPEN      798       692
RTL       ci-front-dlp_part_175         PASS      1490      107
RTL       check-mutants-seq-part        PASS      1597      165
RTL       check-mutants-seq-bad         PASS      1762      2
RTL       check-mutants-seq-part-bad    PASS      1764      4
BENCH     ci-gate-bad                   PASS      0         0
BENCH     ci-tb-cases                   PASS      0         1693
LEVELS    ci-early-dlp_top              PASS      1012      124
LEVELS    ci-early-dlp_part             PASS      1136      23
LEVELS    equiv                         PASS      1159      27
LEVELS    equiv-release                 PASS      1186      74
LEVELS    equiv-release-bad             PASS      1260      2
LEVELS    check-test-mode-reset         PASS      1262      31
LEVELS    check-test-mode-reset-bad     PASS      1293      32
LEVELS    tb-part-run                   PASS      1325      55
LEVELS    tb-part-slots                 PASS      1380      164
LEVELS    tb-random-start               PASS      1544      112
LEVELS    lost-case                     PASS      1656      39
LEVELS    lane-choice                   PASS      1695      61
LEVELS    lane-trace                    PASS      1756      32
LEVELS    lane-trace-case               PASS      1788      31
LEVELS    check-store-release           PASS      1819      12
LEVELS    check-store-release-bad       PASS      1831      12
LAYOUT    check-floorplan               PASS      1012      8
LAYOUT    check-floorplan-bad           PASS      1020      28
LAYOUT    check-layout                  PASS      1048      9
LAYOUT    check-layout-bad              PASS      1057      18
LAYOUT    check-view                    PASS      1075      97
LAYOUT    check-view-bad                PASS      1172      3
LAYOUT    check-scan-sim                PASS      1175      8
LAYOUT    check-scan-sim-bad            PASS      1183      32
LAYOUT    check-xprop                   PASS      1215      8
LAYOUT    check-xprop-bad               PASS      1223      14
LAYOUT    lost-run                      PASS      1237      480
========  ============================  ========  ========  ========

The first whole run on the same commit (run r56) failed one step,
``check-mutants-seq-part``, while r55's sign-off runs loaded the machine (a load
average near 25): survivor 102's proof stopped undecided after 276 s of its 300 s
budget, where the whole check, 102 and 110, took 165 s to 195 s in the other CI
runs on this content. An undecided proof fails
that check, so the run failed (1,764 s, 34 passed, 1 open, 1 failed). The proof's
budget is wall time, so the check's result depends on the machine's load; this
stays listed in the verification plan, section 10. r57 ran after r55's make
signoff had ended, and the check took 165 s.

4 Checksums
===========

``make handoff`` ran within r55's ``make signoff`` and wrote the checksums below
(``build/handoff/SHA256SUMS``). Every one of the 38 views equals release 2.0's
(r51 and r52), since the layouts are the same and the GDS and SPEF carry a fixed
date. The constraints are the 175 MHz grade's.

.. code-block:: text

   eb280c78b7a17bfd1c9bdfc26d7c56a9efc1b7c79f3056ac08b16b2934b2a471  dlp_part/dlp_part.gds
   91ac020a2b9a89675f0ce6b229868fef5a28b57bcbd0811864fa74b4b0ea2e65  dlp_part/dlp_part.lef
   a17afdcd038d91e6872acd115e79b2b99a9e504095daa8d8027c9a08ebdd7c62  dlp_part/dlp_part.v
   a4ae2a044948e71279088f5400f72541c5a0d189accd7c481c53ebf73c43a3be  dlp_part/dlp_part_power.v
   72f24734e97810805b1bb4f70b41460a1e6cde132a7e1d3207dd1008ee0035fd  dlp_part/dlp_part_slow.spef
   23a6d1fb98aa922db99bed4cd8fe260e3dea21e37a2475b3d64566464a8220ef  dlp_part/dlp_part_typ.spef
   5ad03a2e699af851f0f86f4d665fb6bb7c9a14dcc5e37237024c08817851b5cc  dlp_part/dlp_part_fast.spef
   98abead1f0cee12129e3ed4c075051dc9a341f429bc0374c0e305833af673016  dlp_part/dlp_part_func_slow.sdc
   c1867ffec8a53e59eb3a5172c808a64e551f92551fa2d162f1df80da69b53394  dlp_part/dlp_part_func_typ.sdc
   3d882ff6c90cc7d958e85ee3a84e359d1659e7692bac838744e8b5324c7d5141  dlp_part/dlp_part_func_fast.sdc
   0d21196b5acc16899897d0d06307a8de813ea3a46aaf3d6c6f598fa29fd5abac  dlp_part/dlp_part_shift_slow.sdc
   4077f85ba3e7fe33af78e0a91eb700c06e463680db4398070529a4d1a2809b29  dlp_part/dlp_part_shift_typ.sdc
   b7d0733329b189418e94bc7fad51e9121aa59cdbfe11f419cdbbb02da22daa8b  dlp_part/dlp_part_shift_fast.sdc
   f416baa9f99b85a504e381788f109d49ba67674d7c32a09d645a4af20a8a6681  dlp_part/dlp_part_slow.lib
   c6be642e14b7b09949ff3e09b4c0b3506ddc5dc6195646f0f75e3eda7f49c0ed  dlp_part/dlp_part_typ.lib
   584e6f0c93114d2a8d722b244944f14cd588fc6e0b2f322b5d7fae2959cebbed  dlp_part/dlp_part_fast.lib
   16b219dedb5cb7db8a63bd9ef0ce119be6bf2dd7804cca10987b205f6b666c26  dlp_part/dlp_part_shift_slow.lib
   025a65dadc5a9b4f7da8c53594047ad6a5be37f973fcbb621ff59ccf5a742c07  dlp_part/dlp_part_shift_typ.lib
   ba00e7a8e7c8fe4a6776fe5c7b51449d808d02d184a144af4e829d29b37e2d40  dlp_part/dlp_part_shift_fast.lib
   75d63f5dff906ab030682911c3546b4b841ec7c62b4884404cd6e247dc63072f  dlp_top/dlp_top.gds
   db9d5e8eb6b62b7b046d2f4098adebb3253aa669f5dfe21bb7147171f1c6e136  dlp_top/dlp_top.lef
   a33c5f599e1d230bce22487d4e5cfeff59dcc58debff9f71fd91148b61ab0e57  dlp_top/dlp_top.v
   0568e3af7e1877450be24fa0be5ecbefdf1b764a00bc9c42c6cd6eb9040eafe4  dlp_top/dlp_top_power.v
   b35714490701b5ea628d8f431b22c64011e49c8a626e156a702002593e173d83  dlp_top/dlp_top_slow.spef
   5b44b5d20283128c2515fb0edfd47d51710162ec9a9967bdd7c492bee5dfda65  dlp_top/dlp_top_typ.spef
   03620d64318d3bb3d932a22d223fdd8b8a85101fbb0463464d7b11f8c423d188  dlp_top/dlp_top_fast.spef
   1ee106890a2887506be29f7fed7d922b02e6c3d107997dc91361ef150adc775c  dlp_top/dlp_top_func_slow.sdc
   f9073983e4fd65b8d170a629aa57af6157bd00ecef9ec41bdbc49e806a74e9e9  dlp_top/dlp_top_func_typ.sdc
   f4cf9b963a57acb464675bb1c4d41e4a8c7b951fb05b812872219610f18fa991  dlp_top/dlp_top_func_fast.sdc
   b0c9433cc3188d605762e0746f9b6936096f4f85fa2d0b4042faa268e7b79e0d  dlp_top/dlp_top_shift_slow.sdc
   61a01fadaac6442d001ef6e7dc8a4b259ff57990cce766ac9ec2f4bab95f84cc  dlp_top/dlp_top_shift_typ.sdc
   e0b19dc48fb33ebd0eacbe7b8ce9a1a79ba472961dff4ff90ddec58b785c2883  dlp_top/dlp_top_shift_fast.sdc
   9552ccb6d689c122887295f8eaa69339ce3eed46e039aa8649d7ae044ecc2d85  dlp_top/dlp_top_slow.lib
   cf0ce17e4a058de1629fa1ee432561946e1bdb0952e51e0ff15cfc69ac639930  dlp_top/dlp_top_typ.lib
   e60f95e785d0fcb7d7b52a453aa500617532f72fdbefe74654bd6c084df772fb  dlp_top/dlp_top_fast.lib
   13c05017da3e775391fdf3a259f0734556fbe39b7078a5ce49359c32b8603db6  dlp_top/dlp_top_shift_slow.lib
   e08a03adb5b7a3d178caf58a32de3c4c86190e28d9873402a32324f521c474c1  dlp_top/dlp_top_shift_typ.lib
   fa4e7916fd747dcb50cdebb962e6e98ca6c8cced5e1036f84e4600390eeb73aa  dlp_top/dlp_top_shift_fast.lib

