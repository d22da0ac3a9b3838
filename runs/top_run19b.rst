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
