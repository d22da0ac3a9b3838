Top: runs 17 to 19, judged at the clock tree and global route
=============================================================

1. Run
------

Run 17 takes run 16's placement (RTL of 48452d1, flow of e65baf2, the tile
of the ninth sign-off run) and runs the tree and global route again with the
flow of commit 8329292, on 4 threads (CPUs 0 to 3). It changes two things,
each from run 16's reports (runs/top_run16.rst, sections 4 and 8):

==================================  =========================================
Cause in run 16                     Change in run 17
==================================  =========================================
tiles 3 and 7 went from 20 ps       the tile pin step's tolerance is half a
below the latest tile pin to 22 ps  delay buffer's step (22 ps; one buffer
above it (one buffer moved a pin    moved a pin by 42.8 to 43.8 ps), and a pin
by 42.8 to 43.8 ps), and tile 6     that starts within its tolerance gets no
drifted out of its tolerance by     buffer in a later round
its neighbours' loads
the ECO's setup repair took the     the ECO repairs every violating endpoint
worst endpoint alone (RSZ-0099:     (``-repair_tns 100``), by sizing and
1 of 700), and left the banks'      swapping as before
write data, the result output and
the register read data short
==================================  =========================================

The run stops after global route: its placement predates the RTL change of
review row L15 and the tile's new result budget (sections 5 and 6), so its
detailed route would not be the layout to sign off. The figures judge the
two flow changes.

2. Clock tree
-------------

.. code-block:: text

   setup            SS     -88.0 ps  u_res_merge.mask[6]$_SDFFE_PN1P_/D
   hold             FF      +9.5 ps  u_bank2.u_ram/wd_in[0]
   setup TNS             -1716.4 ps
   [INFO RSZ-0032] Inserted 6958 hold buffers.

=====================  ==========  ==========
Figure                 Run 16      Run 17
=====================  ==========  ==========
Tile pins at SS        438 to 473  425 to 449
Spread of tile pins    34.8 ps     24.0 ps
Adjacent groups, SS    -23.9 ps    -17.7 ps
Adjacent groups, FF    -17.5 ps    -17.5 ps
Tile flops, mean, SS   -           836.0 ps
Top group, mean, SS    -           844.1 ps
Setup at SS            -135.7 ps   -88.0 ps
Setup TNS              -4.8 ns     -1.7 ns
Hold buffers           6,946       6,958
=====================  ==========  ==========

In the tile pin step, tiles 3 and 7 began 20.1 and 21.8 ps below the latest
pin (442.9 ps) and, within the new tolerance, got no buffer; tile 6 began
within it and kept its place. The worst path is the same as in run 16, tile
7's ``res_valid`` into the result merge's mask, now with tile 7's pin 46 ps
earlier (425.2 against 471.2 ps at SS).

3. Global route
---------------

.. code-block:: text

   Total          9826593       1369614           13.94%             0 /  0 /  0
   setup            SS    -135.6 ps  u_bank_ctrl7.scan_end[6]$_DFFE_PP_/D
   hold             FF      -6.0 ps  u_bank5.u_ram/wd_in[231]
   setup TNS            -17995.7 ps

=====================================  ==========  ==========
Figure at global route                 Run 16      Run 17
=====================================  ==========  ==========
Overflow                               0           0
Worst setup at SS                      -185.0 ps   -135.6 ps
Setup TNS                              -24.5 ns    -18.0 ns
Result merge, worst endpoint           -125.3 ps   above -78.6 ps
=====================================  ==========  ==========

The worst class at global route is tile 7's ``claim_pending`` to bank
controller 7 (scan end and scan word), as in run 16, where the ECO stage
took it off the list of the worst endpoints. The result merge is not among
the 40 worst endpoints of the clock group, whose last is -78.6 ps.

4. ECO repair on run 16's routed database
-----------------------------------------

The ECO stage's repair was run alone on run 16's routed database (its
extraction, design repair, setup and hold repair; no route), with the setup
repair of commit 8329292:

.. code-block:: text

   [INFO RSZ-0099] Repairing 700 out of 700 (100.00%) violating endpoints...
       final |       0 |     281 |        0 |      0 |   106 |    +0.0% | -104.047 |   -78363.4 |    -2331.2 |     71 | u_res_merge.mask\[6\]$_SDFFE_PN1P_/D
   setup TNS             -2427.6 ps

=====================================  ============  ============
Figure after the ECO repair            Run 16's ECO  Trial
=====================================  ============  ============
Endpoints repaired                     1 of 700      700 of 700
Worst setup at SS                      -104.7 ps     -104.0 ps
Setup TNS                              -3.0 ns       -2.4 ns
Violating endpoints at the end         89            71
``s_axil_rdata[19]``                   short         +1.9 ps
Time of the repair                     -             5 minutes
=====================================  ============  ============

The 30 worst endpoints left are the result merge's arbitration registers
and ``res_ready``. The trial's SPEF carries run 16's leaf-copy nets, whose
names matched their cells (runs/top_run16.rst, section 7), so their clock
wires are timed as estimates.

5. RTL change of review row L15
-------------------------------

Run 16's worst path passed an OR3, an XOR2 and an INV (121 ps) between the
tile valids' load and the arbiter's enables: synthesis had merged the two
room bounds into one comparison of count plus load. Commit 1653dc8 keeps the
bounds in registers that follow the buffer's count. The synthesized top,
timed alone at SS with ideal clocks and the tile's timing view:

=====================================  ============  ============
Endpoints (worst)                      48452d1       1653dc8
=====================================  ============  ============
``u_res_merge.mask``                   +116.5 ps     +159.3 ps
``u_res_merge.beat`` (selected)        +145.4 ps     +142.0 ps
``u_res_merge.held_grant``             +135.3 ps     +137.2 ps
``res_ready``                          +182.4 ps     +158.0 ps
``u_res_merge.buffer_open``            +263.0 ps     +301.7 ps
``u_res_merge.room_*`` (new)           -             +233.7 ps
=====================================  ============  ============

Trials that wrote the bounds bit by bit, with and without a keep attribute,
or formed the winner from two encoders, left the mapper free to form the
comparison again and moved the worst arbitration endpoint between +103.2
and +143.7 ps; they were not taken.

6. What the merge path needs from the tile
------------------------------------------

In run 16 the merge's worst path took, at SS: the tile's result output
765.9 ps after its clock pin, 139.7 ps of wire and three buffers to the
merge, and 309.6 ps of logic in nine levels. The tile's own timing of the
same output (``res_valid``) has 192.6 ps of slack against its 330 ps budget
outside the tile: the register's inverted output, an inverter, a buffer on a
20 fF wire and the output buffer take 316 ps from its clock. The tile's
result outputs are given a budget of 600 ps outside the tile in the tile's
tenth pass (runs/tile_tenth_pass.rst), which asks the tile for 262 ps from
the mean clock arrival to the pin.

7. Run 18: the merge's bounds and the tile's result budget
----------------------------------------------------------

Run 18 takes the RTL of 1653dc8 (review row L15) and the tile of the tenth
pass before its ECO stage, whose result outputs leave 114 to 224 ps earlier
(runs/tile_tenth_pass.rst, section 4), with the flow of 8329292, from
synthesis to global route on 3 threads (CPUs 12 to 14). The stages ran by
the flow's own commands, with the tile's views copied into the run's
folder.

.. code-block:: text

   placement     before repair 146 endpoints; after repair +1.4 ps  m_res_tdata[44]
   shift         place_shift: 3 endpoints within 100.0 ps of setup in shift, +145.5 ps after repair
   clock tree    setup  SS  -88.2 ps  u_hdr_ingress.skid_count[0]$_SDFF_PN0_/D
                 setup TNS  -397.5 ps, hold FF +9.0 ps, 6,901 hold buffers
   global route  setup  SS  -173.5 ps  u_bank_ctrl7.scan_end[4]$_DFFE_PP_/D
                 setup TNS  -29.8 ns, hold FF -5.4 ps, overflow 0

After the tree the result merge's class is met (``u_res_merge.held_grant[1]``
+0.4 ps, the class's worst; run 17 -88.0 ps, run 16 -135.7 ps), and the tree's
TNS is -0.4 ns. Two classes of tile outputs lead instead: tile 7's
``hdr_ready`` into the header ingress's skid (-88.2 ps after the tree) and
tile 7's ``claim_pending`` into bank controller 7's scan end (-173.5 ps at
global route; in run 16 the ECO stage took this class from -127.9 ps off the
list of the worst endpoints).

Both grew because the tiles' flops saw the edge 34 ps after the top group's
(859.8 against 825.8 ps at SS). In the groups' step, tile 5's pin began 14.6
ps below its goal of 429.0 ps, outside that step's 10 ps tolerance, and one
buffer took it to 459.8 ps; the tile pin step then brought the other seven
pins to it. Tile pins after the tree: 442.2 to 476.4 ps at SS, adjacent
groups -20.3 ps at SS and -14.3 ps at FF.

8. Run 19: the groups' step at half a step, and the tile after its ECO stage
----------------------------------------------------------------------------

Run 19 takes the same RTL and the tenth tile after its ECO stage (the
views that ``tme_tile_tenth`` signed off), from floorplan to global route
on 3 threads (CPUs 12 to 14), with one change to the tree over 8cd0cfb (commit ac1fa16):
the groups' step gives the tile pins the same half-step tolerance of 22 ps
as the tile pin step (flow/tme_top/clock.tcl), from run 18's tile 5.

.. code-block:: text

   placement     after repair +2.5 ps  u_hdr_ingress.g_queue[0].u_queue.push_data[9]
   shift         +137.1 ps after the shift session
   clock tree    setup  SS  -33.8 ps  u_hdr_ingress.skid_count[0]$_SDFF_PN0_/D
                 setup TNS  -428.4 ps, hold FF +8.8 ps, 6,186 hold buffers
   global route  setup  SS  -148.6 ps  u_bank_ctrl7.scan_active$_SDFFE_PN0P_/D
                 setup TNS  -31.6 ns, hold FF -5.2 ps, overflow 0

==========================  ==========  ==========  ==========  ==========
Figure                      Run 16      Run 17      Run 18      Run 19
==========================  ==========  ==========  ==========  ==========
Tree, worst setup at SS     -135.7 ps   -88.0 ps    -88.2 ps    -33.8 ps
Tree, setup TNS             -4.8 ns     -1.7 ns     -0.4 ns     -0.4 ns
Tree, hold buffers          6,946       6,958       6,901       6,186
Tile flops against the      -           -8.1 ps     +34.0 ps    -5.9 ps
top group's mean at SS
Tile pins at SS             438 to 473  425 to 449  442 to 476  428 to 458
Adjacent groups, SS         -23.9 ps    -17.7 ps    -20.3 ps    -28.7 ps
Global route, worst setup   -185.0 ps   -135.6 ps   -173.5 ps   -148.6 ps
Global route, setup TNS     -24.5 ns    -18.0 ns    -29.8 ns    -31.6 ns
==========================  ==========  ==========  ==========  ==========

The groups' step left every tile pin within its tolerance, but tile 5's pin
then moved 3 ps with its neighbours' new buffers and began the tile pin step
22.9 ps below the latest pin, just outside its 22 ps; one buffer took it to
22.4 ps above (458.0 ps at SS after the tree, the other seven at 428 to 433
ps). One delay buffer moves a pin by 43 to 45 ps, so the steps cannot bring
the pins closer than about half of that, and the lead between adjacent
groups after the tree (-28.7 ps at SS) is the largest of the four runs.

After the tree the worst classes are tile 7's ``hdr_ready`` into the header
ingress's skid (-33.8 ps) and the bank write data (-28.2 ps at bank 2). At
global route tile 7's ``claim_pending`` into bank controller 7 leads again:
the output leaves the tile 653 ps after its clock pin and crosses six wire
buffers (about 330 ps) before the controller's scan decision. The ECO stage
took this class from -127.9 ps off the list of the worst endpoints in run
16, when it repaired one endpoint; it now repairs every one. Whether the
top closes is judged on a detailed route of run 19, which this record does
not hold.

