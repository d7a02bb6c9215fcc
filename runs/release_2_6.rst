===========
Release 2.6
===========

Release 2.6 is commit 22ff85c. It hands over the top's layout of run r75, built
from a clean clone of commit ec26c86, and the partition's layout of release 2.3,
which r75 rebuilt byte for byte. The commits between ec26c86 and 22ff85c change
documents, the pending list and records, not the layouts' inputs. Its verdicts
and figures are recorded in ``r74_r77_release_2_6``. ``make handoff`` ran within
r75's ``make signoff`` and wrote the checksums below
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
   e9990e03f0a85f62a8b4c6bc7ab32d711a585b45f0e98894d5564d38d67ca043  dlp_top/dlp_top.gds
   06dba0449b806039304e812ddf2df7f51abdad0779ba334c68ec66526c9097b9  dlp_top/dlp_top.lef
   863c2d1395a0d984abf0d5ea048753a59bfc9e583930d201192cee8a253b55ce  dlp_top/dlp_top.v
   2b5fd18a44e22df54403f1be9455f498ec79e7c2d858cc8f2297a881e33f5b62  dlp_top/dlp_top_power.v
   3cf60ce3ff50e6246e217d8dde734db58dffaa6fa2af4486c676dc7bdaa38bdc  dlp_top/dlp_top_slow.spef
   06aa53f4a6fcdbcb9aedcf8283958566434128dad6a9f70db6ccd4f1915a8951  dlp_top/dlp_top_typ.spef
   a28387383ab948b38d23ff1c28453641f0e3523122dc416ed1095a587cc2121d  dlp_top/dlp_top_fast.spef
   595af6368cf5e2d1a596ebce4e4a8f6fe82e3ce2ff4fdd393ebee15bc4405bc8  dlp_top/dlp_top_func_slow.sdc
   49b84384c6f74c60c9526a93d06ee522af54ba1ae573b436dcc6b5cc3a057983  dlp_top/dlp_top_func_typ.sdc
   bcd409a9eed62ed378d3b32c600f75021513b53976d2830726e592dff95cb52e  dlp_top/dlp_top_func_fast.sdc
   a75374a50be5da9166d225d9b591e73447e611f0c232eb72986b79bc54754116  dlp_top/dlp_top_shift_slow.sdc
   a89932311a8ca2e7418ac8fc17585a0098acc4ba0adceb151363a84838b93145  dlp_top/dlp_top_shift_typ.sdc
   b127d6c022e4bfeee5b7a823b616d7dad8384a3007c17d02041f1fd97e0dff32  dlp_top/dlp_top_shift_fast.sdc
   87f6dd45478a0211a0fd4260c6643fe5342bff2f4d374df4806f9483cc8aca18  dlp_top/dlp_top_slow.lib
   fbbc559fc32fcc353c790af1209cef346830edacf9b9d257d99358b8ef9c1665  dlp_top/dlp_top_typ.lib
   3128bb14b050fef7dcec0c28dbbdfa31d07bf17287781e2e3a9909355afe6ae4  dlp_top/dlp_top_fast.lib
   1972a89891b20cb27c1cee91760faee50a380bdcc5702226d82535e249058fd2  dlp_top/dlp_top_shift_slow.lib
   1bfea088518ad43d6d1aec981f1d6f3786894bf1ed1a4fc1852839a0a05a31f0  dlp_top/dlp_top_shift_typ.lib
   8a2f21553d9e44d1e3c3170ff3f138393bd3d2ee0fc84de2613c47eb1a6757bb  dlp_top/dlp_top_shift_fast.lib

The release runs of r76 gave SIGNOFF PASS for ``dlp_part`` and ``dlp_part_175``
and SIGNOFF FAIL for ``dlp_top`` and ``dlp_top_175``, on the mutant row alone
(24 of 30 caught against 26). The record runs of r75 gave SIGNOFF PASS for the
partitions and SIGNOFF OPEN for the tops. One whole CI run from a clean clone of
22ff85c passed in 5,755 s (run r77), with ``check-mutants-seq`` open as listed,
above the aim of 30 minutes.
