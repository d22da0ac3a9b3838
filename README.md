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

![Routed top of run 22, 452 x 368 um, the eight tiles drawn as their outlines](runs/tme_top_routed_run22.png)

The picture is the routed top of run 22, the build of the current sources
(its final stage at 86efea4): eight tiles in two rows, each bank in its
tile's notch, and the spine between the rows with the top's own logic.
The routed tile of the same sources is in runs/tme_tile_routed_run21.png
(run 22 rebuilt it with the same figures).

**The tile is signed off: its whole sign-off run on run 22 ends in
SIGNOFF PASS (at acf02e8 and at 86efea4). The top meets timing in every
mode and corner on its final layout and passes every check of its whole
sign-off run on run 22 (at acf02e8) but one, the bank overlap item of
`macros`, which stays open on its `tool:` row in `signoff/pending`: the
tool compares bounding boxes, and each bank sits in the notch of its
tile's L. The top is therefore not signed off. The sign-off figures below
come from these runs; runs/top_run22.rst records them.**

- The tile's whole sign-off run (`signoff run signoff/tme_tile.toml -j 3`):
  SIGNOFF PASS, 28 checks, the record check comparing its figures with
  runs/signoff.csv.
- The top's whole sign-off run (`signoff run signoff/tme_top.toml -j 10
  --record`, at acf02e8): SIGNOFF OPEN (not signed off): 28 checks pass,
  slack among them in every mode and corner, and `macros` is open on its
  `tool:` row. Its figures are in runs/signoff.csv.
- The own checks on run 22's final layouts (make check-chains-tile,
  shift-sim-tile, check-chains-top, shift-sim-top at both phase settings,
  check-stagger, check-floor-figures, check-flat-timing, check-ir and
  reset-sim-netlist, at 6504ffd): all pass; flat timing reads setup
  +2.7 ps at SS from inside tile 3 into the result merge.

## Targets and results

The table gives each target of the specification beside the measured figure, with
the run and commit that gave it. RTL figures come from the sign-off bench
(`signoff run signoff/tme_top.toml --only bench`). Layout figures are at the SS
corner with 5% derate and 27 ps uncertainty. Layout figures come from run 22,
the build of the current sources: the whole sign-off runs of both levels at
acf02e8 and the own checks on the final netlists and layouts at 6504ffd,
except where a row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.889 ps | 888.889 ps in every run | all |
| Headers per batch | 24 (16 to 28) | 24 | bench, 2f8e18d |
| Sustained throughput | at least 575 headers per kcycle at B = 24 | 630.2 | sign-off bench in the whole runs of run 22, acf02e8 |
| First result after the final read address | at most 22 cycles | 22 (upper bound the bench can see) | sign-off bench in the whole runs of run 22, acf02e8 |
| Tile cells | about 26,000 | 29,884 after synthesis, 36,666 routed (120 hold buffers from the ECO stage) | tile of run 22 |
| Top cells of its own | about 16,000 (estimate) | logic_cells 46,923 in the size check; 63,067 after the tree; 64,552 final: 55,539 RVT, 8,983 LVT, 30 SLVT | top run 22, whole run at acf02e8 |
| Tile utilization | 52% | 52.9% at placement (band 50 to 56%), 60.9% routed | make check-floor-figures on run 22 |
| Tile setup at SS | met | met (0 ps on lockup latches, which borrow time; +12.3 ps on flops in the flow's final report) | whole run on the tile of run 22, acf02e8 |
| Tile hold at SS and FF | met | +14.0 ps SS, +14.6 ps TT, +11.9 ps FF | whole run on the tile of run 22, acf02e8 |
| Tile clock-pin slew at TT | at most 60 ps | 45.6 ps; port register skew 42.3 ps at SS (at most 44.4) | whole run on the tile of run 22, acf02e8 |
| Tile static IR, 0.4% share | at most 0.4% | 0.254% VDD, 0.180% VSS | whole run on the tile of run 22, acf02e8 |
| Tile routing, DRC, LVS | clean | pass (the DRC deck on a sample of 36 of 165 windows) | whole run on the tile of run 22, acf02e8 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the record check comparing its figures with runs/signoff.csv (power 2.505 mW) | whole runs on the tile of run 22, 86efea4 and acf02e8 |
| Tile release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 28 checks | release run on the tile of run 22, 82b9e30 |
| Top setup at SS | within about -44 ps at placement | -2.0 ps at placement; in shift +102.5 ps after the shift session, which has a 100 ps margin | top run 22, 1c48236 |
| Top setup after the clock tree | met | -83.7 ps at `u_bank7.u_ram/ce_in` (TNS -1.19 ns), which the ECO rounds repair | top run 22, 1c48236 |
| Top hold after the clock tree | met | +8.9 ps FF | top run 22, 1c48236 |
| Top global route | no overflow | 0 | top runs 13 to 22 |
| Top detailed route | no violation | 0 after seven passes (50 minutes at 10 threads), 0 after each ECO round's route of every net, and 0 after the final stage's route of the seven nets without wires (four passes, 29 minutes); the threshold swaps and the last repair stage's swaps change no wire | top run 22, 1c48236 to 86efea4 |
| `scan_en` in capture | 445 ps input budget | met: the whole run's capture mode, where the port and se are free, times the port against its budget and the se distribution as multicycle paths of 8 cycles, and its worst figures over every endpoint are setup +9.5 ps at SS and hold +1.7 ps at FF | whole run on run 22, acf02e8 |
| Top timing on the final layout | met in every mode and corner | met: setup +9.5 ps at SS in func and capture (`s_ent_tvalid` to `u_ent_ingress.g_queue[0].u_queue.push_data[9]`), +129.0 ps at TT, +184.5 ps at FF; shift setup +76.5 ps at SS; hold +5.7 ps at SS (`u_hdr_ingress.u_skid.entry[151]`), +6.0 ps at TT, +1.7 ps at FF (`u_bank_ctrl7.g_lane[1].stored[25]` into bank 7's write data); clock-pin slew 37.0 ps at TT (at most 60); port register skew at most 39.3 ps; slew and capacitance within their limits | whole run on run 22, acf02e8 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, macros open on its `tool:` row: slack, lvs, drc (the deck on 341 of 1,702 windows, no violation), routing, gatesim, equiv, crossings, ir (0.870%), power (125.1 mW, 109.4 mW of it the banks), clocks, electrical, mutants, levels and the rest | whole run on run 22, acf02e8 |
| Own flat timing | met in every mode | PASS in every mode: func and capture setup +2.7 ps at SS (`u_tile3/res_slot[6]` inside tile 3 to `u_res_merge.u_buffer.entry[38]`, timed flat through the tile's netlist), hold +5.7 ps at SS and +1.7 ps at FF; shift setup +97.6 ps at SS, hold +17.3 ps at SS and +5.1 ps at FF; 70 drivers without parasitics | make check-flat-timing on run 22, 6504ffd |
| SLVT share | at most 25% per level | 0% of the 36,666 cells of the tile; 30 of the 64,552 cells of the top (0.05%) | make check-floor-figures on run 22, 6504ffd |
| Chains | 16 per tile within 5% | 16 chains of 541 to 542 flops in the tile; at the top 36 chains of 2,211 to 2,215 flops (0.2%) | make check-chains-tile and check-chains-top on run 22's final netlists |
| Shift simulation | every chain | the tile passes (16 chains, 638 shifts); the top passes at the phase settings 0,1,2,3 and 1,2,3,0 (36 chains, 2,311 and 2,312 shifts), with the port register of `scan_en` | make shift-sim-tile and shift-sim-top on run 22's final netlists |
| Coverage | 90% lines and branches | tile 100% lines and branches; top 99.7% lines and 99.7% branches | whole runs of run 22, acf02e8 |
| Mutants | 85% of 30, 70% of 20 | top 28 of 30 and 20 of 20 (survivors: the clock-switch mutant and a stuck result-ready term in tile 4's unsent count); tile 30 of 30 and 19 of 20 (survivor: a stuck waiting flag in `tile_result`) | whole runs of run 22, acf02e8 |
| Four-state reset | no unknown control output | passes at both levels, on the RTL and on Yosys's conversion of it | make reset-sim, 2ce6953; make reset-sim-netlist, 6504ffd |
| Stagger | at least 700 ps | 711.5 ps at SS between phase groups 3 and 0 (723.5 to 747.6 ps for the others), 777.6 ps at FF | make check-stagger on run 22, 6504ffd |
| Static IR, both workloads | 3% at 1.25 x power | full load 1.178% VDD, 1.309% VSS; scan shift 1.165% VDD, 1.178% VSS (the larger of the top's worst and the tile's plus the top's at the tiles); activity from simulations of run 22's final netlists; each bank read in 1,604 to 1,612 of the full load's 1,828 steady cycles (88%) | make check-ir on run 22, 6504ffd |

## Closed and open

Closed:
- the specification, interface, design review and test notes in `doc/`, with
  the top's clock plan, the resets' minimum lengths and the two withdraw
  limits written as rules for software with a bench case at each boundary
- two Murphi models of the list protocol (`make model`) and a Python reference model
  that generates the bench cases (`make cases`)
- the RTL of every unit at full size, frozen at 3ecfa97 with the changes
  that the freeze rule allows: every clock gate's enable and every bank
  input comes from registers, and the register clock switch resets from
  any start (2e6652e); the result merge's picks, room bound and room
  registers, each proven equivalent to the frozen module (48452d1,
  1653dc8); and two changes of behaviour: a scan's final read is not held
  while a tile's result waits on a low `res_ready`, so withdraws run while
  the result stream is held (4e28be7), and `scan_en` is registered at the
  port (2ce6953)
- a self-checking testbench of twelve runs, with the resets at their minimum
  lengths from random starts, alone, together and across transfers between
  the clocks, and 1,020 withdraws on one tile with the result stream held
  (the csr run); mutants and coverage above their bars at both levels; a
  four-state reset simulation
- constraints by mode for both levels; the top's capture mode times the
  `scan_en` port against its budget and the se distribution as multicycle
  paths, and the tile's capture mode gives the result outputs 600 ps
- the tile: flow from synthesis to GDS and per-corner views (one corner a
  session, each data input with a 60 ps slew limit), an ECO stage that mends
  hold and routes every net again, the strap stage, and SIGNOFF PASS in its
  whole sign-off run on run 22 (figures in `runs/signoff.csv`) and in
  its release run
- the top flow: floorplan (52 um spine, tiles off the global router's grid
  boundary), a supply grid with single-cut rail stacks on the router's
  tracks, a clock tree that brings every group to one mean and balances the
  register domain, balanced chains, an ECO stage in two rounds on the routed
  database (the tile pins and then the banks' clocks trimmed on the routed
  wires, tile inputs buffered, far clock sinks given copies of their leaf
  driver, each round repaired and routed again, the second with hold in
  shift at FF timed in a session of its own), a threshold-swap stage that
  changes no wire, a last repair stage on the extracted wires (threshold
  swaps down for setup and up for hold, SLVT among them, and delay buffers
  at hold endpoints, legalized with every other cell locked), a final stage
  that routes the nets left without wires and renames nets named as an
  instance, and a GDS merge that keeps the tile's cell as drawn
- the top's timing on run 22's final layout, met in every mode and corner
  in its whole sign-off run and in own flat timing
- the top's sign-off configuration: the allowed constant outputs and unread
  inputs, one crossing entry per scheme (se's crossing into the TAP's
  STATUS synchronizer among them), and the scan enables held in the
  comparison
- the flow's final report reads the constraints on the extracted wires, as
  sign-off does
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

Open (the sign-off items among them stand in `signoff/pending` too):
- the bank overlap item of the sign-off command's `macros` check is a
  `tool:` row: it compares bounding boxes, so each bank is reported against
  the tile whose notch holds it, and the notch clearance check of
  `flow/tme_top/check_floorplan.tcl` stands in (tried again in every whole
  run of the top, the last on run 22 at acf02e8, with the same result); the
  top is not signed off while it stands, so release 1.0 is not made and the
  top's release run was not run
- `make signoff` has not run on the current sources as one command: run 22
  ran its stages by their make targets; the top's synthesis ran at 1c48236
  and was not run again for 7313353, whose RTL differs by one comment and
  for which Yosys writes the same netlist, byte for byte
- the top's timing is met with little to spare: hold +1.7 ps at FF into
  `u_bank7.u_ram/wd_in[89]` and setup +9.5 ps at SS from `s_ent_tvalid`,
  since the last repair stage works to margins of 3 ps (the flow's final
  report reads +1.7 ps and +10.2 ps at the same endpoints)
- the final read's hold behind more than 10 unsent results is reached by
  the bench's full run, but no check measures it, so the mutants that
  remove it survive (a stuck unsent count in tile 4 at the top, a stuck
  waiting flag in the tile). At the ports the hold moves only the claim or
  withdraw behind the scan, by 12 to 14 cycles, which the documents bound
  nowhere, since the result store opens only after the previous batch's
  last result has left. The sign-off command's design check refuses a
  bench that reaches inside the design, so no probe of the bank
  controller's final read is in the bench
- the ECO rounds make the far clock sinks' copies of leaf drivers before
  their incremental global route starts, so a copy's net whose cells did
  not move gets no guide and no wire (`clock_far_copy_1`); the final stage
  routes such nets, and the order in the rounds is not mended, since that
  would change the first round's code under run 22's layout
- the ECO rounds' far tile input rule gives the driver of an input inside a
  tile's outline the RVT BUFx12f even where the repair had chosen an LVT
  cell (`u_tile6/claim_ready`); the threshold swaps take such a cell back to
  LVT only where setup still misses
- the full-load IR run reads each bank in about 88% of its cycles, not
  every cycle
- the clock-switch mutant survives: it cuts the register clock only in
  shift, where the interface defines no behaviour at the ports
- the ECO rounds repair hold on the placement estimate under the SPEF, and
  their route of every net leaves a few endpoints some picoseconds short
  of their estimates; the last repair stage mends those on the extracted
  wires
- the ECO rounds copy a leaf driver for a far flop even below a unit clock
  gate, which loads the gate with a long wire; the second round's hold
  repair closes what that costs
- the tile pin trim can only speed up or slow down a pin that has a delay
  buffer ahead of its gate (tiles 2, 3 and 7 have none); the bank clock
  trim takes at most two delay buffers and leaves at most 128 inputs a bank
  to the hold repair, so bank 2 takes one and bank 3 none
- the tree's bank clock goals rest on estimated wires, which were 33 to
  85 ps slower than the routed ones in run 19
- the top is far above its estimate of 16,000 cells, because the tail registers,
  empty-word maps and queues hold about 8,600 flops
- the top's hand-off views in `build/` come from `make top-views` on the
  layout that the build folder holds (run 22's were written on its final
  layout at 6504ffd); the integration notes' figures for them are those of
  run 12
- `duplicates` also lists the top ECO rounds' legalization of the edits
  beside the same lines in the tile's ECO stage, and their leaf driver copy
  beside the tree's cut of wide leaves, left because a shared procedure
  would change the stage inputs of the signed-off tile and of run 22's
  clock tree; the same holds for the last repair stage's reading of a
  path's cells, beside the threshold stage's, and its legalization with
  every other cell locked, beside the tile's ECO stage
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
