===========
Release 1.2
===========

Release 1.2 is commit 83ee405. It hands over the layouts of run r30 (built from
the content of commit 0b5696f, with its record in ``r25_r32_release_1_2``) with
the views that ``make handoff`` builds from them. Its RTL is that of release
1.1. It is rebuilt from its commit by ``make signoff`` and ``make handoff`` in a
clean clone with the locked limits beside it. Releases 1.1 and 1.0 stay buildable from commits
6684497 and bfb9294.

1 Verdicts
==========

Whole runs of the sign-off command on the layouts of r30, in ``build/``, ended as
listed below. The runs with ``--record`` wrote ``runs/signoff.csv``, and the runs
with ``--release`` applied the release bars.

==========  ================  ================  ==========================================
Level       ``--record``      ``--release``     Not applicable
==========  ================  ================  ==========================================
dlp_part    SIGNOFF PASS      SIGNOFF PASS      frozen, rebuilt, levels, faults
dlp_top     SIGNOFF OPEN      SIGNOFF FAIL      frozen, rebuilt, faults
==========  ================  ================  ==========================================

The top's open item is its mutant figure, 25 of 30 against 26 (Rolleston-DLP
Verification Plan, section 7.3). The release bars allow no open item, so the
top's release run fails on that row, with its other 30 checks passed.

The first clean-clone run, r31, of candidate 9cd674f rebuilt both levels with
DEF, routed and synthesized netlists byte-equal to r30. Its sign-off runs passed
(dlp_part PASS, dlp_top OPEN on the mutant row), but its flat check stopped in a
clean folder, where make took a joined parasitics file for an extraction of the
top. Commit 83ee405 mends that rule, and the check then ran from empty in r31's
clone and passed, as did ``make test-flat``.

``make signoff`` then ran from a clean clone of commit 83ee405 (run r32), with an
empty HOME, an empty build folder and the locked limits beside it, at eight
threads. It rebuilt both levels with DEF, routed and synthesized netlists
byte-equal to r30, and ended without error in 50 minutes. Its results were::

   SIGNOFF PASS dlp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dlp_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   dlp_part: PASS, 0 failing items        (flat timing)
   dlp_top: PASS, 0 failing items         (flat timing)
   HOLD CHECK PASS dlp_top                (hold-cell records and area)
   dlp_top   scan       PASS 22 chains, longest 825
   dlp_top   xprop      PASS 528 cycles
   dlp_top: eqcheck on build/dlp_top/eco.v exited 0

``make handoff`` in the same clone rebuilt all 38 views in 3.7 minutes, and
every cross-check of both levels passed.

2 Figures
=========

The main figures of the sign-off runs are listed below.

=================================  ==============  ==============
Figure                             dlp_part        dlp_top
=================================  ==============  ==============
Setup slack, slow corner           +0.162 ns       +0.338 ns
Hold slack                         +0.062 ns       +0.019 ns
Power, workload run                14.70 mW        112.77 mW
Static IR drop                     0.084%          0.125%
Die area                           0.814 mm2       5.877 mm2
Synthesized cells                  10,372          35,132
DRC and LVS                        clean           clean
=================================  ==============  ==============

3 Checksums
===========

``make handoff`` in the clean clone of r32 wrote the checksums below
(``build/handoff/SHA256SUMS``). The GDS header carries the time it was written,
so the GDS checksums differ between rebuilds.

::

   7d95dde8f30d60312312c19e85fd67fffa3bcccd6096e50dd16322371e89eaed  dlp_part/dlp_part.gds
   d0cf94f196643751301b441099af35c483f6dd191474b470c05ab58ea49ca64b  dlp_part/dlp_part.lef
   458cf791b1087ca63713e7d2c7a16c399245eb8c5e08435104761b0dc4c9e6b7  dlp_part/dlp_part.v
   412f5bdf5806596d8fed9363b1d6587f98fac576bcd7f3533fde6b77d120557a  dlp_part/dlp_part_power.v
   eae7f0144faf836947df94dd8cb96d671bcc77d12a217a3c6f0423646e7d0899  dlp_part/dlp_part_slow.spef
   3f2194462ca2bcc9c3b628c70f2e35056768f88fa97b28bc1875cfa53a8cd77d  dlp_part/dlp_part_typ.spef
   22e4a8010410ea539be3ccb22a854bfa71575a6324e5623b3ea0f8113ceadc41  dlp_part/dlp_part_fast.spef
   536ea34c1427e9ea9dd232bfb7b18bb49c30cd26800019fd651bbfb547e2d7a7  dlp_part/dlp_part_func_slow.sdc
   8c8362f7347334bbb2c1d6efcd11a3e854f28948d313c11a6a7f938b604ceae1  dlp_part/dlp_part_func_typ.sdc
   6459db51dc2f6786a8cd220792b33f828511ef96a851cf86329980e2370a632e  dlp_part/dlp_part_func_fast.sdc
   a0755aecf69e00fd053944f6d7d74db066e660031c6e359fe7e76637237ec523  dlp_part/dlp_part_shift_slow.sdc
   cacbb41a91564821d511aabdfcb6c76c1c8d9df7cd38511e1053e32905014633  dlp_part/dlp_part_shift_typ.sdc
   24905f3bd5847105b93ec945f2196236da2270e700bcca205a5193875ce44879  dlp_part/dlp_part_shift_fast.sdc
   2e90425a559f2fd81293d07dfa0a257a31cbcdb06e132b462b52d852f0cb5b6e  dlp_part/dlp_part_slow.lib
   d81485f206b6a9e407e2888d5f176069fefbee607cd7f1ab8eb0c8fbf30eb1f1  dlp_part/dlp_part_typ.lib
   75d8057bfb4b841f5fc24abfd1d3c2c323dcf0c158ca422587c9442bcd4aef8b  dlp_part/dlp_part_fast.lib
   d4d959218325499c2faac5b7c65262937cd810137ce1189b89a24d74f5cb006e  dlp_part/dlp_part_shift_slow.lib
   df4191fbe5c47abf72900228c47c5e9ceed057f2240c7609c4e8acfc41f7e8b1  dlp_part/dlp_part_shift_typ.lib
   de8bcf47da405ae780381a825ccec19fb8160c850dbd7d4c1ab34562deb57c34  dlp_part/dlp_part_shift_fast.lib
   b855e9ae42ab53024d62130d4a9b5bf118e6e62ceddf55d48c6a0318a148a2c8  dlp_top/dlp_top.gds
   5290d1a5bd97c5741995afdd584e388a26e9f495457b1dea59071fff826ffb3d  dlp_top/dlp_top.lef
   370449c6fe72c5ebf8b191f1e4f66f357dc95fbbace52b5aec3d261ef0fbbece  dlp_top/dlp_top.v
   57c7802fb479b444802c530285490716f0bf5e8e9e06a5166b4a0754c2edbb0a  dlp_top/dlp_top_power.v
   6538412f94d2e376df886da9e4fdc2bf9a63a958a73a37b630a170a584783448  dlp_top/dlp_top_slow.spef
   914381601120c9e2f0c5a1fa567f061cd20d12aa3effdf6a1672fbf3eb49690a  dlp_top/dlp_top_typ.spef
   3279c4b8f47dc65c6aed0ed3b31ec49a1d64c3fb64b86a935af3a0d6caf45876  dlp_top/dlp_top_fast.spef
   ee777e9b4dc6db215fa21ea733e2146fc494b573014ad7755a4136e9b12f3fde  dlp_top/dlp_top_func_slow.sdc
   6ce2560ad943775e58e529da3b21ff234b32a529b861e3cd10dfce57085471d9  dlp_top/dlp_top_func_typ.sdc
   184dd45a1ed39ed9c89ffa70154e39d219a25ffb49a9e16913a3f30baa087cfe  dlp_top/dlp_top_func_fast.sdc
   d2e2c680fdcb36fd8c04386c8e29829da817c49bc68f6a20dd9437fc1aabc8d3  dlp_top/dlp_top_shift_slow.sdc
   522ab2c33b7f125ebe6f98b54091311311399ff585393948b2723369234e3cc0  dlp_top/dlp_top_shift_typ.sdc
   dd4301e615a25120f3eba0d004947aec51e609a3b66c1bf37c0c1b1add6cb28a  dlp_top/dlp_top_shift_fast.sdc
   583c4d3a77e10a8b9f57df431ccb6a866426691e36a52c82f52578329cf40545  dlp_top/dlp_top_slow.lib
   c236efe4cd7bd61d48f4215e8531c3a8be4379054ea34ccdd2c9aacf1dbfe0a1  dlp_top/dlp_top_typ.lib
   d343b7912c402f6b17ac1eb2920379d15495e051def955031f172738b8658241  dlp_top/dlp_top_fast.lib
   08661e3a38b5766f7068670442424772a9e5974f5f53dc1bd84cf5a09484f2b0  dlp_top/dlp_top_shift_slow.lib
   fa1d2c6a40f8934f583994221d8de9947d14e919ae19a037560ad66e0ea889c4  dlp_top/dlp_top_shift_typ.lib
   be491f257c10c68f44d2ac87ee2720daf39a071cb92ee164cb479cefc0ec55c0  dlp_top/dlp_top_shift_fast.lib
