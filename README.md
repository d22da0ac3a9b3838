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

![Routed top of run 16, 452 x 368 um, the eight tiles drawn as their outlines](runs/tme_top_routed_run16.png)

The picture is the routed top of run 16 (flow of commit e65baf2, RTL of
48452d1): eight tiles in two rows, each bank in its tile's notch, and the
spine between the rows with the top's own logic. The routed tile of the
tenth pass (commit 8cd0cfb) is in runs/tme_tile_routed.png; run 16 holds the
tile of the ninth sign-off run.

**The tile is signed off; the top is not.** The tile's whole `signoff run`
ends in SIGNOFF PASS on the sources of 8cd0cfb (`tme_tile_tenth`, 27 checks,
the outline goal met; its figures written to runs/signoff.csv with
`--record`) with the GDS of the tenth pass (runs/tile_tenth_pass.rst), in
which the tile's result outputs have 600 ps outside the tile for the
result merge. The earlier tile, whose result outputs had 330 ps, passed as
`tme_tile_ninth` (sources of 839a921, GDS of bde4e50); the top's layout of
run 16 and its sign-off run hold that tile.
The RTL was frozen at 3ecfa97, and three changes followed under the freeze rule
(2e6652e, review row L13; 48452d1, review row L14, the result merge's
arbitration rewritten with the same function; review row L15, the result
merge's room bounds kept in registers, with the same function).

The top's current layout is run 16 (runs/top_run16.rst): the RTL of 48452d1,
a shift-mode setup repair after placement, design repair that sees the
held scan_mode and scan_en nets, a tree that brings the tile pins level and
copies wide leaves, and the ECO stage that routes every net again after its
repair, with zero violations. Its whole sign-off run `tme_top_third` (on the
sources of 5a27883) passes 24 checks, among them drc, lvs, gatesim, ir,
equiv, crossings, corners and levels; routing, clocks and electrical failed
only on their pending rows, now removed. It leaves open setup at SS in func
and capture (-120.4 ps from the tiles' result outputs into the result merge,
189 endpoints, and -8.8 ps at one result output port); shift setup (+4.8 ps)
and hold (+3.7 ps) are met in every mode and corner. The best setup figure of
this class on a final layout is run 15b's -81.9 ps (`tme_top_second`,
runs/top_run15.rst). Each open item stands in `signoff/pending` with its
figure.

Runs 17 to 19 (runs/top_run17.rst) judge the next changes at the clock tree
and global route; none of them was routed in detail. Run 17 (run 16's
placement, flow of 8329292) brings the tile pins within half a delay
buffer's step: the tree's worst setup went from -135.7 to -88.0 ps, and the
ECO stage now repairs every violating endpoint. Run 18 adds the RTL change
of review row L15 (1653dc8) and the tenth tile: after the tree the result
merge's class is met (+0.4 ps) and the tree's TNS is -0.4 ns, and two other
classes of tile outputs lead, `hdr_ready` into the header ingress (-88.2 ps)
and `claim_pending` into bank controller 7 (-173.5 ps at global route), with
the tiles' flops 34 ps after the top group. Run 19 also gives the tile pins a half-step tolerance in
the groups' step (ac1fa16): the tree's worst setup is -33.8 ps
(TNS -0.43 ns), and global route -148.6 ps at bank controller 7 from tile
7's `claim_pending` (no overflow), a class that the ECO stage repaired in
run 16.

## Targets and results

The table gives each target of the specification beside the measured figure, with
the run and commit that gave it. RTL figures come from the sign-off bench
(`signoff run signoff/tme_top.toml --only bench`). Layout figures are at the SS
corner with 5% derate and 27 ps uncertainty. Tile sign-off figures come from
the whole run `tme_tile_tenth` on the GDS of the tenth pass (commit 8cd0cfb); the
top's sign-off figures come from `tme_top_third` on run 16 (commit 5a27883).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.889 ps | 888.889 ps in every run | all |
| Headers per batch | 24 (16 to 28) | 24 | bench, 2f8e18d |
| Sustained throughput | at least 575 headers per kcycle at B = 24 | 630.2 (630.2 again on the RTL of 1653dc8) | bench +test=workload in tme_top_third, 48452d1 |
| First result after the final read address | at most 22 cycles | 22 (upper bound the bench can see; 22 again on the RTL of 1653dc8) | bench +test=latency in tme_top_third, 48452d1 |
| Tile cells | about 26,000 | 29,817 after synthesis, 37,526 routed (588 hold buffers from the ECO stage) | tile, tenth pass, 8cd0cfb |
| Top cells of its own | about 16,000 (estimate) | logic_cells 46,966 in the size check at 1653dc8 (47,060 at 48452d1, 47,058 at 2e6652e); 53,753 placed, 62,919 after the tree with 6,946 hold buffers and 63,750 final | size check in tme_top_third, 48452d1; top run 16, e65baf2 |
| Tile utilization | 52% | 52.8% at placement, 61.8% routed | tile, tenth pass, 8cd0cfb |
| Tile setup at SS | met | met (0 ps on lockup latches, +23.1 ps on flops in the flow; result outputs +35.4 ps against 600 ps outside) | tme_tile_tenth, 8cd0cfb |
| Tile hold at SS and FF | met | +18.7 ps SS, +18.4 ps TT, +11.9 ps FF | tme_tile_tenth, 8cd0cfb |
| Tile clock-pin slew at TT | at most 60 ps | 41.9 ps; port register skew 38.1 ps at SS (at most 44.4) | tme_tile_tenth, 8cd0cfb |
| Tile static IR, 0.4% share | at most 0.4% | 0.143% VDD, 0.203% VSS | tme_tile_tenth, 8cd0cfb |
| Tile routing, DRC, LVS | clean | pass (the DRC deck on a sample of 36 of 165 windows) | tme_tile_tenth, 8cd0cfb |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the outline goal (figures recorded with --record, so the record check compared nothing) | tme_tile_tenth, sources and GDS of 8cd0cfb (before it tme_tile_ninth, 28 checks, GDS of bde4e50) |
| Top setup at SS | within about -44 ps at placement | +1.5 ps at placement (run 15: -9.2 ps); in shift +102.6 ps after the shift session, which has a 100 ps margin | top run 16, e65baf2 |
| Top setup after the clock tree | met | -135.7 ps from tile 7's result outputs into the result merge (TNS -4.8 ns; run 15b -117.4 ps, TNS -19.5 ns), of which about 105 ps is the 5% derate on the clock paths that the tiles and the top do not share | top run 16, e65baf2 |
| Top hold after the clock tree | met | +17.4 ps SS, +9.5 ps FF with 6,946 hold buffers (run 15b: 6,092) | top run 16, e65baf2 |
| Top global route | no overflow | 0 (run 12: 2,770) | top runs 13 to 16 |
| Top detailed route | no violation | 0 after ten search passes in 58 minutes, and 0 after the ECO stage's route of every net (ten passes, 60 minutes) | top run 16, e65baf2 |
| Top timing on the final layout | met in every mode and corner | setup -120.4 ps SS in func and capture (the result merge, 189 endpoints; run 15b -81.9 ps), output setup -8.8 ps at m_res_tdata[3]; shift setup +4.8 ps and hold +3.7 ps, met in every mode and corner; clock-pin slew 51.3 ps at TT, port register skew 43.3 ps at SS | tme_top_third, 5a27883 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (drc, lvs, gatesim, ir among them); slack open, macros a tool: row; routing, clocks and electrical failed only on their pending rows, which are removed | tme_top_third, 5a27883 |
| SLVT share | at most 25% per level | 0% in the tile, 0% of the 63,750 cells of the top | make check-floor-figures on run 16's final layout, e65baf2 |
| Chains | 16 per tile within 5% | 16 chains of 541 to 542 flops in the tile; at the top 36 chains of 2,211 to 2,215 flops (0.2%) | make check-chains-tile on the final tile of cc7149f; make check-chains-top on run 16's final netlist, e65baf2 |
| Shift simulation | every chain | tile passes on its final netlist of cc7149f (16 chains, 638 shifts); the top passes on run 16's final netlists at the phase settings 0,1,2,3 and 1,2,3,0 (36 chains, 2,311 and 2,312 shifts) | make shift-sim-tile; make shift-sim-top on run 16, e65baf2 |
| Coverage | 90% lines and branches | tile 100%, top 99.7% lines and 99.7% branches | tile CI, 27c5965; top in tme_top_third, 48452d1 |
| Mutants | 85% of 30, 70% of 20 | top 29 of 30, 20 of 20 (the clock-switch survivor); tile 30 of 30, 20 of 20 | top in tme_top_third, 48452d1; tile bench run at 4a3ca37 |
| Four-state reset | no unknown control output | passes at both levels | make reset-sim, 27c5965 |
| Stagger | at least 700 ps | 700.6 ps at SS between phase groups 3 and 0 (731.1 to 751.3 ps for the others), 777.6 ps at FF; passes with 0.6 ps of margin at SS (run 15b: 697.5 ps) | make check-stagger on run 16's final netlists, e65baf2 |
| Static IR, both workloads | 3% at 1.25 x power | full load 1.178% VDD, 1.340% VSS; scan shift 1.381% VDD, 1.175% VSS (the larger of the top's worst and the tile's plus the top's at the tiles); activity from simulations of the final netlists, with each bank read in 1,604 to 1,612 of the full load's 1,828 steady cycles (88%) | make check-ir on run 16's final layout, e65baf2 |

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
  session), an ECO stage that mends hold and routes every net again, the
  strap stage, and SIGNOFF PASS in its whole sign-off run `tme_tile_tenth`
  on the sources of 8cd0cfb, with its result outputs at 600 ps outside the
  tile (figures in `runs/signoff.csv`)
- the top flow: floorplan (52 um spine, tiles off the global router's grid
  boundary), a supply grid with single-cut rail stacks on the router's
  tracks, a clock tree that brings every group to one mean and balances the
  register domain, balanced chains, an ECO stage on the routed database, and
  a GDS merge that keeps the tile's cell as drawn
- the top's sign-off configuration: the allowed constant outputs and unread
  inputs, one crossing entry per scheme, and the scan enables held in the
  comparison
- on run 16's layout (`tme_top_third`), the top's drc, lvs, gatesim, ir,
  grid, power, equiv, rtl, structure, crossings, corners, parasitics, sdc,
  exceptions, constrained, size, placement, routing (zero violations),
  clocks (clock-pin slew and port register skew), electrical and levels
  checks, shift setup and hold in every mode and corner, the chain check
  (36 chains within 0.2%), the shift simulation at both phase settings and
  the stagger check (700.6 ps at SS)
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
- top sign-off: `tme_top_third` on run 16 leaves slack open
  (runs/top_run16.rst, section 9)
- top setup in func and capture: on run 16's final layout the result
  merge's arbitration from the tiles' result outputs (-120.4 ps at SS; run
  15b -81.9 ps) and output setup at m_res_tdata[3] (-8.8 ps). Judged at the
  tree in run 18 (tenth tile, RTL of 1653dc8) the merge's class is met and
  the worst classes are other tile outputs: `hdr_ready` into the header
  ingress and `claim_pending` into bank controller 7 (runs/top_run17.rst);
  no layout with these changes has been routed in detail
- own flat timing on the final top: the same setup class (-127.9 ps); shift
  setup and hold pass
- the full-load IR run reads each bank in about 88% of its cycles, not
  every cycle (make check-ir passes on run 16 at 1.381% at most)
- release 1.0 is not made, since the top is not signed off
- the clock-switch mutant survives: it cuts the register clock only in
  shift, where the interface defines no behaviour at the ports
- the closed classes of run 16 hold by thin margins: stagger 0.6 ps at SS,
  port register skew 1.1 ps at SS, shift setup 4.8 ps and hold 3.7 ps at FF
- the tree moves a tile pin in steps of one delay buffer (43 to 45 ps), so
  a pin can end up to half a step from the others: in run 19 tile 5's pin
  ended 26 ps after the other seven, and adjacent phase groups led by
  28.7 ps at SS after the tree; the leaf step measures leaves against the
  goal rather than the group's mean after the gate delays
- run 16's final netlist comes from its ECO database with 24 leaf copy nets
  renamed, since its tree stage (e65baf2) gave each copy and its net one
  name; the tree stage of 5a27883 gives the same names directly
- the top is far above its estimate of 16,000 cells, because the tail registers,
  empty-word maps and queues hold about 8,600 flops
- the bank overlap item of the sign-off tool is a `tool:` row: it compares bounding
  boxes, so each bank is reported against the tile whose notch holds it, and the
  notch clearance check of `flow/tme_top/check_floorplan.tcl` stands in (tried
  again in `tme_top_first`, in macros-only runs with signoff 1.6d, in
  `tme_top_second` and in `tme_top_third`, with the same result)
- the scripted tile ECO's detailed route has not run since its first attempt
  crashed (the signed-off tile does not use it)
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
