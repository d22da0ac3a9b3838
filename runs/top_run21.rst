Run 21: both levels on the mended sources
=========================================

1. What changed
---------------

Run 21 builds both levels again from an empty build folder, because the
sources of both changed after run 20:

- ``tile_result`` (4e28be7). With the result stream held, a batch swapped in
  behind a stored batch with more than 10 unsent results was granted and
  then waited at its final read for ``ent_last_ready``. ``scan_active``
  stayed high in the bank controller, so no withdraw of the tile ran until
  results left. The final read is now not held while a result of the tile
  waits on a low ``res_ready``.
- The tile's capture constraints give the result outputs 600 ps outside
  the tile, as func and shift do (56083e1).
- The top's capture mode leaves ``scan_en`` and se free, and the flow
  constraints leave ``scan_en`` and scan_mode free (71283db), so that the
  port's budget and the se multicycle paths are timed in sign-off.
- ``clk_ctrl`` registers ``scan_en`` ahead of any logic (2ce6953), after the
  first clock tree of this run (section 3).

The tile ran at 12 threads on CPUs 0 to 11 and the top at 10 threads on
CPUs 0 to 9, each by its make targets (``make tile-gds tile-views``, then
``make top-gds``), in a checkout at the commits named below.

2. Tile
-------

The tile's stages ran at 71283db (tile sources as at 19cd69b), from
synthesis to the views in 82 minutes: detailed route 33 minutes to zero
violations, the ECO stage 36 minutes (120 hold buffers, every net routed
again to zero violations).

==================  ==================  ==================  ===========
Stage               Setup at SS (ps)    Hold (ps)           Cells
==================  ==================  ==================  ===========
placement           0.0 (+71.8 flops)   +4.3 FF             -
clock tree          0.0 (+24.2 flops)   +9.7 FF             36,207
global route        -15.5 (-6.8 flops)  -                   36,207
final               -0.0 (+12.3 flops)  +11.9 FF            36,666
==================  ==================  ==================  ===========

The first figure of each row includes the lockup latches, which borrow
time, and the clock gate enables. The final stage reads -0.0 ps at a
clock gate enable (``_45460_/ENA``); utilization is 60.9% of the L-shaped
core, and no cell is SLVT.

The tile's first whole sign-off run on this layout, ``signoff run
signoff/tme_tile.toml -j 3``, failed only on the bench, coverage, mutants,
gatesim and record checks: the latency run still checked the old rule of
the final read (the bench was brought to the new rule in 2f565bf), and the
record check found power 4.2% below its recorded 2.6148 mW. The second
whole run, at 19cd69b with ``--record``, ends in SIGNOFF PASS:

::

  PASS  slack        45 of 45 items passed
  PASS  clocks       15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tme_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

Setup 0.0 ps on the lockup latches, hold +14.0 ps at SS and +11.9 ps at FF,
clock-pin slew 45.6 ps at TT, port register skew 42.3 ps at SS (at most
44.4), static IR 0.254% on VDD and 0.180% on VSS, no router or DRC
violation (the deck on 36 of 165 windows), power 2.505 mW. One control
mutant survives, ``waiting_next`` stuck at 0 in ``tile_result``, which holds
``ent_last_ready`` high: no bench check at the ports measures the final
read's hold (19 of 20 control mutants caught, 30 of 30 over all modules).
Own checks: check-chains-tile (16 chains of 541 to 542 flops) and
shift-sim-tile (638 shifts) pass on the final netlist, and the tile's part
of the floor figures script reads 52.9% utilization at placement (band 50
to 56%) and no SLVT cell. The release run was not
repeated. The routed tile is runs/tme_tile_routed_run21.png.

3. Top
------

The first top attempt ran at 71283db. Its clock tree stage reported, before
repair, the port's path at SS:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_clk_ctrl.tile_enable[0]$_SDFF_PN1_
    818.6 ^ u_bank_ctrl6.map_word[4]$_DFF_P_/CLK   (mean arrival)
    445.0 1263.6 v input external delay
    ...seven logic levels, two wire buffers...
   1864.7   data arrival time
   1624.8 ^ u_clk_ctrl.tile_enable[0]$_SDFF_PN1_/CLK
   -282.1   slack (VIOLATED)

The enable register beside tile 0's gate sees the edge 83 ps before the
flops' mean, which the port's budget counts from, and the path from the
port crosses seven logic levels and 160 ps of wire to it. The four worst
paths of the stage all started at ``scan_en`` (-282.1 to -222.5 ps). The
run was stopped, ``scan_en`` was given a register of its own (2ce6953),
and the top ran again from synthesis.

==================  =========  ===========  ==================  ===========
Stage               WNS (ps)   TNS (ps)     Hold (ps)           Cells
==================  =========  ===========  ==================  ===========
placement           -2.0       -2.7         -45.4 FF (a)        53,999
clock tree          -83.7      -1,191       +8.9 FF             63,067
global route        -226.8     -28,518      -11.0 FF            63,331 (b)
detailed route      -171.0     -26,543      -15.0 FF            63,333 (c)
==================  =========  ===========  ==================  ===========

(a) Before the tree; the placement stage repairs no hold. (b) Zero
overflow on every layer. (c) The first ECO round's report on the extracted
wires before its edits; 18,214, 1,801, 1,146, 29, 6 and 6 violations after
the first six passes and 0 after the seventh, 43 minutes at 10 threads.

After the port's register, no path from ``scan_en`` is among the clock
tree stage's worst before repair. An OpenSTA session on the clock tree's
database, with the capture constraints and estimated wires, reads the
port into its register at +64.0 ps setup and +64.0 ps hold at SS and
+235.0 ps setup and +35.3 ps hold at FF, and the se distribution's
multicycle paths at over 6 ns of setup slack, with hold at least
+123.1 ps at SS and +40.9 ps at FF (``u_bank6.u_ram/ce_in``). The worst
capture setup on that database is -83.7 ps, the clock tree's own
endpoint. The clock tree ends at -83.7 ps at
``u_bank7.u_ram/ce_in`` (run 20: -38.2 ps at a bank's write data), and
the global route at -226.8 ps at ``u_tile6/claim_ready``, the tile input
inside the tile's outline that the ECO rounds buffer (run 20: -98.6 ps at
global route and -83.7 ps routed). On the routed wires the path starts
at ``u_bank_ctrl6.claim_queued`` and crosses nine repair buffers, about
470 ps, to the pin, which the ECO rounds' buffers for inputs inside a
tile's outline are meant for:

::

  902.96   u_bank_ctrl6.claim_queued$_SDFFE_PN0P_/CLK
  1028.69  v .../QN
  1501.32  v u_tile6/claim_ready (tme_tile), after nine buffers
  1349.00  ^ u_tile6/clk (clock network delay 460.12)
  -87.00   clock uncertainty (27 + 60 ps at tile pins in the flow)
  1330.30  data required time
  -171.02  slack (VIOLATED)

The top's shift simulation (``make shift-sim-top``, with its wait for the
port's register) passes at both phase settings on the placed netlist of
this run, written from the placed database.

4. Not run
----------

The capture constraints changed after this run's placement (f0a32e9: a
bound in place of the false path into the clock switch's synchronizers),
and the top's constraints are inputs of its global placement stage,
although no flow stage reads the capture constraints. The first ECO round
was therefore stopped, and the top was started again from global placement
at ea4da3e, so that its build matches one commit. That build repeated the
placement (-2.0 ps) and the detailed route pass for pass (18,214, 1,801,
1,146, 29, 6, 6 and 0 violations), and it was in its first ECO round when
this record was written.

On the current sources, the ECO rounds, the threshold-swap and final
stages, the GDS, the top's sign-off run, the own checks of the top's final
layout (chains, stagger, flat timing, IR, floor figures, shift simulation
on the final netlist) and the hand-off views have not run, so the capture
mode's timing of the ``scan_en`` port and of the se distribution has not
been read on a routed layout, and the top is not signed off.
