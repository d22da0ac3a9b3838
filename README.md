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

![Routed top of run 21, 452 x 368 um, the eight tiles drawn as their outlines](runs/tme_top_routed_run21.png)

The picture is the routed top of run 21, the build of the current sources
(its final stage at c4542f0): eight tiles in two rows, each bank in its
tile's notch, and the spine between the rows with the top's own logic.
The routed tile of the same run is in runs/tme_tile_routed_run21.png.

**The tile's whole sign-off run on the current sources ends in SIGNOFF
PASS (run 21, at 7cd7a7f), and so does its release run (at 007ac28, whose
tile sources and configuration are those of 7cd7a7f). The top is laid out
to the end on the current sources and is not signed off: its whole run at
7cd7a7f misses three endpoints by 0.2 to 5.2 ps (setup at SS into bank 7's
address, hold at SS inside the header skid buffer, hold at FF into one of
bank 7's write data inputs) and leaves the bank overlap item open, a
`tool:` row; its other 27 checks pass.**

The sources changed in these ways after run 20 (runs/top_run21.rst):

- A withdraw no longer stays busy while the result stream is held. A batch
  swapped in behind a stored batch with more than 10 unsent results used to
  wait at its final read while the stream was held, and the open scan kept
  every withdraw of the tile off. The final read is now not held while a
  result of the tile waits on a low `res_ready` (4e28be7). The bench's csr
  run holds the stream and runs 1,020 withdraws on one tile and 256 in each
  of four variants, which stay busy on the earlier RTL (2f565bf). The
  sustained run still gives 630.2 headers per kcycle and the first-result
  figure 22 cycles.
- The top's capture mode times the `scan_en` port against its 445 ps budget
  and the se distribution as multicycle paths of 8 cycles (71283db), and
  `scan_en` is registered at the port (2ce6953), because its path into the
  gate enable registers missed setup by 282.1 ps at SS in the first clock
  tree of run 21. The Test Notes' shift sequence moves by one edge. The
  capture mode bounds the clock switch's synchronizer inputs to one clk
  period (f0a32e9), and the sign-off configuration lists se's crossing
  into the TAP's STATUS synchronizer, which capture now sees (7cd7a7f).
- The tile's capture constraints give the result outputs 600 ps outside the
  tile, as func and shift do (56083e1).
- CI runs mutants at both levels (19cd69b).
- The top's flow: the second ECO round times hold in shift at FF in a
  session of its own and buffers the scan inputs below the margin
  (007ac28); its bank clock trim counts on the hold repair for the inputs
  that a delay buffer leaves below the hold margin (7de59d5), which took
  bank 7's address from -63.5 ps to -5.2 ps at SS; and the final stage
  routes nets that the ECO rounds left without wires and renames nets that
  carry an instance's name (c4542f0), two faults that a first sign-off
  run on this layout found (LVS: one clock pin open; a netlist that the
  gate-level reading refused).

Run 21 rebuilt both levels from synthesis to GDS and views: the tile at
71283db (its sources as at 7cd7a7f), the top's synthesis at 2ce6953, its
stages from global placement to the first ECO round at ea4da3e, and its
second ECO round and later stages at the commits named above.

- The tile's whole sign-off run (`signoff run signoff/tme_tile.toml -j 3`,
  at 7cd7a7f): SIGNOFF PASS, 28 checks, the record check comparing its
  figures with runs/signoff.csv. Setup 0.0 ps on the lockup latches, hold
  +11.9 ps at FF, clock-pin slew 45.6 ps at TT, port register skew 42.3 ps,
  static IR 0.254%. The release run (`--release`, at 007ac28) passes too.
- The top's whole sign-off run (`signoff run signoff/tme_top.toml -j 10
  --record`, at 7cd7a7f): SIGNOFF FAIL, 27 checks pass; slack fails at
  three endpoints (`signoff/pending`), macros is open on its `tool:` row.
  Its figures are in runs/signoff.csv.
- The own checks on the final layouts (make check-chains-top,
  shift-sim-top, check-stagger, check-floor-figures, check-flat-timing,
  check-ir at c4542f0, whose checks and flow equal those of 7cd7a7f): all
  pass but flat timing, which fails in func and capture at the same three
  endpoints as sign-off.

Each open item stands in `signoff/pending` with its figure.

## Targets and results

The table gives each target of the specification beside the measured figure, with
the run and commit that gave it. RTL figures come from the sign-off bench
(`signoff run signoff/tme_top.toml --only bench`). Layout figures are at the SS
corner with 5% derate and 27 ps uncertainty. Layout figures come from run 21,
the build of the current sources: the tile's whole sign-off run at 7cd7a7f,
the top's whole sign-off run at 7cd7a7f, and the own checks on the final
netlists and layouts at c4542f0 (checks and flow as at 7cd7a7f), except
where a row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.889 ps | 888.889 ps in every run | all |
| Headers per batch | 24 (16 to 28) | 24 | bench, 2f8e18d |
| Sustained throughput | at least 575 headers per kcycle at B = 24 | 630.2 | sign-off bench in the whole runs of run 21, 7cd7a7f |
| First result after the final read address | at most 22 cycles | 22 (upper bound the bench can see) | sign-off bench in the whole runs of run 21, 7cd7a7f |
| Tile cells | about 26,000 | 29,884 after synthesis, 36,666 routed (120 hold buffers from the ECO stage) | tile of run 21 |
| Top cells of its own | about 16,000 (estimate) | logic_cells 46,923 in the size check; 63,067 after the tree; 64,549 final, 9,013 of them LVT (run 20: 65,213) | top run 21, whole run at 7cd7a7f |
| Tile utilization | 52% | 52.9% at placement (band 50 to 56%), 60.9% routed | make check-floor-figures on run 21 |
| Tile setup at SS | met | met (0 ps on lockup latches, which borrow time; +12.3 ps on flops in the flow's final report) | whole run on the tile of run 21, 7cd7a7f |
| Tile hold at SS and FF | met | +14.0 ps SS, +14.6 ps TT, +11.9 ps FF | whole run on the tile of run 21, 7cd7a7f |
| Tile clock-pin slew at TT | at most 60 ps | 45.6 ps; port register skew 42.3 ps at SS (at most 44.4) | whole run on the tile of run 21, 7cd7a7f |
| Tile static IR, 0.4% share | at most 0.4% | 0.254% VDD, 0.180% VSS | whole run on the tile of run 21, 7cd7a7f |
| Tile routing, DRC, LVS | clean | pass (the DRC deck on a sample of 36 of 165 windows) | whole run on the tile of run 21, 7cd7a7f |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the record check comparing its figures with runs/signoff.csv (power 2.505 mW) | whole run on the tile of run 21, 7cd7a7f |
| Tile release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 28 checks | release run on the tile of run 21, 007ac28 |
| Top setup at SS | within about -44 ps at placement | -2.0 ps at placement; in shift +102.5 ps after the shift session, which has a 100 ps margin | top run 21, ea4da3e |
| Top setup after the clock tree | met | -83.7 ps at `u_bank7.u_ram/ce_in` (TNS -1.19 ns; run 20 -38.2 ps) | top run 21, 2ce6953 |
| Top hold after the clock tree | met | +8.9 ps FF | top run 21, 2ce6953 |
| Top global route | no overflow | 0 | top runs 13 to 21 |
| Top detailed route | no violation | 0 after seven passes (43 minutes at 10 threads), and 0 after each ECO round's route of every net (seven and eight passes, 43 and 47 minutes) and after the final stage's route of the one net without wires (one pass); the threshold-swap stage changes no wire | top run 21, ea4da3e to c4542f0 |
| `scan_en` in capture | 445 ps input budget | into its port register +75.1 ps setup and +53.3 ps hold at SS, +241.8 ps and +27.8 ps at FF; the se distribution's multicycle paths over 6 ns of setup, hold at least +110.2 ps at SS and +32.2 ps at FF (`u_bank6.u_ram/ce_in`), on the final layout in OpenSTA sessions of one corner each; the whole run's capture mode fails only at the three endpoints of the next row | top run 21, final layout, 7cd7a7f |
| Top timing on the final layout | met in every mode and corner | not met at three endpoints: setup -5.2 ps at SS in func and capture (`u_ent_ingress.g_queue[7].u_queue.count[0]` to `u_bank7.u_ram/addr_in[7]`), hold -3.9 ps at SS in every mode (`u_hdr_ingress.in_seq[31]` to `u_hdr_ingress.u_skid.entry[43]`), hold -0.2 ps at FF in every mode (`u_bank_ctrl7.g_lane[1].stored[21]` to `u_bank7.u_ram/wd_in[85]`); otherwise setup +129.0 ps at TT and +184.5 ps at FF in func, shift setup +76.5 ps at SS, hold +1.9 ps at TT; clock-pin slew 37.0 ps at TT (at most 60); port register skew 36.7 ps at SS on clk (at most 44.4), 39.3 ps on axil_clk (at most 88.9) and 39.1 ps on shift_clk0 (at most 177.8); slew and capacitance within their limits | whole run on run 21, 7cd7a7f |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass: slack fails at the three endpoints above, macros is open on its `tool:` row; lvs, drc (the deck on 341 of 1,702 windows), routing, gatesim, equiv, crossings, ir (0.870% on VSS), power (125.1 mW, 109.4 mW of it the banks), clocks, electrical, mutants and the rest pass | whole run on run 21, 7cd7a7f |
| Own flat timing | met in every mode | FAIL in func and capture at the same three endpoints as sign-off (setup -5.2 ps at SS, hold -3.9 ps at SS, -0.2 ps at FF); PASS in shift: setup +97.6 ps at SS, hold +17.3 ps at SS and +5.1 ps at FF | make check-flat-timing on run 21, c4542f0 |
| SLVT share | at most 25% per level | 0% of the 36,666 cells of the tile and of the 64,549 cells of the top | make check-floor-figures on run 21, c4542f0 |
| Chains | 16 per tile within 5% | 16 chains of 541 to 542 flops in the tile; at the top 36 chains of 2,211 to 2,215 flops (0.2%) | make check-chains-tile and check-chains-top on run 21's final netlists |
| Shift simulation | every chain | the tile passes (16 chains, 638 shifts); the top passes at the phase settings 0,1,2,3 and 1,2,3,0 (36 chains, 2,311 and 2,312 shifts), with the port register of `scan_en` | make shift-sim-tile and shift-sim-top on run 21's final netlists |
| Coverage | 90% lines and branches | tile 100% lines and branches; top 99.7% lines and 99.7% branches | whole runs of run 21, 7cd7a7f |
| Mutants | 85% of 30, 70% of 20 | top 28 of 30 and 20 of 20 (survivors: the clock-switch mutant and a stuck result-ready term in tile 4's unsent count); tile 30 of 30 and 19 of 20 (survivor: a stuck waiting flag in `tile_result`) | whole runs of run 21, 7cd7a7f |
| Four-state reset | no unknown control output | passes at both levels, on the RTL and on Yosys's conversion of it | make reset-sim, 2ce6953; make reset-sim-netlist, c4542f0 |
| Stagger | at least 700 ps | 711.5 ps at SS between phase groups 3 and 0 (723.5 to 747.6 ps for the others), 777.6 ps at FF (run 20: 732.5 ps at SS) | make check-stagger on run 21, c4542f0 |
| Static IR, both workloads | 3% at 1.25 x power | full load 1.178% VDD, 1.309% VSS; scan shift 1.165% VDD, 1.178% VSS (the larger of the top's worst and the tile's plus the top's at the tiles); activity from simulations of run 21's final netlists; each bank read in 1,604 to 1,612 of the full load's 1,828 steady cycles (88%) | make check-ir on run 21, c4542f0 |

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
  in registers, proven equivalent (1653dc8); and after them two changes of
  behaviour: a scan's final read is not held while a tile's result waits on
  a low `res_ready`, so withdraws run while the result stream is held
  (4e28be7), and `scan_en` is registered at the port (2ce6953)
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
  whole sign-off run on run 21's tile, the current sources (7cd7a7f), with
  its result outputs at 600 ps outside the tile in every mode (figures in
  `runs/signoff.csv`), and in its release run (007ac28)
- the top flow: floorplan (52 um spine, tiles off the global router's grid
  boundary), a supply grid with single-cut rail stacks on the router's
  tracks, a clock tree that brings every group to one mean and balances the
  register domain, balanced chains, an ECO stage in two rounds on the routed
  database (the tile pins and then the banks' clocks trimmed on the routed
  wires, each round repaired and routed again, the second with hold in
  shift at FF timed in a session of its own), a threshold-swap stage that
  changes no wire, a final stage that routes nets left without wires and
  renames nets named as an instance, and a GDS merge that keeps the tile's
  cell as drawn
- the top's sign-off configuration: the allowed constant outputs and unread
  inputs, one crossing entry per scheme (se's crossing into the TAP's
  STATUS synchronizer among them), and the scan enables held in the
  comparison
- run 21, the build of the current sources: the tile to GDS, views and
  SIGNOFF PASS; the top to GDS and its whole sign-off run, in which every
  check but slack (three endpoints, 0.2 to 5.2 ps) and the bank overlap
  item passes: clocks, electrical, drc, lvs, gatesim, ir, grid, power,
  equiv, rtl, structure, crossings, corners, parasitics, sdc, exceptions,
  constrained, size, placement, routing, bench, coverage, mutants, goals
  and levels; and the own checks on its final layouts (chains, shift
  simulation at both phase settings, floor figures, stagger, IR), with own
  flat timing failing at the same three endpoints; shift hold at FF, which
  missed by 1.3 ps on run 20, is met at every scan input
- the ECO rounds' tile input buffers and far clock sink copies (c78f588,
  9c356f0), which met the slew at the tile inputs and the clock-pin slew at
  TT that failed on run 19b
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
- top timing on run 21's final layout, three endpoints (sign-off and own
  flat timing agree): setup -5.2 ps at SS in func and capture into bank 7's
  address (`u_ent_ingress.g_queue[7].u_queue.count[0]` through twelve LVT
  cells and 120 um of wire over tile 7 from the nearest free row to
  `u_bank7.u_ram/addr_in[7]`), which the second ECO round's bank clock trim
  brought from -90.4 ps; hold -3.9 ps at SS in every mode into
  `u_hdr_ingress.u_skid.entry[43]`, under the skid buffer's unit clock gate
  whose far flops the ECO rounds move to copies of their leaf driver; and
  hold -0.2 ps at FF into `u_bank7.u_ram/wd_in[85]`, one of the inputs
  that bank 7's two delay buffers left to the hold repair. The repairs
  met the two hold paths on their estimates, and their route of every net
  left them short. No stage after the threshold swaps changes them, and
  the flow has no scripted stage for the last few picoseconds on the
  routed database
- hold at TT is +1.9 ps at its worst on the top's final layout, and the
  flow's final report reads three endpoints below its 10 ps setup margin
  (`u_tile4/rst_n` and `u_tile6/claim_ready`, which the flow reads with
  60 ps of tile pin uncertainty that sign-off does not add, and bank 7's
  address)
- `make signoff` has not run on the current sources as one command: run 21
  ran its stages by their make targets, with the top's second ECO round
  run twice (section 4 of runs/top_run21.rst)
- the ECO stage's content stamp was rewritten by hand in run 21's build,
  with its date kept, after the second round's code changed while the
  first round's database stood (the first round's code did not change);
  a build from the committed files runs both rounds
- the final read's hold behind more than 10 unsent results is reached by
  the bench's full run, but no check measures it, so the mutants that
  remove it survive (a stuck unsent count in tile 4 at the top, a stuck
  waiting flag in the tile). At the ports the hold moves only the claim or
  withdraw behind the scan, by 12 to 14 cycles, which the documents bound
  nowhere, since the result store opens only after the previous batch's
  last result has left. A probe of the bank controller's final read
  measured at most 14 cycles to the first result in the full run against
  26 with the hold removed, but the sign-off command's design check refuses
  a bench that reaches inside the design, so the probe is not in the bench
- the ECO rounds make the far clock sinks' copies of leaf drivers before
  their incremental global route starts, so a copy's net whose cells did
  not move gets no guide and no wire (`clock_far_copy_1` in run 21); the
  final stage now routes such nets, but the cause in the rounds is not
  mended, since that would change the first round's code under run 21's
  layout
- the ECO rounds' far tile input rule gives the driver of an input inside a
  tile's outline the RVT BUFx12f even where the repair had chosen an LVT
  cell (`u_tile6/claim_ready` in both rounds of run 21); the threshold swaps
  take such a cell back to LVT only where setup still misses
- release 1.0 is not made, since the top is not signed off; the top's
  release run was not run
- the full-load IR run reads each bank in about 88% of its cycles, not
  every cycle
- the clock-switch mutant survives: it cuts the register clock only in
  shift, where the interface defines no behaviour at the ports
- the ECO rounds' estimates: with the placement estimate under the SPEF,
  run 21's second round met hold on its estimates and its routed wires
  read -4.1 ps at SS and -0.2 ps at FF; every net is still routed again in
  each round
- the ECO rounds copy a leaf driver for a far flop even below a unit clock
  gate: in run 20 the copy for `u_hdr_ingress.u_skid.entry[11]` loaded an
  ICGx1 with 77 um of wire, and the first round's route missed hold by
  115.4 ps at SS under that gate, which the second round's hold repair
  closed
- the tile pin trim can only speed up or slow down a pin that has a delay
  buffer ahead of its gate (tiles 2, 3 and 7 have none and stay 13 to
  16 ps before the pins' mean in run 19); the bank clock trim takes at most
  two delay buffers and leaves at most 128 inputs a bank to the hold
  repair, so bank 2 took one and bank 3 none in run 21
- the tree's bank clock goals rest on estimated wires, which were 33 to
  85 ps slower than the routed ones in run 19
- the top is far above its estimate of 16,000 cells, because the tail registers,
  empty-word maps and queues hold about 8,600 flops
- the bank overlap item of the sign-off tool is a `tool:` row: it compares bounding
  boxes, so each bank is reported against the tile whose notch holds it, and the
  notch clearance check of `flow/tme_top/check_floorplan.tcl` stands in (tried
  again in `tme_top_first`, in macros-only runs with signoff 1.6d, in
  `tme_top_second`, `tme_top_third`, `tme_top_fourth`, `tme_top_fifth`,
  `tme_top_eighth`, the whole run on run 20 and the whole run on run 21 at
  7cd7a7f, with the same result)
- the top's hand-off views in `build/` come from `make top-views` on the
  layout that the build folder holds (run 21's were written on its final
  layout at 7cd7a7f); the integration notes' figures for them are those of
  run 12
- `duplicates` also lists the top ECO rounds' legalization of the edits
  beside the same lines in the tile's ECO stage, and their leaf driver copy
  beside the tree's cut of wide leaves, left because a shared procedure
  would change the stage inputs of the signed-off tile and of run 21's
  clock tree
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
