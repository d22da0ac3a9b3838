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

4. ECO rounds, threshold swaps and final stage
----------------------------------------------

The capture constraints changed after this run's placement (f0a32e9: a
bound in place of the false path into the clock switch's synchronizers),
and the top's constraints are inputs of its global placement stage,
although no flow stage reads the capture constraints. The first ECO round
was therefore stopped, and the top was started again from global placement
at ea4da3e, so that its build matches one commit. That build repeated the
placement (-2.0 ps) and the detailed route pass for pass. Its stages from
the first ECO round on ran at 10 threads on CPUs 0 to 9 (``make top-gds``).

The figures below are the flow's reports at SS and FF on extracted wires.
The flow adds 60 ps of uncertainty at the tile pins, which sign-off does
not, so a tile input such as ``u_tile6/claim_ready`` reads 60 ps lower
there than in sign-off; the banks' inputs read the same in both.

First round (eco.tcl as committed; the two later changes below touch only
the second round). The tile pin trim moved tiles 5 and 7 nearer the pins'
mean (509.1 to 546.3 ps at SS before, 509.1 to 530.1 after), two far clock
sinks of ``u_hdr_ingress.u_skid`` moved to copies of their leaf driver,
design repair added 120 buffers, hold repair 526, and nine drivers of tile
inputs were sized up. 1,236 cells were added, resized or moved; every net
was routed again, 18,222 violations after the first pass and 0 after the
seventh, 43 minutes in all. On its routed wires: setup -90.4 ps at SS at
``u_bank7.u_ram/addr_in[7]`` (TNS -3.03 ns), ``u_tile6/claim_ready``
-55.7 ps (from -171.0 ps), hold -55.0 ps at SS and -22.0 ps at FF at
``u_hdr_ingress.u_skid.entry[34]``, 64,013 cells.

Second round, first attempt (007ac28). Its new shift session
listed 3 of the 10,352 scan inputs below the 10 ps hold margin in shift at
FF (9.7 to 9.9 ps) and gave each one BUFx2; on the route stage's wires,
before the rounds, the same session had listed 72, the worst at -8.8 ps.
The bank clock trim gave banks 0, 1, 4, 5 and 6 one delay buffer and
banks 2, 3 and 7 none, since their least input hold at FF (17.6, 9.7 and
21.4 ps) would have fallen below the margin. Bank 7's address then read
-92.1 ps once routed, and -63.5 ps after the threshold swaps (487 cells to
LVT, 20 taken back for hold). The path:

::

   931.92  u_ent_ingress.g_queue[7].u_queue.count[0]$_SDFF_PN0_/CLK
  1027.37  v .../QN
           twelve cells, all LVT, to place8763 (BUFx10), the nearest
           free row, 120 um from the pin above tile 7
  1655.00  ^ u_bank7.u_ram/addr_in[7]   (65.6 ps of wire, 150 ps slew)
  1596.46  u_bank7.u_ram/clk (clock network delay 707.57)
   -92.15  slack (VIOLATED), routed, before the threshold swaps

The bank's clock arrives 224 ps before the launching flop's while its read
data kept 295.4 ps. A sign-off run on this layout was stopped after 16
minutes, once its first checks had read it (section 5). The trim's rule
was changed so that the hold repair restores inputs that a delay buffer
leaves below the hold margin, as long as their setup pays for the hold
buffers, at most 128 inputs a bank (7de59d5), and the second round ran
again from the first round's database.

Second round, second attempt (7de59d5). Banks 0, 1, 4, 6 and 7 took two
delay buffers, banks 2 and 5 one and bank 3 none; bank 7's inputs went
from -90.4 to -31.9 ps and their least hold at FF from 21.4 to -12.5 ps.
Hold repair found 412 endpoints and added 317 buffers (147 and 176 in the
first attempt). 626 cells were added, resized or moved; every net was
routed again, 18,529 violations after the first pass and 0 after the
eighth, 47 minutes. Once routed: -54.9 ps at ``u_tile6/claim_ready``
(flow view), hold -4.1 ps at SS and -0.2 ps at FF. The threshold swaps
took 466 cells to LVT and 20 back for hold, and left three endpoints
below zero in the flow's view: ``u_tile4/rst_n`` -17.6 ps and
``u_tile6/claim_ready`` -12.7 ps (both about +42 ps and +47 ps without
the flow's tile pin uncertainty) and ``u_bank7.u_ram/addr_in[7]``
-5.2 ps.

Final stage (c4542f0). The partial sign-off run of the first attempt had
found two faults of the database that every flow stage had passed:

- The net of ``clock_far_copy_1`` had no guide and no wire from the first
  round on. The rounds make the far sinks' copies before their
  incremental global route starts, so that route gives a copy's net a
  guide only where the legalization moved one of its cells; this copy and
  its flop, 0.5 um apart, did not move. The detailed router routes
  guides, so it reported no violation. The final stage now gives each net
  with two or more pins and no wire guides on M1 to M3 over its pins and
  runs the detailed router, which kept every other wire: one pass, zero
  violations, 13 minutes at 10 threads.
- Two nets of the clock tree's delay buffers carried the names of other
  delay buffers (``clock_delay_u_clk_ctrl_g_tile_gate__5___u_gate_CLK_116128``
  and the same for tile gate 6), since buffers and nets take their numbers
  from two counters. Verilog gives nets and instances one name space, so
  the sign-off command's gate-level reading stopped on them, and the SPEF
  lost their parasitics. The final stage renames such a net with the
  suffix ``_net``.

The final report: setup -17.6 ps at SS (``u_tile4/rst_n``, flow view),
hold -3.9 ps at SS (``u_hdr_ingress.in_seq[31]`` into
``u_hdr_ingress.u_skid.entry[43]``) and -0.2 ps at FF
(``u_bank7.u_ram/wd_in[85]``), clock-pin slew 176.4 ps at the banks'
clock pins (the bank ships no slew limit; the flops' limit is judged at
TT by sign-off), 64,549 cells: 55,536 RVT, 9,013 LVT, no SLVT.

The ECO stage's script changed twice (007ac28, 7de59d5) after the first
round had run, each time in the second round alone. The build's content
stamp of the ECO stage was then rewritten by hand with its date kept, so
that make did not run the first round again; a build from the committed
files runs the first round with the same code.

5. Sign-off runs
----------------

The stopped run on the first attempt's layout (``signoff run
signoff/tme_top.toml -j 5``, at 007ac28) read, before it was stopped:

::

  FAIL  slack   setup/func/SS -63.48 ps, u_ent_ingress.g_queue[7]... to
                u_bank7.u_ram/addr_in[7], 11 endpoints; hold/func/SS -0.8 ps
                (u_hdr_ingress.u_skid.entry[43]); nothing fails under the
                pending row of hold in shift at FF
  FAIL  lvs     1 of 67358 nets open: clock_far_copy_1_clock
  FAIL  parasitics  3 nets with no or partial parasitics
  ERROR rtl, structure, crossings, equiv, power, ir: yosys stopped on
                the netlist (a cell named as a net)

The whole runs on run 21's final layouts, both at 7cd7a7f:

::

  signoff run signoff/tme_tile.toml -j 3
  SIGNOFF PASS tme_tile: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults

  signoff run signoff/tme_top.toml -j 10 --record
  FAIL  slack   55 of 63 items passed
    setup/func/SS and setup/capture/SS: -5.156 ps,
      u_ent_ingress.g_queue[7].u_queue.count[0]$_SDFF_PN0_/QN to
      u_bank7.u_ram/addr_in[7]; 1 endpoint
    hold/func/SS, hold/shift/SS and hold/capture/SS: -3.938 ps,
      u_hdr_ingress.in_seq[31]$_DFFE_PP_/QN to
      u_hdr_ingress.u_skid.entry[43]$_DFF_P_/D; 1 endpoint
    hold/func/FF, hold/shift/FF and hold/capture/FF: -0.189 ps,
      u_bank_ctrl7.g_lane[1].stored[21]$_SDFF_PN1_/QN to
      u_bank7.u_ram/wd_in[85]; 1 endpoint
  OPEN  macros  8 overlaps, each a bank with the tile whose notch holds it
  SIGNOFF FAIL tme_top (not signed off): 27 passed; failed: slack; open:
  macros; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 31 minutes at 10 cores. A first whole run at c4542f0
failed crossings as well, on se's path into the TAP's STATUS synchronizer
and on the scan mux of the register domain's reset synchronizer, both
seen in capture since se is free there; it was stopped, the configuration
was mended (7cd7a7f), and the run above started again. The tile's run at
7cd7a7f compared its figures with those that the run at 19cd69b recorded,
and the tile's release run at 007ac28 (tile sources and configuration as
at 7cd7a7f) ends in SIGNOFF PASS with 28 checks.

Other figures of the top's run: setup +129.0 ps at TT and +184.5 ps at FF
in func, +76.5 ps at SS in shift; hold +1.9 ps at TT; clock-pin slew
37.0 ps at TT (at most 60); port register skew 36.7 ps at SS on clk (at
most 44.4), 39.3 ps on axil_clk and 39.1 ps on shift_clk0; static IR
0.870% on VSS and 0.813% on VDD (at most 2%); power 125.1 mW, 109.4 mW of
it the banks' Liberty figure; the DRC deck on 341 of 1,702 windows with no
violation; 0 router violations; mutants 28 of 30 and 20 of 20 (survivors:
the clock-switch mutant and ``u_res_merge.res_ready[4]`` stuck at 0 in
tile 4's unsent count); coverage 99.7% of lines and branches.

The port ``scan_en`` and the se distribution in capture, in OpenSTA
sessions of one corner each on the final database, its SPEF and the
capture constraints: the port into ``u_clk_ctrl.scan_en_sampled`` at
+75.1 ps setup and +53.3 ps hold at SS and +241.8 ps and +27.8 ps at FF;
the se distribution's multicycle paths at over 6 ns of setup, hold at
least +110.2 ps at SS and +32.2 ps at FF (``u_bank6.u_ram/ce_in``); se
into the synchronizers of the clock switch and the TAP +203.5 ps at SS.

6. Own checks
-------------

On the final netlists and layouts, at c4542f0 (the checks and the flow as
at 7cd7a7f), each at CPUs 10 to 14:

===================  =====================================================
Check                Result
===================  =====================================================
check-chains-top     PASS: 36 chains of 2,211 to 2,215 flops
shift-sim-top        PASS: 36 chains at the phase settings 0,1,2,3 (2,311
                     shifts) and 1,2,3,0 (2,312 shifts)
check-stagger        PASS: 711.5 ps at SS between groups 3 and 0 (723.5 to
                     747.6 ps for the others), 777.6 ps at FF
check-floor-figures  PASS: tile 52.9% at placement; SLVT 0% of 36,666 tile
                     and 64,549 top cells; notch and channel checks
check-flat-timing    FAIL in func and capture at the three endpoints of
                     sign-off, with the same figures (setup -5.2 ps at SS,
                     hold -3.9 ps at SS and -0.2 ps at FF); PASS in shift
                     (setup +97.6 ps at SS, hold +17.3 ps at SS and
                     +5.1 ps at FF); 70 drivers without parasitics
check-ir             PASS: full load 1.178% VDD and 1.309% VSS, scan shift
                     1.165% VDD and 1.178% VSS (at most 3%); each bank read
                     in 1,604 to 1,612 of 1,828 steady cycles
reset-sim-netlist    PASS at both levels, on Yosys's conversion of the RTL
===================  =====================================================

7. Not run and open
-------------------

- ``make signoff`` did not run as one command: the stages ran by their make
  targets, the second ECO round twice, and the sign-off runs and own checks
  as listed above.
- The three endpoints that miss (section 5) stand in ``signoff/pending``.
  No scripted stage on the routed database closes the last few
  picoseconds: the threshold swaps take RVT cells to LVT for setup only,
  bank 7's address path is LVT already, and a hold buffer needs a route.
- The first round's far clock copies are made before its incremental
  global route starts (section 4); the final stage routes the nets that
  this leaves without wires, and the rounds' order is not mended, since
  that would change the first round's code under this layout.
- The far tile input rule of the rounds gives an input inside a tile's
  outline the RVT BUFx12f even where the repair had chosen LVT
  (``u_tile6/claim_ready`` in both rounds).
- The top's release run was not run, since the top is not signed off; the
  own reset simulation runs on the RTL and on Yosys's conversion of it, not
  on the final netlists.
