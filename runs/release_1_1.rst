===========
Release 1.1
===========

Release 1.1 is commit 6684497. It hands over the layouts of run r23 (built from
the content of commit 66b151d, with its record in ``r21_r23_clock_gating``) with
the views that ``make handoff`` builds from them. It is rebuilt from its commit
by ``git checkout 6684497``, then ``make signoff`` and ``make handoff`` in a
clean clone with the locked limits beside it. Release 1.0 stays buildable from
commit bfb9294.

1 Verdicts
==========

Whole runs of the sign-off command on the layouts of r23, in ``build/``, ended as
listed below. The runs with ``--record`` wrote ``runs/signoff.csv``, and the runs
with ``--release`` applied the release bars.

==========  ================  ================  ==========================================
Level       ``--record``      ``--release``     Not applicable
==========  ================  ================  ==========================================
dlp_part    SIGNOFF PASS      SIGNOFF PASS      frozen, rebuilt, levels, faults
dlp_top     SIGNOFF OPEN      SIGNOFF FAIL      frozen, rebuilt, faults
==========  ================  ================  ==========================================

The top's open item is its mutant figure, 24 of 30 against 26 (Rolleston-DLP
Verification Plan, section 7.3). The release bars allow no open item, so the top's
release run does not pass.

``make signoff`` ran from a clean clone of commit 33a56b6, whose flow built r23,
with an empty HOME, an empty build folder and the locked limits beside it. It
rebuilt both levels with DEF, routed and synthesized netlists byte-equal to
r23, and ended with an error. Its sign-off runs failed on ``record`` at both
levels and on ``mutants`` and ``levels`` at the top, because the recorded figures
and the open-item rows were committed after 33a56b6. Its project checks gave::

   dlp_part: PASS, 0 failing items        (flat timing)
   dlp_top: FAIL, 2 failing items         (flat timing: clock slew at two pins)
   HOLD CHECK FAIL dlp_top: 1 failed      (hold-cell records)
   dlp_top   scan       PASS 22 chains, longest 825
   dlp_top   xprop      PASS 528 cycles
   dlp_top: eqcheck on build/dlp_top/eco.v exited 0

No clean clone of the release commit itself was run.

2 Figures
=========

The main figures of the sign-off runs are listed below.

=================================  ==============  ==============
Figure                             dlp_part        dlp_top
=================================  ==============  ==============
Setup slack, slow corner           +0.162 ns       +0.042 ns
Hold slack, fast corner            +0.062 ns       +0.018 ns
Power, workload run                14.70 mW        112.94 mW
Static IR drop                     0.084%          0.130%
Die area                           0.814 mm2       5.877 mm2
Synthesized cells                  10,372          35,132
DRC and LVS                        clean           clean
=================================  ==============  ==============

3 Checksums
===========

``make handoff`` on the layouts of r23 wrote the checksums below
(``build/handoff/SHA256SUMS``). The GDS header carries the time it was written,
so the GDS checksums differ between rebuilds.

::

   3c5b782a2fabef93ab56016fd7d1b6809906d9946b6a5f9c06d88c5f09c4a5f6  dlp_part/dlp_part.gds
   d0cf94f196643751301b441099af35c483f6dd191474b470c05ab58ea49ca64b  dlp_part/dlp_part.lef
   458cf791b1087ca63713e7d2c7a16c399245eb8c5e08435104761b0dc4c9e6b7  dlp_part/dlp_part.v
   412f5bdf5806596d8fed9363b1d6587f98fac576bcd7f3533fde6b77d120557a  dlp_part/dlp_part_power.v
   a7506dbdf38adf901824e6501990d6a9ee691f080c48e6960347c794539967f0  dlp_part/dlp_part_slow.spef
   3d886e31e03bed383f52442ed19f68c9f66e48c30256db3da8c5cd71f7178045  dlp_part/dlp_part_typ.spef
   b221cd91404318cd60359bfec8226b692688763b778b4e9e36c06baadc45e098  dlp_part/dlp_part_fast.spef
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
   73bc5bfb13242505508e1647dbde0c40e094a9209c5c24ba2bfd591935098437  dlp_top/dlp_top.gds
   b6fc83c7b4593f62a93ecabb3cf6a591e664198d308695184dd533fdefdb215c  dlp_top/dlp_top.lef
   f570fb9081fc487f81db3a76de05e4b58a3b8732ae4c99a1c179f2565c3c5559  dlp_top/dlp_top.v
   772538fa7202c39f2e5a6d147c06190dd81c29e3b6c3ab54dbc842f5f7cf714c  dlp_top/dlp_top_power.v
   bea03f8af648eba46e4ed884a45ee5246705cafeeb890ec7b8217e55a04c9dbd  dlp_top/dlp_top_slow.spef
   39a6526fa98a2451aeb943d571e41e07a9bab08f7860ad3af6a1e57cd13801dd  dlp_top/dlp_top_typ.spef
   148a8e3c53086aac29e19df3e534c1b84ac0d76dcf8be39e6d81f39ca20967c7  dlp_top/dlp_top_fast.spef
   bddafd086d67f3d071097a1d221584ae258431e4d944226253baf945fe8d5d84  dlp_top/dlp_top_func_slow.sdc
   f12c90368de2a051cf182fac8823cfadbcabb97853e670b584d0f0185ae7fe45  dlp_top/dlp_top_func_typ.sdc
   6b9f0e770b0ca058acaaed821a08c2e5d6dbb24e9b4f5f987e9f9c238f084889  dlp_top/dlp_top_func_fast.sdc
   6d0dddcbd1b38e92cd26b2ec29e141f3374ace22051363f47ec0e56f5b4f5f36  dlp_top/dlp_top_shift_slow.sdc
   70a15c95920f33b91b70fadcb1b7f70f31068855a7c773350045ed5c95037455  dlp_top/dlp_top_shift_typ.sdc
   3480b76010b83244291ecbd1d20ac6a8baef5f71c4a1ba35f24672e23816fc68  dlp_top/dlp_top_shift_fast.sdc
   16b1b295b3b74238cd007b0c786759ad172c08cb6493d000fd5f2cd106b487e5  dlp_top/dlp_top_slow.lib
   e30da2e05919fb159194ae95b029fbe36091bf93629f98d5104dc97876304af6  dlp_top/dlp_top_typ.lib
   3dab0659647dc613e4dcc79d60e8e96a51155a264b1fe10b1ebab5cde53cb85f  dlp_top/dlp_top_fast.lib
   0184f9cea23e2883d0cb68db279feef6d17334ee13423e68bb7c2ca84ef00673  dlp_top/dlp_top_shift_slow.lib
   b6c92486b4def12ed17e4837332525e64e597bfeac027adf6b66078b327cef72  dlp_top/dlp_top_shift_typ.lib
   0cecb16a17fb03b09fea067e4b16c9c99b42140716b71e4d023edb209f04e76c  dlp_top/dlp_top_shift_fast.lib
