===============================================
Runs r02 and r03: hold cells and crossbar drive
===============================================

Both runs took both levels from RTL to GDS in build folders of their own, with
six threads, from the work tree between 80aa7a4 and 3a6f3bd. Run r03 holds
every change of 3a6f3bd, with the outline growth still at 1.14 (partition) and
1.11 (top). Run r02 is r03 without the slew limit on data nets. Sign-off ran
``slack``, ``clocks`` and ``electrical`` on r03 at both levels.

.. image:: images/r03_dlp_top_route.png
   :width: 100%

1 Changes
=========

Run r02 took the hold fixes that run r01 called for:

- every cell that repair names as a hold cell is recorded, from placement on,
  also those that setup repair adds;
- the SRAMs' hold margin applies at their clock pins alone, as 0.12 ns of hold
  uncertainty while repair runs, with 0.03 ns of margin for every other end;
- delay cells serve the hold fixes inside setup repair too;
- in shift mode, hold false paths from the hits (partition) and from the hits
  and APB inputs (top), which reach only D pins while scan_en holds every
  register on its scan input;
- the outline allows for the measured growth from synthesized to routed cells,
  and the partition pitch at the top rounds down to keep channels at 30 um.

Run r03 added a 0.5 ns slew limit on every net while the flow repairs.

2 Results
=========

The flow's figures on the routed layouts are listed below.

==============================  ==========  ==========  ==========  ==========
Figure                          r02 part    r02 top     r03 part    r03 top
==============================  ==========  ==========  ==========  ==========
Setup WNS, func slow            +0.298 ns   +0.114 ns   +0.430 ns   +0.033 ns
Hold WNS, func fast             +0.038 ns   +0.066 ns   +0.008 ns   +0.056 ns
Hold cells (share of cells)     0.31%       0.79%       0.53%       1.01%
Utilization, routed             61.2%       59.4%       63.9%       62.4%
Overflow, router DRC            0, 0        0, 0        0, 0        0, 0
==============================  ==========  ==========  ==========  ==========

Hold cells fell from 2.46% and 2.47% in r01 to well under the 2% limit. The
shift-mode exceptions removed most of them. In a trial of the partition's clock
tree stage just before r02, 512 of the 572 ends under the hold margin, counted
at both corners, were hits into capture registers in shift mode.

Sign-off on r03, slow corner, func mode::

   dlp_part  PASS  slack  42 of 42 items   setup_slack_ns=0.40004  hold_slack_ns=0.049306
   dlp_top   PASS  slack  48 of 49 items   (the one failure is a stale row of the open items)

The crossbar's setup miss of r01 (-0.288 ns) is gone at the top. The slew
limit costs area: the partition's routed cells grew by 7.6% from r02 to r03.
The outline growth was then set from r03's routed cells, to 1.20 at the
partition and 1.18 at the top, which is the state of 3a6f3bd.

3 Not run
=========

The whole sign-off was not run on r02 or r03, only the three checks above.
