=====================================
Run r01: first full pass to GDS
=====================================

Both levels were built from a clean build folder with ``make layout`` at commit
80aa7a4 (flow of 45dc3b0), eight threads, and then judged by a whole
``signoff run`` at each level, the partition first. The testbench files were
being edited in the work tree while the top's sign-off ran, so the top's
``mutants`` and ``gatesim`` results of this run are not counted (see below).

.. image:: images/r01_dlp_top_route.png
   :width: 100%

1 Results
=========

The flow's own timing and the sign-off figures of both levels are listed below.

==================================  ================  ================
Figure                              ``dlp_part``      ``dlp_top``
==================================  ================  ================
Global route overflow (edges)       0                 0
Router DRC violations               0                 0
Setup WNS, flow, func slow          +0.169 ns         +0.191 ns
Setup WNS, sign-off, func slow      +0.078 ns         -0.288 ns
Setup TNS, sign-off                 0                 -0.62 ns (8 ends)
Hold WNS, sign-off                  +0.043 ns         met
Utilization, routed                 67.0%             63.8% (band)
Hold cells, own check               2.46%             2.47%
Die                                 0.732 mm2         5.31 mm2
==================================  ================  ================

Sign-off verdicts: the partition failed only on stale rows of the open-items
list and on ``gatesim`` (see below). The top failed ``slack`` and ``clocks``,
with every other failure a stale row.

2 Top setup miss on the crossbar
================================

The sign-off slack report of the top, func mode, slow corner::

   g_transport[1].u_transport.top_rd_data[54]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)  95.0 fF  slew 0.606
   rebuffer18171/X (sg13g2_buf_1)                                            164.1 fF  slew 1.039
   rebuffer18172/X (sg13g2_buf_1)                                            113.6 fF  slew 0.721
   remap18414/X (sg13g2_and3_2)                                              183.5 fF  slew 0.487
   g_lane[5].u_writer.slot_data[118]$_DFFE_PP0P_/D                                       -0.2878 slack

Each bit of a partition's read data fans out to all eight lane writers across
the band. Repair had left chains of ``buf_1`` on 100 to 200 fF. Sign-off takes
the slow corner with 12% more wire capacitance than the nominal rules that the
flow uses, and such weak drivers turn that into 0.48 ns. A slew limit of 0.5 ns
on data nets while the flow repairs was added, so that these nets get stronger
drivers (run r03).

3 Hold cells over the budget
============================

The flow's summary gave 1.75% and 1.15% hold cells, but the routed layouts held
2.46% and 2.47% against the limit of 2%. Setup repair also pads hold where the
tree has skew on purpose, and those cells were not recorded. Most hold fixes
were also not needed:

- 256 capture registers per partition, and about 850 partition hit pins at the
  top, were padded in shift mode, where scan_en holds every register on its
  scan input and the hits at the D pins are not sampled;
- the partition's hold margin of 0.1 ns for the SRAM inputs applied to every
  register;
- at the top, hold fixes inside setup repair used plain buffers, since delay
  cells were kept for hold repair alone (1,501 buffers at the clock tree stage).

The fixes are in run r02.

4 Open from this run
====================

- ``gatesim`` at the partition: with random initial state, every run stops at a
  bench assertion of the allocator before the first reset acts, since the bench
  starts with the resets released.
- The top's shift-mode port skew: the two clock-divider registers are clocked
  ahead of the root muxes, and in shift mode rst_n reaches them through the
  reset bypass. They are listed as registers clocked apart from r03 on.
- ``mutants`` and ``gatesim`` at the top: the latency run failed on the RTL as
  the mutant tool reads it. The bench was being changed in the tree during the
  run, so this is judged again in a later run.
- The top's ``drc`` and ``levels`` checks had not ended when this record was
  written.
