===========
Release 1.0
===========

Release 1.0 is commit bfb9294. It hands over the layouts of run r20 (built from
the content of commit 8d0ef51, with its record in ``r10_r20_clock_closure``) with
the views that ``make handoff`` builds from them. The release is rebuilt from
its commit by ``git checkout bfb9294``, then ``make signoff`` and ``make handoff``
in a clean clone. This record gives the sign-off verdicts, the figures and the
checksums of the hand-off views.

1 Verdicts
==========

Whole runs of the sign-off command on the layouts of r20, in ``build/``, ended as
listed below. The runs with ``--record`` wrote ``runs/signoff.csv``, and the runs
with ``--release`` applied the release bars.

==========  ================  ================  ==========================================
Level       ``--record``      ``--release``     Not applicable
==========  ================  ================  ==========================================
dlp_part    SIGNOFF PASS      SIGNOFF PASS      frozen, rebuilt, levels, faults
dlp_top     SIGNOFF PASS      SIGNOFF PASS      frozen, rebuilt, faults
==========  ================  ================  ==========================================

``make signoff`` from a clean clone of commit 060592c, with an empty build folder,
ran for 29 minutes and ended without error. It rebuilt both levels with DEF,
netlists and the partition's timing views byte-equal to r20, and gave::

   SIGNOFF PASS dlp_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dlp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   dlp_part: PASS, 0 failing items        (flat timing)
   dlp_top: PASS, 0 failing items         (flat timing)
   dlp_top   scan       PASS 22 chains, longest 825
   dlp_top   xprop      PASS 528 cycles
   dlp_top: eqcheck on build/dlp_top/eco.v exited 0

The ``lock`` check is not applicable there, since no locked limits stand beside
the clone; in the project folder it passed at both levels. CI (``make ci``) from a
clean clone with an empty HOME at commit b655c1c passed 22 steps with none open
or failed, in 33 minutes.

2 Figures
=========

The main figures of the sign-off runs are listed below.

=================================  ==============  ==============
Figure                             dlp_part        dlp_top
=================================  ==============  ==============
Setup slack, slow corner           +0.339 ns       +0.664 ns
Hold slack, fast corner            +0.051 ns       +0.053 ns
Power, workload run                25.27 mW        190.36 mW
Static IR drop                     0.117%          0.135%
Die area                           0.814 mm2       5.877 mm2
Synthesized cells                  11,730          41,351
Clock slew at clock pins, typical  83.4 ps         85.8 ps
DRC and LVS                        clean           clean
=================================  ==============  ==============

The project's own figures are in the README's targets table and in the record
of runs r10 to r20.

3 Checksums
===========

``make handoff`` on the layouts of r20 wrote the checksums below
(``build/handoff/SHA256SUMS``). ``make handoff`` in the clean clone above gave the
same checksums for every view but the two GDS files, whose header carries the
time they were written.

::

   c93afd3534c81103521db27dbfd57e3aaeba1cf7bbd08012f48c33a94143dc20  dlp_part/dlp_part.gds
   e3a2c66f2dfba0e14f3bf72bf47227682efca1a7882b946dc78ffdc6ee271b06  dlp_part/dlp_part.lef
   1e47c5b70a79caab9da358d07cc0553cd02658a11b2f1a6478131a23b6f9c1de  dlp_part/dlp_part.v
   f23b46c9bd351e714e768ffb14e0c3f6fb508aed118b757aec09634c60aa4429  dlp_part/dlp_part_power.v
   c0101b385bde08a63fe556b0167144e6ffbc775c9056ef668e39d7dac633eebf  dlp_part/dlp_part_slow.lib
   84e998752c4c4fd00d5981380f892f6188af65668f7d2e3a82781d4a6eef33ce  dlp_part/dlp_part_slow.spef
   72a327c6fb24cd2fb4097d9f3ced13e68a97f491a70aadadfa2c4058b22d9450  dlp_part/dlp_part_typ.lib
   05daedee017b58f5560c5c532aba35191e71364f3e838975436f32053d09125b  dlp_part/dlp_part_typ.spef
   ca3afad8f23da529bc99ea340c92ee55a05f9bb2161b3552d8eacf1d799c53cc  dlp_part/dlp_part_fast.lib
   ac18e70e2b7e63ad773e5f5dc04fde1f8545530ce174cd452ab901d3dafbf7eb  dlp_part/dlp_part_fast.spef
   48eb7d42d7af25a34f05a842fc4b46c1c0309c5cbff29f453eb3f97753861309  dlp_part/dlp_part_func_slow.sdc
   d88ee0f4312cb21eea400ddf180534c8533910eaab02914df9dfc90c80cee021  dlp_part/dlp_part_func_typ.sdc
   c2bc74f5bde5cec93b5fda13fff1bef5abbc57f4e46f21153e5b72381d7b3c68  dlp_part/dlp_part_func_fast.sdc
   0b24a5c1a3b1fa6edc3c3048f575e88fb9be767cf68cf7d1e2c820993758798b  dlp_part/dlp_part_shift_slow.sdc
   6a94547cf468c88467b5b45f310e712cba571fa28866cd8d8fad0bcb593e3114  dlp_part/dlp_part_shift_typ.sdc
   87e774af75522e9d69e91bde1611640dcb3656c15b31cf7c8778d5f5c4d5979e  dlp_part/dlp_part_shift_fast.sdc
   1a38a21e97e7e7e146f678916b744274f84d48185b743155ed6fbcf68c2d33d7  dlp_top/dlp_top.gds
   718c9f9ed2366d8a802cab60b2b31c106820e64def06927026bdd0e599f55494  dlp_top/dlp_top.lef
   848563d5e0d486a1cfc0451330cee7d24a3388baa310cab659cbf6349442688e  dlp_top/dlp_top.v
   e8bf6b5aa07bb87456bf28d6b6c3edd2f2de16e85bef0787e482bf1cb63016e0  dlp_top/dlp_top_power.v
   276d5c333894f21352ebaaf0d2063d39cd0e0ca09d227947926a146bad35e5dd  dlp_top/dlp_top_slow.lib
   50a1d7a9d0245a4a37e86fd30fe54458ce5b76266c73c25e6f18a03ff6a8c88b  dlp_top/dlp_top_slow.spef
   d85ef9041d24250fa1e44d8fee0049763de70a77a882c468c895ec7c399702e1  dlp_top/dlp_top_typ.lib
   d3d3f83553b1c48dc249ea0d4becb92f5d03eb2cb59535586c3d5b80a92dcb4f  dlp_top/dlp_top_typ.spef
   201861a683e99e631eb5eb812ef0761ae6c28b69a8930ab689d1ac1f6a8cd629  dlp_top/dlp_top_fast.lib
   1836333f6486fb8c9e180de91ad519d622840842afbe77e2659cc6dbdbd77e4f  dlp_top/dlp_top_fast.spef
   f903ceee73546c4eb3a143920fe211b9b8da67259192a3cfa3a9a989ee40a2e2  dlp_top/dlp_top_func_slow.sdc
   11f4736cfa696dd0b2e78a9bb465efd2fdd896e86e12b3f910f36daa0a5093e0  dlp_top/dlp_top_func_typ.sdc
   b0bfa8cd4b9af16714bf62306c91d7df564c642c50e7488979a63a4a9d142151  dlp_top/dlp_top_func_fast.sdc
   0f79824d57c1be697bfdf6abfde14332ce72d2eed7b70535cc101ef0baf54edc  dlp_top/dlp_top_shift_slow.sdc
   bc4c83f93c3abe8867a65b266f9fb857a012108aa3b32dafff53292f1492f167  dlp_top/dlp_top_shift_typ.sdc
   ce313172bc90ea354c4d409d17874d520209ba13d76d7af0fea07b82bb3c8b5a  dlp_top/dlp_top_shift_fast.sdc
