Match tile: resized L floorplan, clock tree and global route
============================================================

1. Cause
--------

The 24-entry result store added 1,332 flops to the tile, and the placed
cells (5,454 um2) filled 71.3% of the first 7,649 um2 L core, against the
specification's 52%. ``make tile-check`` failed on utilization:

.. code-block:: text

   check_floorplan: L core 7648.7 um2, cells 5453.7 um2, utilization 71.3%
   check_floorplan: FAIL utilization 71.3% outside 50 to 56%

The placer also left the east end of the upper arm empty, because the
target density (utilization plus 0.08) let it pack the cells towards the
side arm.

2. Fix
------

The bounding box is now 102 x 150 um with a notch of 48 x 100 um at the
south-east corner (31.4% of the box), which leaves a side arm 54 um wide and
an upper arm 50 um high. On the row grid the L core holds 10,427 um2. The
bank stands upright in the notch at (68.75, 4.032) in the tile's frame, R0,
with a 14.75 um gap to the side arm, and its ``rd_out[k]`` pins stay level
with ``ent_data[k]``. The pin plan is unchanged. The target density was set
to the utilization plus 0.03, which spread the cells to within about 5 um of
the upper arm's east edge.

The new output ``ent_last_ready`` takes an output budget of 330 ps with the
other bank controller outputs, and its pin is placed below the bank with the
other entry pins.

3. Results
----------

The table gives the figures before and after the resize. Setup and hold are
at the worst of SS and FF with estimated parasitics.

=====================  ===========  ===========  ===========  ===========
Figure                 Old L,       New L,       New L,       New L,
                       placed       placed       clock tree   global route
=====================  ===========  ===========  ===========  ===========
L core (um2)           7,648.7      10,427.3     10,427.3     10,427.3
Utilization            71.3%        52.6%        57.7%        58.0%
Setup WNS, flops (ps)  +109.6       +23.9        +29.5        +29.6
Hold WNS, flops (ps)   +5.2         +5.0         +5.9         +3.1
Setup TNS (ps)         0            0            0            0
Clock pin slew (ps)    ideal        ideal        91.1         101.9
SLVT cells             0            0            0            0
Cells (movable)        29,691       30,155       35,196       35,583
=====================  ===========  ===========  ===========  ===========

The clock tree runs from port ``clk`` through the 65 clock gates with
balanced levels. Register clock arrivals at SS lie between 471 and 562 ps
(median 512 ps), and hold repair at a 6 ps margin added 3,825 buffers,
most of them on scan shift paths between flops of different gated branches.
Global route finished without overflow, and repair there added 382 more
hold buffers.

.. code-block:: text

   [INFO RSZ-0046] Found 3290 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3825 hold buffers.
   check_floorplan: 16 chains of 541 to 542 flops
   check_floorplan: PASS

A trial with smaller sink clusters (12 sinks, 20 um) gave the same leaf
slews, a wider arrival spread (460 to 573 ps) and 4,217 hold buffers, and
was dropped.

4. Open items
-------------

Detailed routing, the final database, the GDS, the views and the whole
sign-off run had not finished when this record was written. The worst
clock pin slews (91 ps at SS on the lockup latches of chains 14 and 15 and
on ``ent_last_ready``, 74 ps on the gather buffer leaves) were not yet
measured at TT, where sign-off allows 60 ps. The clock insertion of about
510 ps at SS is taken by the top's tree from the tile's timing views.
