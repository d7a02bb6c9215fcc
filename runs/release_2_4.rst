===========
Release 2.4
===========

Release 2.4 hands over the top's layout of run r68, built from a clean clone of
commit 66cea16, and the partition's layout of release 2.3, which r68 rebuilt byte
for byte. Its verdicts and figures are recorded in ``r67_r69_release_2_4``; the
runs with ``--release`` did not end within the session. ``make handoff`` ran
within r68's ``make signoff`` and wrote the checksums below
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
   781a45b5a751d7574401eb2f29bf42b2d280376cf40898b3b6d792ad6505405d  dlp_top/dlp_top.gds
   b11d143625918256d99eb28cafc194eceab8cef4b708dfc902830346adedd86d  dlp_top/dlp_top.lef
   6e8e50b67de994b4d63f7572da52b568067a358047b7fb8487c9a5a6c6d43ca9  dlp_top/dlp_top.v
   d625beb96edb95aadcdf695ce1352272b96c393298997508aa4403ae617669dc  dlp_top/dlp_top_power.v
   a21992f9a1c818736ea91baaa2947fa868b7f77be14f66887b530e25796ff7b6  dlp_top/dlp_top_slow.spef
   bfbfeb9f75020d43e2e86d63958480b0abbfbefe24e942d6bbda367160560afc  dlp_top/dlp_top_typ.spef
   10221589f82dfcdb116a56793b7435ea6bc99fefdd6b79a89a92cea4ae048c8c  dlp_top/dlp_top_fast.spef
   f40748b0eb1828c127cb47a3c1faf94f004b372cb0153e48b1650621d04075ff  dlp_top/dlp_top_func_slow.sdc
   2cf46158c207e71656ab7eb97263e86170f4315b18c6abe0e1d64ad3a859758d  dlp_top/dlp_top_func_typ.sdc
   ef974c1eb52eee074b15b504e05a7557c478591e230953115ce30fbddd69bc80  dlp_top/dlp_top_func_fast.sdc
   f6ef32d5973bbdf3b23ce28ebe8beaf1511cddaabaaa76998e6f619c5abe4887  dlp_top/dlp_top_shift_slow.sdc
   417b85f2dbb960bdd224442eb7b827c8030f6596dfc9db2043e9f83462a6cdcf  dlp_top/dlp_top_shift_typ.sdc
   5b01fb8bc304721807f9cb8c2c043dc9f2f9e4ddfbc4be69b7f40dcb263a121e  dlp_top/dlp_top_shift_fast.sdc
   4ece92e9d2dafe9237384fd6b311c454cc0298004d48110284f75c95285c0ee1  dlp_top/dlp_top_slow.lib
   3316e5ed6cafd63a0d1ee6885f750639374ccfb910ce94afdebd5f86ea7ed877  dlp_top/dlp_top_typ.lib
   a6c9c39cc1fcfd8e343a01fb602be26c171ac72d713d2c18e11debd535a1542b  dlp_top/dlp_top_fast.lib
   198810edf316262f878efa8b3879d828910d4d4ba1a8676be70d55f9ae6f81bf  dlp_top/dlp_top_shift_slow.lib
   703057734681d94b271b3fccde0804ee806407a0f0f08b9527cef2d3943ac024  dlp_top/dlp_top_shift_typ.lib
   89905350adf966663184e3bcf6f37e817eb22af28bc6b46b0b4c23a5844543e7  dlp_top/dlp_top_shift_fast.lib
