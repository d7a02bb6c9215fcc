===============================
Rolleston-DLP Integration Notes
===============================

Rolleston-DLP is handed to chip integration as one hard block, ``dlp_top``. It
contains four placements of the hardened partition ``dlp_part`` (``u_part0`` to
``u_part3``) and the lane FIFO macros, and it runs from one supply. This datasheet
gives what the chip must provide at the block's pins and what it must respect over
the block's outline. The ports themselves are specified in Rolleston-DLP Interface,
section 1.

Every figure that comes from the layout is generated from the routed levels of one
run by ``make datasheet RUN=name`` and kept in ``integration_figures.rst``, whose
tables are included below. Each table names its run, and the sign-off reports that
it reads must have judged the same DEF and GDS. The prose gives rules and refers to
the tables for the figures.

1 Hand-Off Views
================

The Makefile builds every view from a clean checkout, and none of them is committed.
``make handoff`` writes the views of each level into one folder a level, checks them
against each other and against the level's own timing, and lists their checksums.
The views of each level are listed below.

===========  ==========================  ====================================================
View         Files                       Generator and contents
===========  ==========================  ====================================================
GDS          ``LEVEL.gds``               the level's final GDS; the top's holds its
                                         partitions and macros
LEF          ``LEVEL.lef``               abstract with pins, obstructions by layer and
                                         supply pins, written from the routed database
netlist      ``LEVEL.v``                 final netlist of the level
LVS netlist  ``LEVEL_power.v``           the same with supply connections; fill cells,
                                         which hold no devices, are left out
Liberty      ``LEVEL_CORNER.lib``        ``func`` at slow, typical and fast, each in a
                                         session of its own from the routed database, the
                                         ``func`` constraints without driving cells and
                                         that corner's parasitics
Liberty      ``LEVEL_shift_CORNER.lib``  the same for ``shift``. A clock created on
                                         several ports is written as one clock a port, so
                                         that ``clk_fe`` stays a clock pin. Ports held by
                                         case analysis in the mode have no arcs
SPEF         ``LEVEL_CORNER.spef``       slow, typical and fast: OpenRCX with the kit's
                                         pattern rules, capacitance scaled by 1.12, 1.00
                                         and 0.88; the
                                         top's without the partitions' wires
SDC          ``LEVEL_MODE_CORNER.sdc``   ``func`` and ``shift`` at each corner, stand-alone,
                                         with the reference arrivals resolved (section 10)
checksums    ``SHA256SUMS``              sha256 of every view above
===========  ==========================  ====================================================

The GDS and SPEF headers carry a fixed date, 1970-01-01 00:00:00 UTC unless
``SOURCE_DATE_EPOCH`` gives another, so a rebuild of the same layouts gives the
same checksums.

The kit also ships minimum, nominal and maximum rule sets derived for Magic. They
give 2.5 to 3.2 times the capacitance of the pattern rules and are not used
(Rolleston-DLP Specification, section 9.1). ``make handoff`` also reads each
stand-alone SDC back with the hand-off netlist and SPEF, and compares the worst
setup and hold of each mode and corner with those of the level's own constraints.
In shift mode the top's timing sessions read the partition's shift views, and the
check fails if any session reads a view of another mode or corner.

Flat timing across the hierarchy reads the top's SPEF with the partition's SPEF on
each of the four instances. The top's own timing views treat each partition through
its Liberty.

2 Outline and Pins
==================

2.1 Outline
-----------

The block is a long rectangle under the discriminator array, with the partitions in
a row along its north edge and the top's band of logic and lane FIFOs along its
south edge (Rolleston-DLP Specification, section 7).

.. include:: integration_figures.rst
   :start-after: .. begin outline
   :end-before: .. end outline

2.2 Pin map
-----------

The hits enter along the north edge in strip order from west to east, each
partition's hits and its ``fe_clk`` straight above it. Each lane leaves on the south
edge as one group of adjacent pins beside its FIFO. APB, clock, reset and scan pins
stand on the west edge, and the east edge has no pins. Every pin lies on the die
boundary and is reached from outside the outline. Inside the top, the partition's
hits and ``fe_clk`` face north, its neighbour ports face the adjacent partitions and
every other port faces the top's band on its south edge.

.. include:: integration_figures.rst
   :start-after: .. begin pins
   :end-before: .. end pins

3 Partitions in the Top
=======================

The four partitions are placed upright in one row, ``u_part0`` at the west end, each
under its own hit pins. The channels between them carry only wires and the neighbour
ports. The lane FIFOs are mirrored so that their pins face north to the lane
writers.

.. include:: integration_figures.rst
   :start-after: .. begin placement
   :end-before: .. end placement

4 Clocks
========

4.1 Clock entry
---------------

``clk_core`` enters at the southwest corner as the lowest pin of the west edge,
where the clock and reset unit stands. It runs at the periods of the constraints of
each mode (section 10). ``pclk`` enters beside it and is asynchronous to
``clk_core``. The block divides ``clk_core`` by four and by two at its root, so the
chip delivers no other clock. The divided clocks leave the block only in forwarded
form, ``fe_clk[p]`` from partition ``p``'s own ``clk_fe`` tree and ``lane_clk[k]``
as ``clk_link`` inverted beside lane ``k``. Both stop while ``rst_n`` holds the
block in reset (Rolleston-DLP Interface, section 3).

.. include:: integration_figures.rst
   :start-after: .. begin clock_pins
   :end-before: .. end clock_pins

4.2 Insertion delay and skew
----------------------------

The block's tree is measured from the ``clk_core`` pin of ``dlp_top`` to the clock
pins of every register, the partitions' registers included. The top's share is
measured to the ``clk_core`` and ``clk_fe`` pins of each partition, and the
partition's share from those pins to its registers. The hits and the lanes are timed
against the forwarded clocks at the block's pins, so their timing does not depend on
the block's insertion delay. The APB and scan ports are timed against ``pclk`` and
``clk_core`` at the block's registers (section 10), so the chip must count the
block's insertion delay of the table at each corner, or balance the block's clock
pins against its own registers by that much.

.. include:: integration_figures.rst
   :start-after: .. begin clock_tree
   :end-before: .. end clock_tree

.. include:: integration_figures.rst
   :start-after: .. begin clock_over
   :end-before: .. end clock_over

The figures of this section and of section 2 are those of release 2.3's layouts
(run r64) at the slow and fast corners. The trees and their insertion delays do not
depend on the grade.

5 Resets and APB at the Ports
=============================

``rst_n`` and ``presetn`` are active low. Each asserts asynchronously and is
released through its own synchronizer inside the block, so the chip needs no release
timing of its own. Both must be asserted together at power-up, and every clock must
run during each reset. Their minimum lengths are given in Rolleston-DLP Interface,
section 9.2. What each reset alone does at the ports, and the outcome of an APB
transfer that a reset cuts, are given in Rolleston-DLP Interface, sections 9.1 and
9.3.

The APB port takes at least two ``pclk`` cycles from ``psel`` to ``pready``, so
``pready`` rises only in the access phase. An access to a ``clk_core`` register
while that domain is in reset ends with ``pslverr`` and no effect. The APB inputs
and outputs are timed against ``pclk`` as section 10 lists. ``test_mode`` must be
held at 0 in ``func`` and at 1 in ``shift``, and ``scan_en`` at 0 in ``func``.

6 Hits and Lanes
================

The front end drives the hits of partition ``p`` against ``fe_clk[p]`` at the
block's pin, within the window of Rolleston-DLP Interface, section 3. The serializer
samples lane ``k`` on the rising edge of ``lane_clk[k]``, within the window of
Rolleston-DLP Interface, section 4. Both windows hold at the block's pins, so
chip-level routing must keep each group's data and its forwarded clock matched to
within the receiver's own margin.

7 Scan
======

The chains are stitched in the layout and join scan flops of one level only. The
top's own chains take ``scan_in[9:0]`` and ``scan_out[9:0]``, and each partition
chain has a bit of its own at the top. A lockup latch stands wherever a chain passes
from one clock tree to another (Rolleston-DLP Specification, section 11).

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Shift needs ``test_mode`` and ``scan_en`` at 1 and ``clk_core`` at the shift rate of
the ``shift`` constraints. ``test_mode`` puts every register on ``clk_core``, passes
both resets straight from their pins and holds the macros off. The block has no
capture mode of its own, and the SRAM macros' test ports are tied off.

8 Power
=======

8.1 Grid and supply pins
------------------------

The block has one supply, ``VDD`` and ``VSS``, which also feeds the macros' arrays.
In each level the Metal1 rails are strapped by TopMetal1, and Metal5 straps cross
the SRAMs' Metal4 supply pins. The partition's supply pins are its TopMetal1 straps,
which the top's TopMetal2 straps reach through vias. The top's supply pins are its
TopMetal2 straps, and the chip's grid must connect to them.

.. include:: integration_figures.rst
   :start-after: .. begin grid
   :end-before: .. end grid

.. include:: integration_figures.rst
   :start-after: .. begin supply_pins
   :end-before: .. end supply_pins

8.2 TopMetal2 over the block
----------------------------

The top's TopMetal2 straps run east to west over the whole width and stop short of
the west and east edges by the distance in the table below. The chip joins them at
either end with its own TopMetal2 straps of the same net, which reach into the
outline to meet them. The chip may run its own TopMetal2 over the block only east to
west in the gaps between the straps, and must never cross a strap. The kit's rule
TM2.bR then asks for a wider space beside a wide line, as the table below gives. The
project measures that rule on the merged GDS of each level, and the chip must keep
it on its own lines beside the block's straps and over the outline.

.. include:: integration_figures.rst
   :start-after: .. begin topmetal2
   :end-before: .. end topmetal2

8.3 Static IR drop
------------------

The static IR drop is limited per rail, and the limit is shared between the top and
the partition because their drops add. Each level is measured from its own supply
pins, the top from its TopMetal2 pins and the partition from its TopMetal1 pins. The
drop of the chip's grid up to the top's TopMetal2 pins comes on top and is the
chip's own budget.

.. include:: integration_figures.rst
   :start-after: .. begin ir_drop
   :end-before: .. end ir_drop

9 Keep-Outs and Routing Layers
==============================

The block uses every layer from Metal1 to TopMetal1 over its whole outline for its
own signals, clock trunks and grid. Chip-level wires must therefore not cross the
outline on those layers, and reach the pins from outside it. TopMetal2 follows
section 8.2. Inside the top, the channels between the partitions, the north strip
above them and the halos of the lane FIFOs carry placement blockages, and the
partition's abstract obstructs every layer up to TopMetal1.

.. include:: integration_figures.rst
   :start-after: .. begin layers
   :end-before: .. end layers

10 Constraints
==============

Each level has one constraints file a mode, ``func`` and ``shift``, written for the
level alone. They define every clock at the block's pins and at the root dividers,
the forwarded clocks at their ports, the variation, and every port delay against the
clock that times it. The port delays of the hits and the lanes are the front end's
and the serializers' windows at the block's pins, and the APB delays assume slow
control across the die.

.. include:: integration_figures.rst
   :start-after: .. begin sdc
   :end-before: .. end sdc

One layout serves both speed grades, and the constraints take the grade from
``DLP_GRADE``, 175 or 150 (Rolleston-DLP Specification, section 16). The port
timing that the chip sees at each grade is listed below. Only the clocks and the
bounds inside the block change with the grade.

====================================  ======================  ======================
Item                                  175 MHz grade           150 MHz grade
====================================  ======================  ======================
``clk_core`` period                   5.714 ns                6.666 ns
``fe_clk[p]``, ``lane_clk[k]``        22.856 ns, 11.428 ns    26.664 ns, 13.332 ns
periods
hits against ``fe_clk[p]`` at the     valid 9.3 ns after,     valid 9.3 ns after,
pins                                  held 1.0 ns             held 1.0 ns
lanes against ``lane_clk[k]`` at the  5.3 ns setup, 0.5 ns    5.3 ns setup, 0.5 ns
pins                                  hold                    hold
APB against ``pclk``                  10 ns each way          10 ns each way
scan ports, functional mode           40% of the period       40% of the period
====================================  ======================  ======================

At 175 MHz the forwarded ``lane_clk[k]`` rises about 0.95 ns after the lane's
output registers' clock edge, 0.45 ns of it behind the inverter, so that half a
lane period still holds the serializers' 5.3 ns. The lanes' hold margin at the
pins is then about 4.4 ns at the slow corner.

The hand-off's constraints of each mode and corner are these files with every delay
against the mean clock arrival written out against the reference register's arrival
at that corner, so they need no helper script. They are written for one grade, 175 MHz
unless ``make handoff DLP_GRADE=150`` names the slower one, with the grade's
periods and budgets as numbers.

The constraints leave to the chip the source latency of ``clk_core`` and ``pclk``
from the pads to the block's pins, the wires from the block's pins to the front end
and the serializers, and the pads themselves. The block's timing assumes the driver
and the load of the table at every port, so a larger load or a weaker driver must be
timed again at chip level.

11 Lanes Out of Service
=======================

From release 1.3 software can take lanes out of service through the register
``LANE_ENABLE`` at address 0x01C, for instance while a serializer or its link is
down (Rolleston-DLP Interface, section 7.4). Release 1.2 does not have the register
and ends every access to 0x01C with ``pslverr``. ``ID`` reads the same in both
releases, so a read of 0x01C tells them apart. It ends with ``pslverr`` in release
1.2 and returns the enables in release 1.3, 0xFF after a reset.

A lane is taken out of service in the following steps:

1. Read ``LANE_ENABLE``.
2. Write it back with bit ``k`` cleared. A write that would clear the last bit set
   ends with ``pslverr`` and changes nothing, because one lane must stay in
   service.
3. Once the write has ended with ``pready``, no crossing captured later is given
   to lane ``k``. Packets already given to it are still sent on it, whole.
4. Read ``BACKLOG[k]`` until it is 0. Lane ``k`` has then sent its last word and
   idles with ``lane_valid[k]`` low. ``lane_clk[k]`` keeps running, and the
   receiver of lane ``k`` may then be stopped.

A lane is put back in service in the following steps:

1. Start the receiver of lane ``k``, which must take ``lane_clk[k]`` and the words
   as before.
2. Read ``LANE_ENABLE`` and write it back with bit ``k`` set.
3. Crossings captured after ``pready`` may be given to lane ``k`` again. It starts
   from its drained backlog, so it takes most of the next packets, until its
   backlog meets the others' or its writer's queue is nearly full.

``rst_n`` puts every lane back in service, so software must write
``LANE_ENABLE`` again after each ``rst_n``. ``presetn`` leaves it unchanged. With
``k`` lanes in service the block sustains ``2k - 2`` clusters a crossing, 12 with
seven lanes against 14 with all eight, and above that rate packets are truncated
and ``TRUNCATED`` counts them (Rolleston-DLP Specification, section 4.1). The
ports, pins and timing of release 1.3 are those of release 1.2.

12 Estimates
============

The layout figures above are measured on the routed levels of the named run. The
following figures rest on estimates:

- Every macro figure at the fast corner, since the kit's fast SRAM Liberty is
  characterized at -55 C and stands in for the fast corner's -40 C
  (Rolleston-DLP Specification, section 5).
- The hold-buffer budget items and the wire and variation items of the timing
  budgets (Rolleston-DLP Specification, section 10).
- The partition's port budgets, which flat timing across the hierarchy checks
  but does not replace (Rolleston-DLP Specification, section 10.5).

Figures over their limits in the named run are listed in section 4.2 and stand as
open items of the project until a later run closes them.
