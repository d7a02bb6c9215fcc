====
Runs
====

Every run that decided something is listed below, with a record of its own. Each
run built both levels from the RTL in a clean build folder at eight threads
(six for r02 and r03). Setup is the worst slack at the slow corner and hold the
worst at the fast corner, both from sign-off's timing where the run was signed
off and from the flow's own timing otherwise (marked flow). Overflow counts the
global route's gcell edges over their tracks, DRC the router's violations on the
routed database.

=====  =======  =====  ==========  ============  ========  ============  ========  ===  ========  ==============================
Run    Commit   Level  Reached     Setup (ns)    TNS (ns)  Hold (ns)     Overflow  DRC  Die mm2   Record
=====  =======  =====  ==========  ============  ========  ============  ========  ===  ========  ==============================
r01    80aa7a4  part   sign-off    +0.078        0         +0.043        0         0    0.732     ``r01_first_full_pass``
r01    80aa7a4  top    sign-off    -0.288        -0.62     met           0         0    5.31      ``r01_first_full_pass``
r02    tree     part   GDS         +0.298 flow   0         +0.038 flow   0         0    0.789     ``r02_r03_hold_and_crossbar``
r02    tree     top    GDS         +0.114 flow   0         +0.066 flow   0         0    5.69      ``r02_r03_hold_and_crossbar``
r03    tree     part   timing      +0.400        0         +0.049        0         0    0.789     ``r02_r03_hold_and_crossbar``
r03    tree     top    timing      met           0         met           0         0    5.69      ``r02_r03_hold_and_crossbar``
r04    3a6f3bd  part   sign-off    +0.617        0         +0.017        0         0    0.814     ``r04_r07_clock_hold``
r04    3a6f3bd  top    GDS         -0.002 flow   -0.002    +0.054 flow   0         0    5.88      ``r04_r07_clock_hold``
r06    685ff97  part   sign-off    +0.617        0         +0.017        0         0    0.814     ``r04_r07_clock_hold``
r06    685ff97  top    sign-off    +0.086        0         +0.078        0         0    5.88      ``r04_r07_clock_hold``
r08    7f43ee8  part   sign-off    +0.617        0         +0.017        0         0    0.814     ``r08_r09_release_and_fe_lag``
r08    7f43ee8  top    GDS         +0.035 flow   0         +0.049 flow   0         0    5.88      ``r08_r09_release_and_fe_lag``
r09    2140665  top    sign-off    +0.101        0         +0.046        0         0    5.88      ``r08_r09_release_and_fe_lag``
r10    tree     top    GDS         +0.009 flow   0         +0.024 flow   0         0    5.88      ``r10_r20_clock_closure``
r11    tree     top    GDS         +0.278 flow   0         +0.022 flow   0         0    5.88      ``r10_r20_clock_closure``
r12    tree     part   GDS         +0.380 flow   0         +0.041 flow   0         0    0.814     ``r10_r20_clock_closure``
r12    tree     top    GDS         +0.650 flow   0         +0.023 flow   0         0    5.88      ``r10_r20_clock_closure``
r14    tree     part   GDS         +0.463 flow   0         +0.061 flow   0         0    0.814     ``r10_r20_clock_closure``
r14    tree     top    GDS         +0.725 flow   0         +0.032 flow   0         0    5.88      ``r10_r20_clock_closure``
r16    tree     part   GDS         -0.269 flow   -2.98     +0.056 flow   0         0    0.814     ``r10_r20_clock_closure``
r17    tree     top    GDS         -1.803 flow   -28.0     +0.057 flow   0         0    5.88      ``r10_r20_clock_closure``
r18    tree     top    GDS         +0.204 flow   0         +0.050 flow   0         0    5.88      ``r10_r20_clock_closure``
r20    8d0ef51  part   sign-off    +0.339        0         +0.051        0         0    0.814     ``r10_r20_clock_closure``
r20    8d0ef51  top    sign-off    +0.664        0         +0.053        0         0    5.88      ``r10_r20_clock_closure``
r21    tree     part   sign-off    +0.162        0         +0.062        0         0    0.814     ``r21_r23_clock_gating``
r21    tree     top    sign-off    -0.279        -0.279    +0.075 flow   0         0    5.88      ``r21_r23_clock_gating``
r22    tree     part   sign-off    +0.162        0         +0.062        0         0    0.814     ``r21_r23_clock_gating``
r22    tree     top    sign-off    +0.575 flow   0         -0.054        0         0    5.88      ``r21_r23_clock_gating``
r23    66b151d  part   sign-off    +0.162        0         +0.062        0         0    0.814     ``r21_r23_clock_gating``
r23    66b151d  top    sign-off    +0.042        0         +0.018        0         0    5.88      ``r21_r23_clock_gating``
r25    tree     top    timing      +0.456        0         +0.021        0         0    5.88      ``r25_r32_release_1_2``
r26    tree     top    timing      +0.188        0         +0.021        0         0    5.88      ``r25_r32_release_1_2``
r27    tree     top    timing      +0.044        0         +0.020        0         0    5.88      ``r25_r32_release_1_2``
r28    tree     top    timing      +0.401        0         +0.021        0         0    5.88      ``r25_r32_release_1_2``
r29    tree     top    sign-off    +0.338        0         +0.008        0         0    5.88      ``r25_r32_release_1_2``
r30    0b5696f  part   sign-off    +0.162        0         +0.062        0         0    0.814     ``r25_r32_release_1_2``
r30    0b5696f  top    sign-off    +0.338        0         +0.019        0         0    5.88      ``r25_r32_release_1_2``
r41    tree     top    GDS         +0.316 flow   0         +0.020 flow   0         0    5.88      ``r40_r48_release_1_3``
r45    tree     part   sign-off    +0.204        0         +0.022        0         0    0.814     ``r40_r48_release_1_3``
r45    tree     top    sign-off    +0.161        0         +0.021        0         0    5.88      ``r40_r48_release_1_3``
r45    tree     ECO    GDS         +0.436 flow   0         +0.020 flow   0         0    5.88      ``r40_r48_release_1_3``
r47    9d82c6b  part   sign-off    +0.204        0         +0.022        0         0    0.814     ``r40_r48_release_1_3``
r47    9d82c6b  top    sign-off    +0.161        0         +0.021        0         0    5.88      ``r40_r48_release_1_3``
r47    d865072  ECO    sign-off    +0.062        0         +0.021        0         0    5.88      ``r40_r48_release_1_3``
r49    6fa985d  part   tree        -0.613 flow   -25.97    +0.032 flow   n/a       n/a  0.814     ``r49_r52_release_2_0``
r49    6fa985d  top    tree        -0.153 flow   -0.17     +0.040 flow   n/a       n/a  5.88      ``r49_r52_release_2_0``
r50    tree     part   sign-off    +0.369        0         +0.019        0         0    0.814     ``r49_r52_release_2_0``
r50    tree     top    sign-off    +0.105        0         +0.027        0         0    5.88      ``r49_r52_release_2_0``
r51    7ae465b  part   sign-off    +0.369        0         +0.019        0         0    0.814     ``r49_r52_release_2_0``
r51    7ae465b  top    sign-off    +0.131        0         +0.021        0         0    5.88      ``r49_r52_release_2_0``
r52    df9b90a  part   sign-off    +0.369        0         +0.019        0         0    0.814     ``r49_r52_release_2_0``
r52    df9b90a  top    sign-off    +0.131        0         +0.021        0         0    5.88      ``r49_r52_release_2_0``
r54    88d9404  part   GDS         +0.369        0         +0.019        0         0    0.814     ``r54_r57_release_2_1``
r54    88d9404  top    GDS         +0.131        0         +0.021        0         0    5.88      ``r54_r57_release_2_1``
r55    88d9404  part   sign-off    +0.369        0         +0.019        0         0    0.814     ``r54_r57_release_2_1``
r55    88d9404  top    sign-off    +0.131        0         +0.021        0         0    5.88      ``r54_r57_release_2_1``
r59    29fa7cb  part   timing      +0.279        0         +0.066        0         0    0.814     ``r58_r62_release_2_2``
r59    29fa7cb  top    timing      +0.166        0         +0.011        0         0    5.88      ``r58_r62_release_2_2``
r60    34dc1cf  part   sign-off    +0.279        0         +0.066        0         0    0.814     ``r58_r62_release_2_2``
r60    34dc1cf  top    GDS         +0.166        0         +0.011        0         0    5.88      ``r58_r62_release_2_2``
r62    89c993d  part   sign-off    +0.279        0         +0.066        0         0    0.814     ``r58_r62_release_2_2``
r62    89c993d  top    sign-off    +0.166        0         +0.011        0         0    5.88      ``r58_r62_release_2_2``
r64    9f8a5ac  part   sign-off    +0.279        0         +0.066        0         0    0.814     ``r64_r66_release_2_3``
r64    9f8a5ac  top    sign-off    +0.101        0         +0.040        0         0    5.88      ``r64_r66_release_2_3``
r68    66cea16  part   sign-off    +0.279        0         +0.066        0         0    0.814     ``r67_r69_release_2_4``
r68    66cea16  top    sign-off    +0.075        0         +0.021        0         0    5.88      ``r67_r69_release_2_4``
r71    6d86719  part   sign-off    +0.279        0         +0.066        0         0    0.814     ``r70_r73_release_2_5``
r71    6d86719  top    sign-off    +0.082        0         +0.025        0         0    5.88      ``r70_r73_release_2_5``
r74    tree     top    GDS         +0.043 flow   0         +0.023 flow   0         0    5.89      ``r74_r77_release_2_6``
r75    ec26c86  part   sign-off    +0.279        0         +0.066        0         0    0.814     ``r74_r77_release_2_6``
r75    ec26c86  top    sign-off    +0.025        0         +0.026        0         0    5.89      ``r74_r77_release_2_6``
=====  =======  =====  ==========  ============  ========  ============  ========  ===  ========  ==============================

Runs r02 and r03 ran from the work tree between two commits (``tree``); their
records say what they held. Run r05 was stopped at the top's clock tree stage
when r04's flat timing showed the clock fault that r06 mends. Run r07 rebuilt
r06's commit with the hold records of 422ff1b and gave byte-equal DEF and
netlists at both levels. In r09 the partition is r07's, whose layout r08
rebuilt byte for byte.

Runs r10 to r19 ran from the work tree while the clock network was rebuilt; their
record says what each changed. Runs r13, r15 and r19 are left out of the table: r13
and r19 each tried one change that the record describes, and r15 was stopped
after its partition. Run r20 holds the content
of commit 8d0ef51, from which the release was rebuilt (section 6 of its record).

Runs r21 and r22 ran from the work tree while the clock gates went through the
flow; their record says what each build changed, and the r22 top row is its last
build. Run r23 holds the content of commit 66b151d, its partition copied from r22.

``release_1_0``, ``release_1_1``, ``release_1_3``, ``release_2_0`` and
``release_2_1`` record the releases on the layouts of r20, r23, r47 and r51 (the
last two both on r51's): the sign-off verdicts, ``make signoff`` from a clean clone
and the checksums of the hand-off views.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, which the sign-off command compares on every run.

Runs r25 to r30 rebuilt the top from its placement or clock tree stage in one
build folder that started as a copy of r23's, and the partition in the same
folder stayed byte-equal to r23's; their record says what each changed. Runs
r25 to r28 were judged by sign-off's slack and electrical checks alone. Run r30
holds the content of commit 0b5696f. Runs r31 and r32 rebuilt release candidate
9cd674f and release commit 83ee405 from clean clones, byte-equal to r30
(``release_1_2``).

Runs r40 to r45 built release 1.3's base and its lane-enable change (level
``ECO``, the base top with the change) in one build folder that started as a copy
of r30's; their record says what each changed, and rows are given for the runs
whose figures it keeps. Run r45's folder was lost, and r46, a clean clone, was cut
off before it ended. Run r47 rebuilt both levels from an empty folder at commit
9d82c6b with r45's figures, and the change again at 1e4e2db, b381ea5 and
d865072; it holds the layouts of release 1.3. Run r48 rebuilt release commit
084c235 from a clean clone, byte-equal to r47 (``r40_r48_release_1_3``, section 8). The ECO's
figure in r45 is the flow's on nominal wires, which later proved 0.49 ns
optimistic on one path.

``r47_partition_views`` records r47's layouts timed again at the top on
partition views whose check arcs carry the partition's derates, against the flat
check. It placed and routed nothing, so it has no row of its own.

Runs r49 to r51 are those of release 2.0 at 175 MHz, whose setup and hold are
given at that grade; r51's layouts also sign off at 150 MHz (+0.403 ns and
+0.773 ns of setup). Run r49 took the folded RTL through the clock tree without
changes, at four threads in a folder of its own; overflow and DRC do not apply
to it. Run r50 rebuilt the levels from the work tree as each fix landed, and its
row is its last build. Run r51 built both levels from an empty folder at the
content of commit 7ae465b, whose layout inputs the later commits of its record
keep. Run r52 rebuilt release commit df9b90a from a clean clone, byte-equal to
r51; r53 rebuilt the layouts of commit bfcc663, whose store names two monitor
signals again, byte-equal as well, and has no row of its own.

Runs r54 to r57 are those of release 2.1, whose findings change no layout. Run r54
rebuilt every stage of both levels at the content of commit 88d9404 in a folder
that started as a copy of r53's, byte-equal to r51, and its setup and hold are
r51's sign-off figures on the same layouts; its flat timing and probes are those
of the record. Run r55 is ``make signoff`` from a clean clone of 88d9404, with the
record and release runs. Runs r56 and r57 are whole CI runs from clean clones of
the same commit; they rebuilt the layouts as well and have no rows of their own.

Runs r58 to r62 are those of release 2.2. Run r58 is the RTL work in the project's
folder: the bench, the ring slot runs and the sequential mutant check on the mended
RTL, with no layout. Run r59 built both levels from a clean clone of commit 29fa7cb
and ran the sign-off command's slack and electrical checks. Run r60 is ``make
signoff`` from a clean clone of commit 34dc1cf, stopped after the top's gate
simulation failed on the bench's shift test; its top row gives the timing of r59's
identical layouts. Run r61 rebuilt release 2.1 (commit 88d9404) at four threads,
byte-equal to r51, for the scan figures before the change, and has no row of its
own. Run r62 is ``make signoff`` from a clean clone of commit 89c993d, with the
record and release runs; its layouts are byte-equal to r59's and r60's. Run r63
is a whole CI run from a clean clone of commit 4092340; it rebuilt the layouts as
well and has no row of its own.

Runs r64 to r66 are those of release 2.3. Run r64 is ``make signoff`` from a clean
clone of commit 9f8a5ac, with the record runs, and the release runs in the same
folder on the release commit; its partition layout is byte-equal to r62's. Run
r65 is the RTL work in the project's folder: the bench at both periods, runs of
many seeds of the burst test, the ring slot runs and the sequential mutant check,
with no layout. Run r66 is a whole CI run from a clean clone of the release
commit; it rebuilt the layouts as well and has no row of its own.

Runs r67 to r69 are those of release 2.4. Run r67 is the RTL work in the
project's folder: the bench at both periods, runs of many seeds of the burst
test, the ring slot runs, the bench cases, scratch builds of the lane writer with
its thresholds as parameters, the urgent-class variant and the worst-case study
of ``checks/dry_bound``, with no layout. Run r68 is ``make signoff`` from a clean
clone of commit e072fab, stopped after its top's electrical check failed and run
again from commit 66cea16 with the ECO round's ``scan_en`` buffering; the rows
are the second run's, whose partition layout is byte-equal to r64's. Run r69 is a
whole CI run from a clean clone of commit 153ee5b; it rebuilt the layouts as well
and has no row of its own.

Runs r70 to r73 are those of release 2.5. Run r70 is the RTL work in the
project's folder: the bench at both periods, runs of many seeds of the burst
test, the ring slot runs, the bench cases, ``make tb-slots`` and scratch builds of
the writer and arbiter, with no layout. Run r71 is ``make signoff`` from a clean
clone of commit 6d86719 with ``--record``; its partition layout is byte-equal to
r64's. Run r72 is the ``--release`` runs in r71's folder on the release commit
c561746. Run r73 is a whole CI run from a clean clone of the release commit; it
rebuilt the layouts as well and has no row of its own.

Runs r74 to r77 are those of release 2.6. Run r74 is the work in the project's
folder: the bench at both periods, runs of many seeds of the burst test, the ring
slot runs, the bench cases, the idle-lane steal sweeps and trial layouts of the
top on the work tree with the outline of commit fb528cd, whose row is that of the
ECO stage. Run r75 is ``make signoff`` from a clean clone of commit ec26c86 with
``--record``; its partition layout is byte-equal to r64's. Run r76 is the
``--release`` runs in r75's folder on the release commit. Run r77 is a whole CI
run from a clean clone of the release commit; it rebuilt the layouts as well and
has no row of its own.
