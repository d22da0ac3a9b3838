# Waratah-TME

Waratah-TME is the message tag-matching engine of a DPU network engine. It matches
arriving message headers against posted receives in MPI order, in ASAP7 at a core
clock of 1.125 GHz, with full scan on four staggered shift clocks. The top steers
each header and entry by context to one of eight identical match tiles (`tme_tile`,
hardened once and placed eight times). Each tile keeps a list of 1,024 entries in
its own 256 x 256 bank, gathers batches of 24 headers and scans its list at four
entries per cycle through a 24 x 4 masked comparator array and a priority resolver.
The top (`tme_top`) holds the tiles, the banks, the stream and AXI4-Lite
interfaces, an IEEE 1149.1 TAP with IEEE 1687 style test data registers, and the
clock and reset logic.

![Routed top of run 19b, 452 x 368 um, the eight tiles drawn as their outlines](runs/tme_top_routed_run19b.png)

The picture is the routed top of run 19b (flow of commit a019fb6 from the
second ECO round on, RTL of 1653dc8, the tile of the tenth pass): eight
tiles in two rows, each bank in its tile's notch, and the spine between the
rows with the top's own logic. The routed tile of the tenth pass (commit
8cd0cfb) is in runs/tme_tile_routed.png.

**The tile is signed off. The top is not: its whole sign-off run on the
latest layout fails on one clock pin's slew, and leaves the slew at the
tile inputs and the bank overlap item (a `tool:` row) open.**
The tile's whole `signoff run` ends in SIGNOFF PASS on the sources of
8cd0cfb (`tme_tile_tenth`, 27 checks, the outline goal met; its figures
written to runs/signoff.csv with `--record`) with the GDS of the tenth pass
(runs/tile_tenth_pass.rst), in which the tile's result outputs have 600 ps
outside the tile for the result merge. Its release run (`signoff run --release`, `tme_tile_release`) on the same GDS with the sources of a019fb6, whose views give the tile inputs their slew limit, ends in SIGNOFF PASS with 28 checks, the record check comparing its 20 figures with runs/signoff.csv. The RTL was
frozen at 3ecfa97, and three changes followed under the freeze rule
(2e6652e, review row L13; 48452d1, review row L14, the result merge's
arbitration rewritten with the same function; 1653dc8, review row L15, the
result merge's room bounds kept in registers, with the same function).

The top's latest layout is run 19b (runs/top_run17.rst up to global route,
runs/top_run19.rst from detailed route to the first ECO round,
runs/top_run19b.rst after it): the RTL of 1653dc8, the tenth tile, a tree
that brings the tile pins within half a delay buffer's step, an ECO stage in
two rounds on the routed database and a threshold-swap stage. The first ECO
round trims the delay buffers ahead of the tile gates on the routed wires,
the second delays the clocks of the banks whose inputs miss setup and
repairs with margins at the tile inputs; each round routes every net again
with zero violations, and the threshold-swap stage then changes no wire.
Run 19b repeats run 19's second round with those margins, found from own
flat timing on run 19: the tile's Liberty models time each input by a
scalar check made with a sharp edge and without the derate of the tile's
own paths, and read paths into tiles 55 to 83 ps better than flat timing,
the more the slower the pin. The models now give each tile input a 60 ps
slew limit, and the top's flow keeps 60 ps of setup margin at the tiles'
clock pins. Own flat timing passes on run 19b in every mode and corner
(+2.3 ps at SS at the worst, -36.6 ps on run 19). Its whole sign-off run
`tme_top_eighth` (sources of a019fb6) ends in SIGNOFF FAIL: clocks fails
on one clock pin's slew at TT (63.5 ps against 60 ps at
`u_hdr_ingress.u_skid.entry[119]`, 50.0 ps there on run 19, whose leaf net
the second ECO round routed anew), electrical stays open on the slew at 31
tile input pins above the new 60 ps limit (worst 105.8 ps at SS), which
run 19b applied only in its last ECO round, and macros stays open on its
`tool:` row. 26 checks pass, among them slack (setup +10.0 ps at
SS, hold +5.3 ps at the worst), drc, lvs, routing, gatesim and ir. On run 19's
final layout (`tme_top_fifth`) only the `tool:` row was open, but own flat
timing failed there. The own checks pass on run 19b: flat timing, chains,
the shift simulation at both phase settings, the floor figures, the stagger
(726.7 ps at SS) and the two-workload IR check (1.435% at most against 3%). Each open item stands in `signoff/pending`
with its figure.

## Targets and results

The table gives each target of the specification beside the measured figure, with
the run and commit that gave it. RTL figures come from the sign-off bench
(`signoff run signoff/tme_top.toml --only bench`). Layout figures are at the SS
corner with 5% derate and 27 ps uncertainty. Tile sign-off figures come from
the whole run `tme_tile_tenth` on the GDS of the tenth pass (commit 8cd0cfb); the
top's sign-off figures come from `tme_top_eighth` on run 19b's final layout (commit a019fb6), the own checks' from run 19b's final netlists and layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.889 ps | 888.889 ps in every run | all |
| Headers per batch | 24 (16 to 28) | 24 | bench, 2f8e18d |
| Sustained throughput | at least 575 headers per kcycle at B = 24 | 630.2 | bench +test=workload in tme_top_fourth, RTL of 1653dc8 (sources of ec12126) |
| First result after the final read address | at most 22 cycles | 22 (upper bound the bench can see) | bench +test=latency in tme_top_fourth, RTL of 1653dc8 |
| Tile cells | about 26,000 | 29,817 after synthesis, 37,526 routed (588 hold buffers from the ECO stage) | tile, tenth pass, 8cd0cfb |
| Top cells of its own | about 16,000 (estimate) | logic_cells 46,966 in the size check of tme_top_fifth (47,060 at 48452d1, 47,058 at 2e6652e); 62,070 after the tree with 6,186 hold buffers; 63,311 final, 7,523 of them LVT (run 19: 63,023) | tme_top_fifth; top runs 19 and 19b, a019fb6 |
| Tile utilization | 52% | 52.8% at placement, 61.8% routed | tile, tenth pass, 8cd0cfb |
| Tile setup at SS | met | met (0 ps on lockup latches, +23.1 ps on flops in the flow; result outputs +35.4 ps against 600 ps outside) | tme_tile_tenth, 8cd0cfb |
| Tile hold at SS and FF | met | +18.7 ps SS, +18.4 ps TT, +11.9 ps FF | tme_tile_tenth, 8cd0cfb |
| Tile clock-pin slew at TT | at most 60 ps | 41.9 ps; port register skew 38.1 ps at SS (at most 44.4) | tme_tile_tenth, 8cd0cfb |
| Tile static IR, 0.4% share | at most 0.4% | 0.143% VDD, 0.203% VSS | tme_tile_tenth, 8cd0cfb |
| Tile routing, DRC, LVS | clean | pass (the DRC deck on a sample of 36 of 165 windows) | tme_tile_tenth, 8cd0cfb |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the outline goal (figures recorded with --record, so the record check compared nothing) | tme_tile_tenth, sources and GDS of 8cd0cfb (before it tme_tile_ninth, 28 checks, GDS of bde4e50) |
| Tile release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 28 checks, the record check comparing its 20 figures with runs/signoff.csv | tme_tile_release, GDS of 8cd0cfb, sources of a019fb6 |
| Top setup at SS | within about -44 ps at placement | +2.5 ps at placement (run 16: +1.5 ps); in shift +137.1 ps after the shift session, which has a 100 ps margin | top run 19, ac1fa16 |
| Top setup after the clock tree | met | -33.8 ps from tile 7's hdr_ready into the header ingress (TNS -0.43 ns; run 16 -135.7 ps, TNS -4.8 ns) | top run 19, ac1fa16 |
| Top hold after the clock tree | met | +8.8 ps FF with 6,186 hold buffers (run 16: 6,946) | top run 19, ac1fa16 |
| Top global route | no overflow | 0 (run 12: 2,770) | top runs 13 to 19 |
| Top detailed route | no violation | 0 after four search passes in 48 minutes, and 0 after each ECO round's route of every net (four passes each, 46 and 50 minutes, 12 threads); run 19b's second round 0 after seven passes in 100 minutes (7 threads); the threshold-swap stage changes no wire | top runs 19 and 19b, ec12126 and a019fb6 |
| Top timing on the final layout | met in every mode and corner | met: setup +10.0 ps at SS in func and capture (`s_axil_rdata[10]`; run 19 +4.9 ps), output setup +39.5 ps, shift setup +20.4 ps; hold +12.7 ps SS and +6.8 ps FF in func, +5.3 ps FF in shift; clock-pin slew 63.5 ps at TT at one pin (fails, at most 60 ps; run 19: 50.0 ps); port register skew 35.7 ps at SS in func and 29.2 ps in shift (at most 44.4) | tme_top_eighth, a019fb6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks fails (one clock pin's slew at TT, 63.5 ps), electrical (31 tile input pins above their 60 ps slew limit) and macros (tool: row) are open, 26 checks pass; on run 19 (tme_top_fifth, 03c0165) only the tool: row was open | tme_top_eighth, a019fb6 |
| Own flat timing | met in every mode | PASS in func, capture and shift at SS and FF: setup +2.3 ps at SS (tile 7's hdr_ready into the header ingress), hold +5.3 ps at FF in shift (run 19: -36.6 ps, res_ready[7] into tile 7) | make check-flat-timing on run 19b, a019fb6 |
| SLVT share | at most 25% per level | 0% in the tile, 0% of the 63,311 cells of the top | make check-floor-figures on run 19b's final layout, a019fb6 |
| Chains | 16 per tile within 5% | 16 chains of 541 to 542 flops in the tile; at the top 36 chains of 2,211 to 2,215 flops (0.2%) | make check-chains-tile on the final tile of cc7149f; make check-chains-top on run 19b's final netlists, a019fb6 |
| Shift simulation | every chain | tile passes on its final netlist of cc7149f (16 chains, 638 shifts); the top passes on run 19b's final netlists at the phase settings 0,1,2,3 and 1,2,3,0 (36 chains, 2,311 and 2,312 shifts) | make shift-sim-tile; make shift-sim-top on run 19b, a019fb6 |
| Coverage | 90% lines and branches | tile 100%, top 99.7% lines and 99.7% branches | tile CI, 27c5965; top in tme_top_fourth, RTL of 1653dc8 |
| Mutants | 85% of 30, 70% of 20 | top 29 of 30, 20 of 20 (the clock-switch survivor); tile 30 of 30, 20 of 20 | top in tme_top_fourth, RTL of 1653dc8; tile bench run at 4a3ca37 |
| Four-state reset | no unknown control output | passes at both levels | make reset-sim, 27c5965 |
| Stagger | at least 700 ps | 726.7 ps at SS between phase groups 2 and 3 (727.8 to 755.8 ps for the others), 785.6 ps at FF (run 19: 725.8 ps at SS) | make check-stagger on run 19b's final netlists, a019fb6 |
| Static IR, both workloads | 3% at 1.25 x power | full load 1.186% VDD, 1.435% VSS; scan shift 1.185% VDD, 1.161% VSS (the larger of the top's worst and the tile's plus the top's at the tiles); activity from simulations of run 19b's final netlists; each bank read in 1,604 to 1,612 of the full load's 1,828 steady cycles (88%) | make check-ir on run 19b (runs/ir_workloads.rst, section 9), a019fb6 |

## Closed and open

Closed:
- the specification, interface, design review and test notes in `doc/`, with
  the top's clock plan, the resets' minimum lengths and the two withdraw
  limits written as rules for software with a bench case at each boundary
- two Murphi models of the list protocol (`make model`) and a Python reference model
  that generates the bench cases (`make cases`)
- the RTL of every unit at full size, frozen at 3ecfa97 with two changes
  under the freeze rule: every clock gate's enable and every bank input comes
  from registers, and the register clock switch resets from any start
  (2e6652e); the result merge's picks and room bound side by side, proven
  equivalent to the frozen module (48452d1); the result merge's room bounds
  in registers, proven equivalent (1653dc8)
- a self-checking testbench of twelve runs, with the resets at their minimum
  lengths from random starts, alone, together and across transfers between
  the clocks; mutants and coverage above their bars; a four-state reset
  simulation
- constraints by mode for both levels
- the tile: flow from synthesis to GDS and per-corner views (one corner a
  session, each data input with a 60 ps slew limit), an ECO stage that mends
  hold and routes every net again, the strap stage, and SIGNOFF PASS in its
  whole sign-off run `tme_tile_tenth` on the sources of 8cd0cfb, with its
  result outputs at 600 ps outside the tile (figures in `runs/signoff.csv`),
  and in its release run `tme_tile_release` on the sources of a019fb6
- the top flow: floorplan (52 um spine, tiles off the global router's grid
  boundary), a supply grid with single-cut rail stacks on the router's
  tracks, a clock tree that brings every group to one mean and balances the
  register domain, balanced chains, an ECO stage in two rounds on the routed
  database (the tile pins and then the banks' clocks trimmed on the routed
  wires, each round repaired and routed again), a threshold-swap stage that
  changes no wire, and a GDS merge that keeps the tile's cell as drawn
- the top's sign-off configuration: the allowed constant outputs and unread
  inputs, one crossing entry per scheme, and the scan enables held in the
  comparison
- on run 19b's final layout (`tme_top_eighth`), every check of the top's
  sign-off run but clocks (one pin's slew at TT), electrical and the bank
  overlap item: slack (setup +10.0 ps and hold +5.3 ps at the worst, in
  every mode and corner), drc, lvs, gatesim, ir, grid, power, equiv, rtl,
  structure, crossings, corners, parasitics, sdc, exceptions, constrained,
  size, placement, routing (zero violations), bench, coverage, mutants and
  levels; and every own check: flat timing in every mode and
  corner, the chain check (36 chains within 0.2%), the shift simulation at
  both phase settings, the floor figures, the stagger check (726.7 ps at SS)
  and the two-workload IR check (1.435% at most against 3%)
- the flow's final report reads the constraints on the extracted wires, as
  sign-off does (hold at FF was read 6 to 7 ps low before 01ade6d)
- `make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode
  SDCs of both levels (doc/integration.rst)
- the project's own checks (chains, shift simulation, reset simulation,
  stagger, flat timing, two-workload IR, floor figures), each with a
  bad-input twin, and `make signoff`
- CI: bench, coverage and mutants at both levels, the reset simulation, the
  tile through global placement with its floorplan and scan check, the top
  through global placement against an abstract of the tile's floorplan with
  its floorplan, scan and supply checks on a legalized copy, and the early
  sign-off check of both levels

Open (each with its figure in `signoff/pending`):
- top sign-off: `tme_top_eighth` on run 19b fails electrical on the slew at
  31 tile input pins above the tile views' new 60 ps limit (worst 105.8 ps
  at SS, `u_tile1/claim_ready`, and the scan inputs of tiles 0 and 4), which
  run 19b applied only in its last ECO round, and leaves the bank overlap
  item of macros open, a `tool:` row (below), so the verdict is not SIGNOFF
  PASS. On run 19's final layout (`tme_top_fifth`, sources of 03c0165, no
  slew limit at the tile inputs) only the `tool:` row was open, but own
  flat timing failed there by 36.6 ps
- the clean rebuild: one `make signoff` from a clean checkout has not run to
  its end. One was started from an empty build folder on 02203c4 (8 threads
  for each level) and its work tree moved to a019fb6 before the top's
  stages; it built the tile to GDS and views in about four hours (the last
  hour at low priority beside the sign-off runs) and the top through
  synthesis and floorplan, and was paused during the top's sign-off run, in
  the top's global placement. The top's detailed route and each ECO round
  take one to two hours on 7 to 12 threads, so the whole build takes longer
  than one working session here
- release 1.0 is not made, since the top is not signed off; the top's
  release run was not run
- the full-load IR run reads each bank in about 88% of its cycles, not
  every cycle
- the clock-switch mutant survives: it cuts the register clock only in
  shift, where the interface defines no behaviour at the ports
- thin margins on run 19b's final layout: own flat timing +2.3 ps at SS
  (tile 7's hdr_ready into the header ingress) and sign-off hold +5.3 ps at
  FF in shift
- the ECO's timing after its repair is optimistic: the nets of the buffers
  that the design repair adds are timed with wire load models until they
  are routed, and every net is routed again, so run 19's round 1 estimate of
  -4.3 ps became -85.8 ps once routed, round 2's +0.1 ps became -29.5 ps,
  and run 19b's round 2 +10.0 ps became -27.8 ps; the threshold-swap stage
  closed the rest without touching a wire. The same estimates left 31 tile
  input pins above their new slew limit
- run 19b repeats only the second ECO round with the tile input margins;
  its earlier stages ran without them
- the tile pin trim can only speed up or slow down a pin that has a delay
  buffer ahead of its gate (tiles 2, 3 and 7 have none and stay 13 to
  16 ps before the pins' mean in run 19); the bank clock trim stops at the
  banks' input hold at FF, so banks 1, 4 and 5 kept their clocks
- the tree's bank clock goals rest on estimated wires, which were 33 to
  85 ps slower than the routed ones in run 19
- the top is far above its estimate of 16,000 cells, because the tail registers,
  empty-word maps and queues hold about 8,600 flops
- the bank overlap item of the sign-off tool is a `tool:` row: it compares bounding
  boxes, so each bank is reported against the tile whose notch holds it, and the
  notch clearance check of `flow/tme_top/check_floorplan.tcl` stands in (tried
  again in `tme_top_first`, in macros-only runs with signoff 1.6d, in
  `tme_top_second`, `tme_top_third`, `tme_top_fourth`, `tme_top_fifth` and
  `tme_top_eighth`, with the same result)
- the top's hand-off views in `build/` come from `make views` on the
  layout that the build folder holds; the integration notes' figures for
  them are those of run 12
- `duplicates` lists the reset-seen block in three RTL files, left as frozen
  RTL, and the tile's leaf-split code in two tile scripts, left because a
  change would rebuild the signed-off tile

The SDC sets no slew limit on clock paths, so no own clock-tree slew check is
needed; the sign-off command's `clocks` check judges clock-pin slew at TT.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
docutils, rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make model` (Murphi models, outside CI), `make model-test`,
`make cases`, `make tile` (tile to GDS and views, with the strap stage), `make tile-check`, `make top`,
`make top-check`, `make reset-sim`, `make check-chains-tile`, `make shift-sim-tile`
and the other own checks of `checks/` (see `checks/README.rst`), and
`make signoff`, which rebuilds every level to GDS and runs the sign-off command
and every own check. Flow stages depend on the content of their inputs, so a
fresh checkout reruns only the stages whose inputs changed.

Source layout: `rtl/` (units, one module per file), `tb/` (testbench and the bank's
plain-write model), `model/` (protocol and reference models), `tests/cases/`
(generated bench cases), `constraints/` (SDC by level and mode), `flow/` (synthesis,
floorplan, grid, placement, clock, routing and ECO scripts), `checks/` (the
project's own sign-off scripts), `signoff/` (configurations,
locked limits and pending items), `doc/` and `runs/`.
