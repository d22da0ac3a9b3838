Tile: tenth pass, the result outputs' budget for the result merge
=================================================================

1. Run
------

The tenth pass builds the tile again from its floorplan with one change to
its constraints: the result outputs (``res_valid``, ``res_match``,
``res_slot``, ``res_seq``, ``res_horizon``) have 600 ps outside the tile in
place of 330 ps, in func and in shift. The RTL is that of the ninth sign-off
run; its synthesis stamp matched, and the synthesized netlist of the earlier
pass was taken. The stages ran on 8 threads (CPUs 4 to 14), the ECO stage on
12 (CPUs 0 to 11).

The reason is the top's worst class (runs/top_run16.rst, section 8, and
runs/top_run17.rst, section 6). From a tile's ``res_valid`` to the result
merge's arbitration registers, the top spent 139.7 ps on wire and 309.6 ps
on logic at SS, against the 150 ps and 120 ps of the tile's budget table,
while the tile's output had 192.6 ps of slack against its 330 ps: its
register's inverted output, an inverter, a buffer on a 20 fF wire and the
output buffer took 316 ps from the register's clock.

2. Stages
---------

.. code-block:: text

   placement     setup, flops  SS   +15.9 ps  res_horizon[9]$_DFFE_PP_/D
   clock tree    setup, flops  SS   +20.8 ps  res_slot[3]$_DFFE_PP_/D
                 hold, all     FF   +12.7 ps  active_seq[593]$_DFFE_PP_/D
   global route  setup, flops  SS   +19.2 ps  res_seq[0]$_DFFE_PP_/D
                 setup, all    SS    -0.1 ps  _45319_/ENA
   detailed route  [INFO DRT-0199]   Number of violations = 1.   (15 passes, 71 minutes)
                 violation type: Metal Spacing, net:VDD net:hdr_seq[12], M5
   straps        straps: VDD strap at 33.048 um starts at 1.023 um, 4 boxes below taken out
   routed        hold, all     FF    -3.0 ps  u_batch.gather_seq[20]$_DFFE_PP_/SI

The one routing violation is an M5 strap beside the via of a port's pin, which
the strap stage cuts back as designed. The routed tile misses hold by 3.0 ps
at FF on a scan input, which the ECO stage mends (section 3).

3. ECO stage
------------

The ECO stage had not stood in the tile's default flow: the strap stage took
the routed database. Its first run in this pass inserted 588 hold buffers
(580 endpoints), then its incremental route, which keeps the wires of the
untouched nets, reported broken connectivity on nets it had not been given
(``ent_data[235]``, a port net that no edit touched) and crashed with a
segmentation fault, as the top's incremental route had in run 15b. The ECO
stage now routes every net again from its guide, as the top's does, and the
strap stage starts from its database (commit 8cd0cfb).

.. code-block:: text

   eco: 589 cells added, resized or moved, 1167 nets rerouted, 0 of them port nets
   [INFO RSZ-0032] Inserted 588 hold buffers.
   eco_drc.rpt: no violation (15 passes, 59 minutes on 12 threads)
   straps: 0 straps cut back
   setup, flops     SS      23.1 ps  res_slot[9]$_DFFE_PP_/D
   hold, all        FF      11.3 ps  u_match.stage[0].u_stage.word_pos[9]$_DFFE_PP_/D
   clock pin slew           52.5 ps  u_batch.gather_key[1075]$_DFFE_PP_/CLK
   cells                   37526  R 35592, L 1934, SL 0 (SLVT 0.0%)
   utilization              61.8%  6438.9 um2 of 10414.3 um2

The floor check on the placed tile passes (make tile-check: 52.8% of the L
core, 16 chains of 541 to 542 flops).

4. Result outputs
-----------------

From the register's clock pin to the tile's pin, at SS, on the routed tile
before the ECO stage:

=====================  ==============  ==============
Output                 Ninth sign-off  Tenth pass
=====================  ==============  ==============
``res_valid``          316 ps          202 ps
``res_slot[4]``        386 ps          162 ps
=====================  ==============  ==============

5. Sign-off
-----------

The whole run ``tme_tile_tenth`` on the sources of 8cd0cfb and the tenth
pass's GDS, with ``--record``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 574 s
   PASS  routing      6 of 6 items passed, 677 s
   PASS  clocks       15 of 15 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1298 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Ninth           Tenth
=====================================  ==============  ==============
Hold at SS, TT, FF                     +21.3, +15.0,   +18.7, +18.4,
                                       +5.0 ps         +11.9 ps
Output setup at SS (``res_valid``)     -               +35.4 ps
                                                       against 600 ps
Clock-pin slew at TT                   44.9 ps         41.9 ps
Port register skew at SS               43.5 ps         38.1 ps
Static IR, VDD and VSS                 0.224, 0.207%   0.143, 0.203%
Cell area                              6,286.1 um2     6,385 um2
Power                                  2.593 mW        2.615 mW
=====================================  ==============  ==============

The run wrote its figures to runs/signoff.csv; its record check therefore
compared nothing, and the figures of the ninth run are replaced.

