Top: run 16, the result merge rewritten and the classes of run 15b
===================================================================

1. Run
------

Run 16 takes the RTL of commit 48452d1, in which the result merge forms its
two priority picks and its room bound side by side with the same function
(review row L14), with the flow of commit e65baf2. Synthesis, floorplan,
grid and global placement ran on 8 threads (CPUs 0 to 7) at 48452d1; the
later stages' inputs are unchanged between 48452d1 and e65baf2 for those
four stages. Placement, the tree and global route ran on 8 threads, the
detailed route and the ECO stage on 12 (CPUs 0 to 11).

Each change answers one open class of run 15b's sign-off run
``tme_top_second`` (runs/top_run15.rst, section 8):

==============================  =============================================
Class in run 15b                Change in run 16
==============================  =============================================
setup -81.9 ps, result merge    RTL: the pick inside the mask and the pick of
                                all requests are formed side by side and
                                selected by whether the mask holds a request;
                                ``room`` selects between two bounds from the
                                count register by ``load`` (48452d1)
shift setup -221.0 ps,          a shift session after placement repairs setup
core_rst_n to tile_enable       in shift with a 100 ps margin
                                (flow/tme_top/place_shift.tcl)
data slew 495.9 ps on the       design repair lets the held scan_mode and
scan_mode register's net        scan_en free (flow/tme_top/repair.tcl)
clock-pin slew 78.2 ps at TT    leaves wider than 60 um on buffer branches get
(a leaf 130 um wide)            a copy of their driver for each far group
stagger 697.5 ps at SS          every tile pin is brought to the latest tile
                                pin within half a delay buffer's step
==============================  =============================================

2. Synthesis
------------

The result merge's change leaves the netlist at 47,483 cells before
buffering (run 15: 47,445). Timed on the synthesized netlist alone (ideal
clocks, no wires), the worst path into the merge's arbitration still passes
an XOR2 that the mapper formed from the room select (``u_tile0/res_valid``
to ``u_res_merge.mask[6]``, +116.5 ps). A trial that kept ``room`` and the
picks as named signals through the mapper moved the worst merge endpoint to
the result buffer's entries at +125.3 ps, 9 ps better, and was not taken.

3. Placement
------------

.. code-block:: text

   run 15   before repair  -125.4 ps  445 endpoints  u_res_merge.held_grant[6]
            after repair     -9.2 ps   26 endpoints  m_res_tdata[36]
   run 16   before repair  -110.3 ps  146 endpoints  u_res_merge.mask[6]
            after repair     +1.5 ps    0 endpoints  m_res_tdata[21]

The shift session then timed the placed top in shift:

.. code-block:: text

   place_shift: 5 endpoints within 100.0 ps of setup in shift
          0* | ... | -226.680 | ... |     13 | u_clk_ctrl.tile_enable\[0\]$_SDFF_PN1_/D
       final | ... |  102.566 | ... |      0 | u_tile5/rst_n
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 82 instances: 44 up, 0 up match, 0 down, 38 VT

4. Clock tree
-------------

.. code-block:: text

   setup            SS    -135.7 ps  u_res_merge.mask[6]$_SDFFE_PN1P_/D
   hold             FF      +9.5 ps  u_bank2.u_ram/wd_in[0]
   setup TNS             -4815.8 ps
   [INFO RSZ-0032] Inserted 6946 hold buffers.
   cells                   62919  R 56601, L 6318, SL 0 (SLVT 0.0%), 8781.9 um2

With fewer than a thousand endpoints short before repair (762 counted),
the tree stage repaired every endpoint (TNS -4.8 ns against run 15b's
-19.5 ns), but the worst path is 18 ps worse than run 15b's (-117.4 ps).
It leaves tile 7, whose pin sees the edge at 471.2 ps, 17 ps after the mean
of the tile pins, and its capture leaf (``clkbuf_leaf_102_top_clk_regs``)
sees it at 726.4 ps with the early derate, about 803 ps late, some 40 ps
ahead of the top group's mean of 842.6 ps. The leaf step, which delays
leaves more than 20 ps ahead of the groups' goal of 824.7 ps, found none
before repair.

The tile pins after the tree, and the worst lead between adjacent phase
groups (what falls below zero comes off the stagger):

=====================  ==========  ==========
Figure                 Run 15b     Run 16
=====================  ==========  ==========
Tile pins at SS        436 to 477  438 to 473
Adjacent groups, SS    -37.6 ps    -23.9 ps
Adjacent groups, FF    -24.0 ps    -17.5 ps
=====================  ==========  ==========

The step leaves a spread of 35 ps, not the half step it aims at. The
delay routine adds a buffer to a pin that was within its tolerance when a
buffer on a neighbouring branch moves that pin's arrival: tile 6 began the
step at 433.9 ps, within 18 ps of the latest pin (442.9 ps), and ended at
457.4 ps with one buffer. Seven leaves were cut into 3 to 5 groups, with 24
copies of their drivers.

5. Global route
---------------

.. code-block:: text

   Total          9826592       1369925           13.94%             0 /  0 /  0
   setup            SS    -185.0 ps  u_bank_ctrl7.scan_end[6]$_DFFE_PP_/D
   hold             FF      -3.8 ps  u_bank5.u_ram/wd_in[190]
   setup TNS            -24518.9 ps

No overflow. The worst path now leaves tile 7's ``claim_pending`` 641.8 ps
after its clock pin and crosses to bank controller 7 through six buffers
(about 330 ps of wire) before the scan end's decision. Run 15b's global
route had this class at -135.5 ps (tile 2's ``claim_valid``). The run was
taken on to detailed route for its other classes.

6. Detailed route
-----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18747.
   [INFO DRT-0199]   Number of violations = 1998.
   [INFO DRT-0199]   Number of violations = 1156.
   [INFO DRT-0199]   Number of violations = 17.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:39:49, elapsed time = 00:58:10, memory = 14049.93 (MB), peak = 18902.53 (MB)

Zero violations after ten search passes in 58 minutes.

7. ECO stage and final stage
----------------------------

.. code-block:: text

   before  setup  SS   -127.9 ps  u_bank_ctrl7.scan_end[6]$_DFFE_PP_/D   TNS -15.6 ns
           hold   FF     -5.6 ps  u_bank_ctrl2.g_lane[3].stored[23]$_SDFF_PN1_/SI
   [INFO RSZ-0038] Inserted 122 buffers in 99 nets.
       final |  0 | 181 |  0 |  0 | 18 | +0.0% | -104.734 | -78370.4 | -2984.5 | 89 | u_res_merge.mask\[6\]$_SDFFE_PN1P_/D
   [INFO RSZ-0032] Inserted 444 hold buffers.
   eco: 743 cells added, resized or moved, 1532 nets with new guides
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:42:56, elapsed time = 01:00:20, memory = 17637.20 (MB), peak = 23051.30 (MB)

   final   setup  SS   -120.4 ps  u_res_merge.mask[6]$_SDFFE_PN1P_/D   TNS -4.7 ns
           hold   SS    +16.1 ps  u_bank_ctrl4.g_lane[0].stored[40]$_SDFF_PN1_/SI
           hold   FF     +3.7 ps  u_bank_ctrl7.g_lane[0].stored[30]$_SDFF_PN1_/SI
           cells  63750  R 57085, L 6665, SL 0 (SLVT 0.0%), 8868.9 um2

The ECO stage's route of every net converged to zero violations in ten
passes (run 15b's left one M6 short at a tile pin). Sizing took the bank
controller's claim path off the top of the list, and the worst path is
again the result merge's.

The worst path on the final layout leaves tile 7's pin at 478.1 ps and
``res_valid`` at 1,244.0 ps, as run 15b's left tile 3 at 485.0 and 1,243.1
ps. Its capture flop sees the edge at 727.3 ps with the early derate,
against 766.7 ps in run 15b, and that 39 ps is the difference between the
two runs' worst setup. The tree brought the top group to a goal of 824.7
ps, and the top gate's whole delay buffer left the group's mean at 842.6
ps. The leaf step measures each leaf against the goal and found none
more than 20 ps ahead of it, while the merge's leaf ended about 40 ps ahead
of the group's mean (about 803 ps late at SS).

The tree stage of e65baf2 named each leaf copy's output net as the copy
itself, and the first whole sign-off run stopped in every check that reads
the final netlist with yosys:

.. code-block:: text

   ERROR: Cannot add cell `\clock_leaf_copy_0' because a signal with the same name
   was already created at .../layout/final.v:58663.7-58663.24!

The 24 nets were renamed on the ECO database (``<copy>_clock``, the names
that commit 5a27883 gives them in the tree stage), and the final stage and
the GDS were made again from it; names change no wire. The renaming was
this session, run in the run's folder:

.. code-block:: tcl

   read_db build/tme_top/route/eco.odb
   foreach net [[ord::get_db_block] getNets] {
       set name [$net getName]
       if {[[ord::get_db_block] findInst $name] ne "NULL"} { $net rename ${name}_clock }
   }
   write_db build/tme_top/route/eco.odb

8. Sign-off and own checks
--------------------------

The whole sign-off run ``tme_top_third`` (``signoff run
signoff/tme_top.toml -j 10 --record``, 54 minutes) read run 16's final files
with the sources of commit 5a27883:

.. code-block:: text

   SIGNOFF FAIL tme_top (not signed off): 24 passed; failed: routing, clocks, electrical;
   open: macros, slack
   fail pending/*: nothing fails under the pending row tme_top:routing: remove the row
   fail pending/*: nothing fails under the pending row tme_top:clocks: remove the row
   fail pending/*: nothing fails under the pending row tme_top:electrical: remove the row
   fail setup/func/SS: -0.12044 ns (at least 0), u_tile7/res_valid to u_res_merge.mask[6]$_SDFFE_PN1P_/D;
        189 of 26615 endpoints miss, by 4.731 ns in all
   fail output_setup/func/SS: -0.008804 ns (at least 0), u_res_merge.u_buffer.read_pointer[0]$_SDFF_PN0_/QN
        to m_res_tdata[3]; 1 of 138 endpoints miss

routing, clocks and electrical failed only on their pending rows, which are
now removed. A run of the three alone without the rows (``--only
routing,clocks,electrical``, ``tme_top_rows16``) passes all three. The
classes of run 15b against run 16:

=====================  ==============================  ==============================
Check                  tme_top_second (run 15b)        tme_top_third (run 16)
=====================  ==============================  ==============================
setup, func            -81.9 ps, 180 endpoints         -120.4 ps, 189 endpoints
output setup           -9.3 ps, 3 endpoints            -8.8 ps, 1 endpoint
setup, shift           -221.0 ps, 7 endpoints          +4.8 ps
hold                   +4.0 ps                         +3.7 ps (FF)
clock-pin slew, TT     78.2 ps at 3 pins               51.3 ps, 0 pins over 60
port register skew     met                             43.3 ps at SS (at most 44.4)
data slew              3 pins up to 495.9 ps           0 over 320 (258.5 ps at worst)
routing                1 M6 short                      0 violations
drc, lvs, gatesim      pass                            pass
ir (top share)         pass                            0.814% VDD, 0.879% VSS (at most 2%)
=====================  ==============================  ==============================

The project's own checks on the same files:

===========================  ==================================================
Check                        Result on run 16
===========================  ==================================================
check-chains-top             pass, 36 chains of 2,211 to 2,215 flops
shift-sim-top                pass at phases 0,1,2,3 and 1,2,3,0 (2,311 and
                             2,312 shifts)
check-floor-figures          pass, SLVT 0% of 63,750 cells
check-stagger                pass, 700.6 ps at SS (groups 3 to 0), 777.6 ps at
                             FF; the others 731.1 to 751.3 ps at SS
check-flat-timing            fail, setup -127.9 ps func and capture; shift
                             setup +4.8 ps; hold passes in every mode
===========================  ==================================================

9. Classes left and their causes
--------------------------------

- Result merge setup (-120.4 ps, run 15b -81.9 ps): the path of section 7.
  The arbitration's logic after the tile's output is now 459 ps (the
  mapper still forms an XOR2 from the room select), the derate on the
  unshared clock paths costs about 105 ps, and in run 16 the capture leaf
  ended about 40 ps ahead of the top group's mean. The leaf step should
  measure against the group's mean after the gate delays, not the goal.
- Output setup at ``m_res_tdata[3]`` (-8.8 ps): the buffer's read pointer
  through the head multiplexer to the port.
- The margins of the closed classes are thin: stagger 0.6 ps at SS, port
  register skew 1.1 ps, shift setup 4.8 ps and hold 3.7 ps at FF.
