Top: run 19b, the second ECO round again with margins at the tile inputs
========================================================================

1. Cause
--------

Own flat timing (``make check-flat-timing``) on run 19's final layout failed
in func and capture at SS on five paths, which the sign-off command, timing
each tile through its view, found met. The view-based slack below comes from
an OpenSTA session on run 19's final database and SPEF with the flow's
constraints (SS, 5% derate, 27 ps uncertainty); the flat slack from the flat
check's own report. The slew is the one at the tile pin, at SS.

====================================  ===========  ==========  ======  =========
Path                                  View slack   Flat slack  Gap     Pin slew
====================================  ===========  ==========  ======  =========
res_ready[7] into u_tile7             +46.1 ps     -36.6 ps    82.7    207 ps
res_ready[3] into u_tile3             +33.8 ps     -21.4 ps    55.2    61 ps
tile_rst_n[0] into u_tile0            +78.9 ps     -2.1 ps     81.0    179 ps
u_tile7/claim_pending into            +4.9 ps      -2.9 ps     7.8     -
u_bank_ctrl7.scan_end[3]
====================================  ===========  ==========  ======  =========

The tile's Liberty models give each input a scalar setup check, written from
the functional constraints with no driver on the pins, so the check holds for
a sharp edge only. In the flat timer, the tile's input buffer behind a pin at
207 ps of slew took 132.7 ps with its wire (``u_tile7/input2644``), and the
5% derate reaches the tile's own clock path (about 20 ps on the capture edge)
and data path (about 22 ps on the 440 ps behind ``res_ready``), which the
model leaves out. A path launched in a tile loses less, since only the
tile's clock path to the launching flop is derated there.

The top's flow had no slew limit at the tile pins but the design's 250 ps,
and 204 of the tiles' 3,200 input pins were above 60 ps at SS on run 19's
final layout (scan inputs up to 241 ps, ``u_tile7/res_ready`` 207 ps). With
60 ps of extra setup uncertainty at the tiles' clock pins, 13 paths into
tiles fell below zero (worst ``u_tile3/res_ready``, -26.2 ps).

2. Fix
------

- The tile's view script gives each data input of the three Liberty models a
  ``max_transition`` of 60 ps (403 pins; the clock has none), so that the
  top's design repair buffers or sizes the nets into the tiles.
- The top's flow constraints keep 60 ps of setup margin at the tiles' clock
  pins (87 ps of setup uncertainty there against 27 ps), the capture pins of
  every check at a tile input. The mode constraints, which the sign-off
  command reads, are unchanged.
- The ECO rounds repair setup to the flow's 10 ps margin, as the tree stage
  and the threshold-swap stage do, where they repaired to 0 before: the path
  from tile 7's claim_pending ended at +4.9 ps in the view and -2.9 ps flat.
- The final stage reads the constraints again after the SPEF (section 5).

3. Run
------

Run 19b starts from run 19's database after the first ECO round
(``route/eco.odb``, flow of ec12126, without the margins) and runs the
second ECO round, the threshold-swap stage and the final stage of this
commit's flow with the tile views written by the new view script from the
tenth tile's final database. The views differ from the tenth tile's only in
the ``max_transition`` lines. The stages ran on 7 threads (CPUs 8 to 14).
A whole rebuild with the changed flow would apply the margins from
placement on, where the repair may also buffer; run 19b applies them in the
last routed repair only.

==============================  =============================================
Stage                           Result
==============================  =============================================
ECO round 2, before the edits   setup -85.8 ps at SS (bank 6's write data),
                                hold +4.0 ps at FF, on round 1's extracted
                                wires with the margins
Bank clock trim                 as in run 19: banks 0, 2, 3, 6 and 7, one or
                                two delay buffers each
Design repair                   252 slew violations, 303 buffers
Setup repair                    410 endpoints, -54.7 ps (u_tile3/res_ready)
                                to +10.0 ps on its estimates; 221 cells
                                resized, 67 pin swaps
Hold repair                     66 buffers, +10.0 ps at FF on its estimates
Route                           531 cells added, resized or moved, 1,091 nets
                                with new guides; every net routed again:
                                0 violations after 7 passes (19,144, 1,885,
                                1,002, 14, 2, 2, 0), 100 minutes on 7 threads
Threshold swaps                 on the routed wires -27.8 ps at SS
                                (u_bank_ctrl0.claim_held[2], TNS -0.45 ns);
                                3 delay buffers of the core reset branch and
                                578 cells to LVT in six rounds, none taken
                                back; +10.0 ps at SS
Final stage                     setup +10.0 ps at SS (s_axil_rdata[10]),
                                hold +12.7 ps at SS and +6.8 ps at FF, TNS 0,
                                63,311 cells (7,523 LVT), no SLVT
==============================  =============================================

The slack figures of this table are the flow's, with the 60 ps margin at the
tiles' clock pins, so a path into a tile at +10.0 ps there has +70.0 ps in
the mode constraints.

4. Final stage report
---------------------

The final stage read the constraints before the SPEF until 01ade6d, and its
report then read hold at FF 6 to 7 ps lower than the ECO stage and the
sign-off command on the same wires. The constraints pick each port's
reference register from the clock arrivals. An OpenSTA session on run 19's
final database and SPEF that read them in the old order gave ``in_key[45]``
-1.93 ps of hold at FF, as the flow's report had; one that read the SPEF,
then the constraints, then the SPEF again gave +6.13 ps, and its worst hold
at FF was +5.06 ps (``u_bank_ctrl2.claim_held[4]``), the figure of the
sign-off command's func mode in ``tme_top_fifth`` (+5.1 ps). Run 19b's
final stage reads them in the second order: hold +6.8 ps at FF.

5. Sign-off and own checks on the final layout
----------------------------------------------

The whole sign-off run ``tme_top_sixth`` (sources of a019fb6, ``-j 10``) was
ended by the kernel's out-of-memory killer about 26 minutes in, as the drc
check began, with the run's own process at 16.7 GB while the tile's release
run, the own checks and a rebuild ran beside it. Its finished checks had
electrical failing (below), 15 others passing (slack among them) and macros
open on its ``tool:`` row. ``tme_top_seventh`` stopped on a full disk
(macros, power and ir could not write their files), and was ended. The
whole run ``tme_top_eighth`` (signoff 1.6d, ``-j 12``, ``--record``) then read
the final database, GDS and synthesized netlist of run 19b, with the tile of
``tme_tile_tenth`` and the views of a019fb6:

.. code-block:: text

   FAIL  clocks       30 of 33 items passed, 1646 s
           fail slew/func/TT: 63.477 ps (at most 60), u_hdr_ingress.u_skid.entry[119]$_DFF_P_/CLK; 1 of 10542 pins over
   OPEN  electrical   10 of 19 items passed, 822 s
           fail slew/func/SS: 31 pins over; worst u_tile1/claim_ready 0.1058 ns (at most 0.06), u_tile0/scan_in[11] 0.09877 ns (at most 0.06)
           fail slew/func/TT: 8 pins over; worst u_tile1/claim_ready 0.08052 ns (at most 0.06), u_tile0/scan_in[11] 0.06863 ns (at most 0.06)
           fail slew/func/FF: 1 pins over; worst u_tile1/claim_ready 0.06873 ns (at most 0.06)
   PASS  slack        63 of 63 items passed, 839 s
   OPEN  macros       10 of 11 items passed, 1378 s
   PASS  lvs          7 of 7 items passed, 1250 s
   PASS  routing      6 of 6 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 3361 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tme_top (not signed off): 26 passed; failed: clocks; open: macros, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The timing figures, from the run's own reports (the worst slack of each
kind over every endpoint):

===========================  ============================  ===================
Item                         tme_top_fifth (run 19)        tme_top_eighth
                                                           (run 19b)
===========================  ============================  ===================
Setup, func and capture, SS  +4.9 ps                       +10.0 ps
                                                           (s_axil_rdata[10])
Output setup, SS             +34.4 ps                      +39.5 ps
Setup, shift, SS             +10.6 ps                      +20.4 ps
Hold, func, SS and FF        +10.9 and +5.1 ps             +12.7 and +6.8 ps
Hold, shift, FF              +2.6 ps                       +5.3 ps
Tile input slew, SS          no limit (207 ps at           31 pins above
                             u_tile7/res_ready)            60 ps, worst
                                                           105.8 ps
Clock-pin slew, TT           50.0 ps                       63.5 ps (fails)
Port register skew, SS       34.9 ps func, 25.5 ps shift   35.7 ps func,
                                                           29.2 ps shift
Verdict                      OPEN (macros' tool: row)      FAIL (clocks;
                                                           electrical open)
===========================  ============================  ===================

The project's own checks on run 19b's final netlists and layout (make
targets of a019fb6, from a work tree of that commit):

=============================  ===============================================
Check                          Result
=============================  ===============================================
make check-flat-timing         PASS in func, capture and shift at SS and FF:
                               setup +2.3 ps at SS (u_tile7/hdr_ready into
                               u_hdr_ingress.ready_held), shift setup
                               +20.4 ps, hold +6.8 ps at FF in func and
                               +5.3 ps in shift (run 19: FAIL at -36.6 ps)
make check-stagger             PASS: 726.7 ps at SS (groups 2 and 3; 727.8 to
                               755.8 ps for the others), 785.6 ps at FF
make check-chains-top          36 chains of 2,211 to 2,215 flops
make shift-sim-top             PASS at 0,1,2,3 (2,311 shifts) and 1,2,3,0
                               (2,312 shifts), 36 chains
make check-floor-figures       PASS: top SLVT 0% of 63,311 cells, tile 52.8%
                               at placement, channels, no top cell in a
                               notch, banks upright
make check-ir                  PASS: full load 1.186% VDD and 1.435% VSS,
                               scan shift 1.185% and 1.161%, against 3%
                               (runs/ir_workloads.rst, section 9)
=============================  ===============================================

The electrical and clocks items are open in signoff/pending. The electrical
item is the slew limit that this commit gave the tile views: run 19b met it
on the repair's estimates, and the route of every net left 31 pins above it.
The clock pin over its limit at TT is the worst pin of run 19 too (50.0 ps
there): its leaf buffer, a BUFx12 with 9 pins, stands 74 um from it on the
same placement in both runs, and the second round's route of every net gave
the leaf net another route. No stage after the route checks clock-pin slew.
Both want a stage before the final one that repairs on the routed wires
without routing every net again; the slack at the end of the threshold-swap
stage (+10.0 ps) leaves room for it.

The chain, shift and floor checks first failed to run, since the run's
tile folder lacked the tenth tile's reports and placement database; they
were run again with them (same netlists).
