===========
Release 1.3
===========

Release 1.3 is commit 084c235. It hands over the layouts of run r47 (record
``r40_r48_release_1_3``) with the views that ``make handoff`` builds from them:
the partition and the base top of release 1.2's function with spare cells, and
the top with the lane-enable change of the Rolleston-DLP Specification,
sections 4.1 and 15.4, made as a metal-only ECO on the base top's spares. The
top's hand-off views are those of the changed top. The release is rebuilt from
its commit by ``make signoff`` and ``make handoff`` in a clean clone with the
locked limits beside it. Releases 1.2, 1.1 and 1.0 stay buildable from commits
83ee405, 6684497 and bfb9294.

1 Verdicts
==========

Whole runs of the sign-off command on the layouts of r47, in ``build/``, ended as
listed below. The runs with ``--record`` wrote ``runs/signoff.csv``, and the runs
with ``--release`` applied the release bars.

=============  ================  ================  ==========================================
Level          ``--record``      ``--release``     Not applicable
=============  ================  ================  ==========================================
dlp_part       SIGNOFF PASS      SIGNOFF PASS      frozen, rebuilt, levels, faults
dlp_top        SIGNOFF OPEN      SIGNOFF FAIL      frozen, rebuilt, faults
dlp_top_lanes  SIGNOFF OPEN      SIGNOFF FAIL      rebuilt, faults
=============  ================  ================  ==========================================

Each top's open item is its mutant figure, 25 of 30 against 26 (Rolleston-DLP
Verification Plan, section 7.3), on the base RTL and on the changed RTL. The
release bars allow no open item, so each top's release run fails on that row,
with its other checks passed.

``make signoff`` ran from a clean clone of commit 084c235 (run r48), with an empty
HOME, an empty build folder, a clean environment and the locked limits beside it,
at eight threads. It rebuilt both levels and the lane-enable change with DEF,
routed and synthesized netlists byte-equal to r47, and ended without error in 134
minutes. Its results were::

   SIGNOFF PASS dlp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dlp_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN dlp_top_lanes (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   FLOORPLAN, UTILIZATION, CHANNELS, HOLD and TOPMETAL2 CHECK PASS (both levels, and the changed top)
   dlp_part: PASS, 0 failing items        (flat timing)
   dlp_top: PASS, 0 failing items         (flat timing, base top)
   dlp_top: PASS, 0 failing items         (flat timing, top with the change)
   dlp_top   scan       PASS 22 chains, longest 825
   dlp_top   xprop      PASS 528 cycles
   dlp_top: eqcheck on build/dlp_top/eco.v exited 0

The runs of the clone pass the record check, which the runs with ``--record`` in
r47 leave not applicable. ``make handoff`` in the same clone rebuilt all 38 views
in 6 minutes, the change list included, and every cross-check passed.

2 Figures
=========

The main figures of the sign-off runs are listed below.

=================================  ==============  ==============  ==============
Figure                             dlp_part        dlp_top         dlp_top_lanes
=================================  ==============  ==============  ==============
Setup slack, slow corner           +0.204 ns       +0.161 ns       +0.062 ns
Hold slack                         +0.022 ns       +0.021 ns       +0.021 ns
Power, workload run                14.70 mW        113.28 mW       113.53 mW
Static IR drop                     0.078%          0.107%          0.107%
Die area                           0.814 mm2       5.877 mm2       5.877 mm2
Synthesized cells                  10,372          35,016          35,203
DRC and LVS                        clean           clean           clean
=================================  ==============  ==============  ==============

3 Checksums
===========

``make handoff`` in the clean clone of r48 wrote the checksums below
(``build/handoff/SHA256SUMS``). The top's views are those of the top with the
lane-enable change. The GDS and SPEF headers carry the time they were written,
so their checksums differ between rebuilds; the other views of r47 and r48 are
byte-equal, and so are the SPEF files but for that line.

::

   2fc551ae0f1b389760dad8811f79b7238db980d16ea76a3a09f9d3070712f17a  dlp_part/dlp_part.gds
   69c5f6ab583ee8c3229333ae16b36f11d3950cd699546dece636e0850fcbb36b  dlp_part/dlp_part.lef
   3b56b76c6279d150f2205855e0b1b983ef13b6a8ff3a98a12cd7362a6c7faa3b  dlp_part/dlp_part.v
   07d624df2eb8e1308c4f6fa2b4ff5d19efe58db479a41ac483ff0834f3e7dbe6  dlp_part/dlp_part_power.v
   69cdaffabfc4550d3a62c49302a61f006ecad5f32025cd6c9070084a9edb2750  dlp_part/dlp_part_slow.spef
   95ea2a72d033ba24c99c943998b96940e93258677284472e56891d069ebbad4b  dlp_part/dlp_part_typ.spef
   ee38f16b086dcd366c6d6605e8dcff32df85465cd11550bc5860225945dbe543  dlp_part/dlp_part_fast.spef
   5b6492ef2b920663d293e879b7a755443bedd2dbc392086d0245ea5dfcde6a4a  dlp_part/dlp_part_func_slow.sdc
   9f0bcf28a581aae92be71c69b18d3418bded9afd3c73ff6bad45e588aeab394c  dlp_part/dlp_part_func_typ.sdc
   62cb50f35971d5168105127a91730d56b3c9eef3353d5e88f9efff9e86f8dd7a  dlp_part/dlp_part_func_fast.sdc
   9b55fc6734feabdfe23eff0dbba3fe3c2e051de68624e34a1f0280f72981e6c3  dlp_part/dlp_part_shift_slow.sdc
   106245b9a3a58a1569d81c104d09b27a6a3f4d56118d42fc73d4b375f69e7541  dlp_part/dlp_part_shift_typ.sdc
   b8bebd0904461ba8f3337b59492425e150051affde6192aa26a0cdb71d008a42  dlp_part/dlp_part_shift_fast.sdc
   2eecd837ff452ea6cfcc4d26c3b7e79f45ea1d2aad2f7000d948fd2a00739948  dlp_part/dlp_part_slow.lib
   def63d88136e6e1cbd8a26cd76f1ee4317ba0bbdcfab16344038d49461591c92  dlp_part/dlp_part_typ.lib
   5e0ed6b679b8d0f690a68b52fef8b197c549ba1a901e01230029f51daa71ca05  dlp_part/dlp_part_fast.lib
   256521482b2728a6aa6bbfa12662ad67c4e43922ef13cfac44e3e5d5eb30af49  dlp_part/dlp_part_shift_slow.lib
   8e47ac48cb192f14e30fe788b0c74ad9bfdbfacc7fe259d738f6fb98c6ceccb6  dlp_part/dlp_part_shift_typ.lib
   9d81aa37bd08b117494ba7c12f5483d2ee66e689f08663faf6ee3cb8033062c2  dlp_part/dlp_part_shift_fast.lib
   5b30bee6ff324e78a7413705474b37232f4be92634a2e9b582038c0c7070da89  dlp_top/dlp_top.gds
   00196977e7ce7a123367bab9fc9db660ff38c3b35c205b9b8cd1ed543b63f08d  dlp_top/dlp_top.lef
   8ad8c1fe3b3a5622c360d3fa0c8701976eac98af9f7d8284441da649779afa0a  dlp_top/dlp_top.v
   7032bfc379388eb808239d5d78204087468b3329316ed3790986e1e31aea8aeb  dlp_top/dlp_top_power.v
   117cf3fa83cc5dd350d8e6c204ae15eafc8c9c43520d2d36a62fd84787f93374  dlp_top/dlp_top_slow.spef
   733fdb1b8adeea4fdb07e4c26d63cebd4f90a38674c7bc33d8d5524fd9b27d66  dlp_top/dlp_top_typ.spef
   bbfaeea6d3e85c86c45d4b8b861fe0134cdb3129d75dcbfd97beafeabec9b0b7  dlp_top/dlp_top_fast.spef
   b33ba57f4c4be49fbcda560650089f22de53c951ff3716a5c1121707cda98451  dlp_top/dlp_top_func_slow.sdc
   0aaf06851ec5dfc9e23ad4fa07c2262e9ef35d0d8533721a10db15e46af20038  dlp_top/dlp_top_func_typ.sdc
   2bbeff9eb7f751cbf795268214e7ab05c4bf51daa23764ef6cf7dec22f2d9025  dlp_top/dlp_top_func_fast.sdc
   110c301697fb4f8daaa04c54fb19ea3883c3c2e61e6e9f8a944a28765801aa33  dlp_top/dlp_top_shift_slow.sdc
   b39ef9d94241fb01dedc96448553a55c113ae10b02baebc7f486650df7c1a783  dlp_top/dlp_top_shift_typ.sdc
   6eb868eb8374efcde1a3458929e682e0363fd8aa592a259b6e2ba94060a27ab2  dlp_top/dlp_top_shift_fast.sdc
   1bc452b5c3ecb72f4f737bd10427a891d5a5c1f0bc8f1b3fe68645ff1f89e49a  dlp_top/dlp_top_slow.lib
   9dafa1b6030932ba98d57e7d08c0b10947fed1d82b75209442d971535b404676  dlp_top/dlp_top_typ.lib
   a027f2a2d42e3ba511f7388190563a03e8137e2dd67bd8c5c74e8d618bb416f7  dlp_top/dlp_top_fast.lib
   06b0616e2f6f496c5737f9d94f983a89fb274484618f567635bfc2311a5d4cc8  dlp_top/dlp_top_shift_slow.lib
   cc6edfd1149dc4a70618258d13a3df8a17fbfde0f03b398938519276ecda4844  dlp_top/dlp_top_shift_typ.lib
   84c770932bc447941bc3d34b61366e3ce592d4babf72238263edf52f73351398  dlp_top/dlp_top_shift_fast.lib
