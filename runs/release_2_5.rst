===========
Release 2.5
===========

Release 2.5 is commit c561746. It hands over the top's layout of run r71, built
from a clean clone of commit 6d86719, and the partition's layout of release 2.3,
which r71 rebuilt byte for byte. The commits between 6d86719 and c561746 change
documents, project checks, CI steps and the pending list, not the layouts'
inputs. Its verdicts and figures are recorded in ``r70_r73_release_2_5``.
``make handoff`` ran within r71's ``make signoff`` and wrote the checksums below
(``build/handoff/SHA256SUMS``).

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
   745fbf9a741f2eacbf68ce0808bf53bf3f94b7e2bbdee1921d0deb86314743d5  dlp_top/dlp_top.gds
   1cf798e187f6aa8e2ce8dd483dfecd2d8f2fbb650bcf9d02e26a9058fcdcd0c9  dlp_top/dlp_top.lef
   e5fffbdd7f25ed6caf49d0902bb2a647029ab90a0fd0d8cf25e2a1f386ca52ac  dlp_top/dlp_top.v
   48a89ce692dd237ea00778a1014dcd4dd6ffb150ff8768ce222f673fde139aed  dlp_top/dlp_top_power.v
   4d043041dbdeeec773dfe5baa3aa8374c6db77a1268ba7ff4a01f657a65d2267  dlp_top/dlp_top_slow.spef
   b71f7f1a349dc69c8564429e936a5ddc50dc2f79766fb0592f30dbf18cbc2f42  dlp_top/dlp_top_typ.spef
   1eb8ddfc3192d5a1639d1ebc21278fb8d2617c3efcd89617e9c4a0a8cf141d3f  dlp_top/dlp_top_fast.spef
   40b9debb6223db4fd9cabdcfb5dffe64bf9de7abedb35e1151c22b3206fd44b5  dlp_top/dlp_top_func_slow.sdc
   54717925a6d3e411d5d822f2b41227a9efe96abdc0fc2f13ad27b9658ee3e4f6  dlp_top/dlp_top_func_typ.sdc
   9b7ea919768bad2a782d02f4e9b9cc5e14a33566fa6be063e53971138465cdb7  dlp_top/dlp_top_func_fast.sdc
   45aa473f535aa00bfaa5ae8d84616d7ff5cdca87fa95e720686e60d8e398149a  dlp_top/dlp_top_shift_slow.sdc
   c8191ecbef7f1054a90540699755c522c32d0801d210a1f02e7d13bd9636aed2  dlp_top/dlp_top_shift_typ.sdc
   2caff8a7e54d1dabb95246a933e997ff513986b5ced47806364fe3adc8b60124  dlp_top/dlp_top_shift_fast.sdc
   1cd8f7f8c6a1f107ae5b3d8be244cd554401486169e17deb69e2f1807d6d1c43  dlp_top/dlp_top_slow.lib
   0c426cd34683a8cea32a8676fb8a4c03b0af92cfb321753346d4aa1e4241836e  dlp_top/dlp_top_typ.lib
   d7bb3c3cab818609b44e9de3155f9bb8703f35278aa68d19af9b09b8c185878d  dlp_top/dlp_top_fast.lib
   2f64d615f7f0d0f7794a561375a281c0e1cda607c8637ff1e29ea432bf2d4de8  dlp_top/dlp_top_shift_slow.lib
   e17c180b07402dfa975ba78fd67406e80de3c548aeabb190d472c3e8193fd92d  dlp_top/dlp_top_shift_typ.lib
   a90ff9bbb4c93cae0cad9363dfda2dfff88cbabf9202b86df1b2fd1e7241c13d  dlp_top/dlp_top_shift_fast.lib

The release runs of r72 gave SIGNOFF PASS for ``dlp_part`` and ``dlp_part_175``
and SIGNOFF FAIL for ``dlp_top`` and ``dlp_top_175``, on the mutant row alone
(24 of 30 caught against 26). The record runs of r71 gave SIGNOFF PASS for the
partitions and SIGNOFF OPEN for the tops. One whole CI run from a clean clone of
c561746 passed in 1,691 s (run r73), with ``check-floorplan``, ``check-layout``
and ``check-mutants-seq`` open as listed.
