=====================================
Tile core sized from the placed area
=====================================

The first tile floorplan used the plan's 7,649 um2 L core (89 x 130 um box,
42 x 92 um notch). At the first synthesis the tile mapped to 26,960 cells at
B = 24, nearest the planned 26,000, so B stayed at 24.

::

    tme_tile first synthesis: 26,960 cells, 4,193.9 um2
    After the scan swap and taps at the floorplan: 4,768.0 um2 in the 7,648.7 um2 L core = 62.3%

The result store (see the throughput record) then added 1,332 flops, and the
same core reached 71.3% after placement. The L was therefore sized from the
placed area for 52% at placement: a 102 x 150 um box with a 48 x 100 um notch
(31.4% of the box) and an L core of 10,427 um2 of rows.

=====================  ============  ============  ============
Floorplan              Cells         Utilization   Setup at SS
=====================  ============  ============  ============
89 x 130, first RTL    26,960        62.3% (fp)    +104.2 ps
89 x 130, with store   29,691        71.3%         +109.6 ps
102 x 150, with store  29,817        52.6%         +23.9 ps
=====================  ============  ============  ============

Setup is given at placement with ideal clocks, SS corner, 5% derate and 27 ps
uncertainty. The last row's worst path ends at ``ent_last_ready``, whose result
count logic came with the review fixes of commit 9252eab.
