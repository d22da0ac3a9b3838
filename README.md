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

![Routed top of run 20, 452 x 368 um, the eight tiles drawn as their outlines](runs/tme_top_routed_run20.png)

The picture is the routed top of run 20 (stage inputs of 9c356f0, RTL of
1653dc8), the last top laid out to the end: eight tiles in two rows, each
bank in its tile's notch, and the spine between the rows with the top's own
logic. Its RTL is older than the current sources. The routed tile of run
21, on the current sources, is in runs/tme_tile_routed_run21.png.

**The tile's whole sign-off run on the current sources ends in SIGNOFF
PASS (run 21). The top is not signed off: its layout of the current sources
reached only the detailed route, so its sign-off has not run on them; on run 20's
layout of the previous sources it missed hold in shift at FF at one endpoint
by 1.3 ps, and the bank overlap item (a `tool:` row) stays open.**

The sources changed in four ways after run 20 (runs/top_run21.rst):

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
  period (f0a32e9).
- The tile's capture constraints give the result outputs 600 ps outside the
  tile, as func and shift do (56083e1).
- CI runs mutants at both levels (19cd69b).

Run 21 rebuilt the tile from synthesis to GDS and views, and the top from
synthesis through placement, the clock tree and global route (zero
overflow) and detailed route (zero violations in seven passes). The
top's ECO rounds, final stage, GDS, sign-off run and the own checks of its
final layout were not run on the current sources. Since f0a32e9 changed an
input of the top's global placement stage, the top was started again from
global placement at ea4da3e; its placement repeated exactly, and it was in
its first ECO round when this README was written, after a detailed route that
repeated the first one pass for pass (18,214, 1,801, 1,146, 29, 6, 6, 0).

- The tile's whole sign-off run on run 21's tile (`signoff run
  signoff/tme_tile.toml -j 4 --record`, sources of 19cd69b): SIGNOFF PASS,
  27 checks, with its figures written to runs/signoff.csv, so its record
  check compared nothing. Setup 0.0 ps on the lockup latches, hold +11.9 ps
  at FF, clock-pin slew 45.6 ps at TT, port register skew 42.3 ps, static IR
  0.254%. The tile's chains (16 of 541 to 542 flops) and shift simulation
  pass on its final netlist.
- The top's figures in the table below come from run 20, on the RTL of
  1653dc8, except where a row names run 21.

Each open item stands in `signoff/pending` with its figure.

## Targets and results

The table gives each target of the specification beside the measured figure, with
the run and commit that gave it. RTL figures come from the sign-off bench
(`signoff run signoff/tme_top.toml --only bench`). Layout figures are at the SS
corner with 5% derate and 27 ps uncertainty. Tile figures come from the whole
sign-off run on run 21's tile (sources of 19cd69b). The top's figures come from
run 20, the last top laid out to the end, on the previous sources (stage inputs
of 9c356f0, RTL of 1653dc8): its whole sign-off run and the own checks on its
final netlists and layouts, except where a row names run 21.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.889 ps | 888.889 ps in every run | all |
| Headers per batch | 24 (16 to 28) | 24 | bench, 2f8e18d |
| Sustained throughput | at least 575 headers per kcycle at B = 24 | 630.2 | bench +test=workload, RTL of 2ce6953 (sign-off bench at 2f565bf) |
| First result after the final read address | at most 22 cycles | 22 (upper bound the bench can see) | bench +test=latency, RTL of 2ce6953 (sign-off bench at 2f565bf) |
| Tile cells | about 26,000 | 29,884 after synthesis, 36,666 routed (120 hold buffers from the ECO stage) | tile of run 21, sources of 19cd69b |
| Top cells of its own | about 16,000 (estimate) | logic_cells 46,966 in the size check of run 20's whole run (47,060 at 48452d1, 47,058 at 2e6652e); 64,099 after the tree with 7,655 hold buffers; 65,213 final, 7,672 of them LVT (run 19b: 63,311) | top run 20, 9c356f0 |
| Tile utilization | 52% | 52.9% at placement (band 50 to 56%), 60.9% routed | floor figures script (checks/timing/floor_figures.tcl, the tile's part of make check-floor-figures) on the tile of run 21, sources of 19cd69b |
| Tile setup at SS | met | met (0 ps on lockup latches, which borrow time; +12.3 ps on flops in the flow's final report) | whole run on the tile of run 21, sources of 19cd69b |
| Tile hold at SS and FF | met | +14.0 ps SS, +14.6 ps TT, +11.9 ps FF | whole run on the tile of run 21, sources of 19cd69b |
| Tile clock-pin slew at TT | at most 60 ps | 45.6 ps; port register skew 42.3 ps at SS (at most 44.4) | whole run on the tile of run 21, sources of 19cd69b |
| Tile static IR, 0.4% share | at most 0.4% | 0.254% VDD, 0.180% VSS | whole run on the tile of run 21, sources of 19cd69b |
| Tile routing, DRC, LVS | clean | pass (the DRC deck on a sample of 36 of 165 windows) | whole run on the tile of run 21, sources of 19cd69b |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, figures written to runs/signoff.csv with --record (so the record check compared nothing; power 2.505 mW, 4.2% below the previous tile's 2.615 mW); on the previous sources tme_tile_tenth (8cd0cfb) and run 20's tile (9c356f0) passed too | whole run on the tile of run 21, sources of 19cd69b |
| Tile release run | SIGNOFF PASS with `--release` | not run on the current sources; on the previous sources SIGNOFF PASS, 28 checks, the record check comparing its 20 figures with runs/signoff.csv | tme_tile_release, GDS of 8cd0cfb, sources of a019fb6 |
| Top setup at SS | within about -44 ps at placement | -0.8 ps at placement (run 19: +2.5 ps); in shift +112.9 ps after the shift session, which has a 100 ps margin | top run 20, a019fb6 |
| Top setup after the clock tree | met | -38.2 ps at `u_bank1.u_ram/wd_in[197]` (TNS -0.39 ns; run 19 -33.8 ps, TNS -0.43 ns) | top run 20, a019fb6 |
| Top hold after the clock tree | met | +8.8 ps FF with 7,655 hold buffers (run 19: 6,186) | top run 20, a019fb6 |
| Top global route | no overflow | 0 (run 12: 2,770) | top runs 13 to 20 |
| Top detailed route | no violation | 0 after five search passes in 77 minutes, and 0 after each ECO round's route of every net (seven passes each, 78 and 73 minutes, 12 threads); the threshold-swap stage changes no wire | top run 20, a019fb6 and 9c356f0 |
| Top layout of the current sources | met on the final layout | not reached: placement -2.0 ps, clock tree -83.7 ps (`u_bank7.u_ram/ce_in`), global route -226.8 ps with zero overflow, detailed route to zero violations in seven passes and -171.0 ps on its extracted wires (`u_tile6/claim_ready`); the ECO rounds and later stages not run | top run 21, 2ce6953 |
| `scan_en` in capture | 445 ps input budget | +64.0 ps setup and +64.0 ps hold at SS, +35.3 ps hold at FF into its port register, on the clock tree's database with estimated wires; before the register -282.1 ps setup into `u_clk_ctrl.tile_enable[0]` | top run 21, 71283db and 2ce6953 |
| Top timing on the final layout | met in every mode and corner | not met: hold in shift at FF -1.3 ps at one of 26,593 endpoints (`u_res_merge.u_buffer.entry[171]` to `s_axil_rdata[20]`'s scan input; +6.8 ps at TT); setup +7.1 ps at SS in func and capture (`s_hdr_tvalid` into `u_hdr_ingress.in_key[17]`), output setup +18.1 ps, shift setup +39.3 ps; hold +9.3 ps SS and +4.9 ps FF in func; clock-pin slew 52.3 ps at TT (at most 60); port register skew 34.1 ps at SS in func and 34.4 ps in shift (at most 44.4); tile input slew within 60 ps | whole run on run 20, 9c356f0 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass: slack fails (the shift hold miss), clocks and electrical fail only on their pending rows, under which nothing fails (the rows are now removed), macros is open on its tool: row; on run 19b (tme_top_eighth) clocks and electrical failed on the clock-pin slew and the tile input slew | whole run on run 20, 9c356f0 |
| Own flat timing | met in every mode | PASS in func, capture and shift at SS and FF: setup +6.7 ps at SS (tile 7's res_seq into the result merge; run 19b +2.3 ps), hold +6.4 ps at FF in func, +6.9 ps at FF in shift | make check-flat-timing on run 20, 9c356f0 |
| SLVT share | at most 25% per level | 0% of the 36,666 cells of run 21's tile (the floor figures script's tile part); 0% of the 65,213 cells of run 20's top | tile run 21, 19cd69b; make check-floor-figures on run 20's final layouts, 9c356f0 |
| Chains | 16 per tile within 5% | 16 chains of 541 to 542 flops in run 21's tile; at the top 36 chains of 2,211 to 2,215 flops (0.2%) on run 20 | make check-chains-tile on run 21's tile (19cd69b); make check-chains-top on run 20's final netlists, 9c356f0 |
| Shift simulation | every chain | run 21's tile passes on its final netlist (16 chains, 638 shifts); the top passes at the phase settings 0,1,2,3 and 1,2,3,0 on run 21's placed netlist, with the port register of `scan_en` (36 chains, 2,311 and 2,312 shifts), and on run 20's final netlist | make shift-sim-tile on run 21's tile; make shift-sim-top on run 21's placed netlist (2ce6953) and on run 20's final netlists (9c356f0) |
| Coverage | 90% lines and branches | tile 100% lines and branches; top 99.7% lines (711 of 713) and 99.7% branches (378 of 379) | sign-off bench at 2f565bf, both levels |
| Mutants | 85% of 30, 70% of 20 | top 28 of 30 and 20 of 20 (survivors: the clock-switch mutant and a stuck unsent count in tile 4); tile 30 of 30 and 19 of 20 (survivor: a stuck waiting flag in `tile_result`) | sign-off bench at 2f565bf, both levels |
| Four-state reset | no unknown control output | passes at both levels | make reset-sim, 2ce6953 |
| Stagger | at least 700 ps | 732.5 ps at SS between phase groups 0 and 1 (733.1 to 740.1 ps for the others), 787.6 ps at FF (run 19b: 726.7 ps at SS) | make check-stagger on run 20's final netlists, 9c356f0 |
| Static IR, both workloads | 3% at 1.25 x power | full load 1.180% VDD, 1.221% VSS; scan shift 1.184% VDD, 1.190% VSS (the larger of the top's worst and the tile's plus the top's at the tiles); activity from simulations of run 20's final netlists; each bank read in 1,604 to 1,612 of the full load's 1,828 steady cycles (88%); the check's first attempt on run 20 stopped on the missing bump file (fixed in 93c75da) | make check-ir on run 20 (runs/ir_workloads.rst, section 10), 9c356f0 and 93c75da |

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
  whole sign-off run on run 21's tile, the current sources (19cd69b), with
  its result outputs at 600 ps outside the tile in every mode (figures in
  `runs/signoff.csv`); its release run passed on the previous sources
  (`tme_tile_release`, a019fb6) and was not run on the current ones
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
- on the previous sources, the build of both levels from one commit (run
  20, stage inputs of 9c356f0, RTL of 1653dc8) to GDS, views and sign-off: the tile's whole run in SIGNOFF PASS,
  and on the top every check of its whole run but the shift hold miss of
  slack and the bank overlap item: clocks (clock-pin slew at TT and port
  register skew), electrical (the tile inputs' 60 ps slew limit among
  them), drc, lvs, gatesim, ir, grid, power, equiv, rtl, structure,
  crossings, corners, parasitics, sdc, exceptions, constrained, size,
  placement, routing (zero violations), bench, coverage and mutants; and
  the own checks on its final layouts (chains, shift simulation at both
  phase settings, reset simulation, floor figures, stagger, flat timing in
  every mode and corner)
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
- the top of the current sources: run 21 laid it out through the detailed route
  only, so its ECO rounds, final stage, GDS, sign-off run, the own checks of
  its final layout and its views have not run on them, and `make signoff`
  has not run on the current sources as one command at either level
- the `scan_en` port and the se distribution in capture were read only on
  run 21's clock tree with estimated wires (port into its register +64.0 ps
  setup and +64.0 ps hold at SS, +35.3 ps hold at FF), not on a routed
  layout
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
- the top's input `u_tile6/claim_ready`, inside the tile's outline, reads
  -171.0 ps on run 21's routed wires, against -83.7 ps for the worst path
  of run 20 at that stage: the path from `u_bank_ctrl6.claim_queued`
  crosses nine repair buffers, about 470 ps, to the pin; the ECO rounds'
  buffers for inputs inside a tile's outline are meant for this pin, and
  whether they close it on this layout is not known
- the tile's release run was not repeated on the current sources
- top sign-off on the previous sources: the whole run on run 20 misses hold in shift at FF by
  1.3 ps at one endpoint (`u_res_merge.u_buffer.entry[171]` to
  `s_axil_rdata[20]`'s scan input), and leaves the bank overlap item of
  macros open, a `tool:` row (below), so the verdict is not SIGNOFF PASS.
  The flow times the scan paths on the functional clocks after placement,
  so no stage after the placement's shift session repairs hold in shift;
  own flat timing reads shift hold at FF as met (+6.9 ps at its worst
  endpoint), and the two readings of this endpoint were not compared
- run 20's build from one commit ran as one `make signoff` up to the first
  ECO round, and its remaining steps by hand with the recipe's commands
  (runs/top_run20.rst, section 1), at 8 threads up to the top's placement
  and 12 from its clock tree on
- release 1.0 is not made, since the top is not signed off; the top's
  release run was not run
- the full-load IR run reads each bank in about 88% of its cycles, not
  every cycle
- the clock-switch mutant survives: it cuts the register clock only in
  shift, where the interface defines no behaviour at the ports
- thin margins on run 20's final layout: own flat timing +6.7 ps at SS
  (tile 7's res_seq into the result merge) and setup +8.6 ps in the flow's
  final report
- the ECO rounds' estimates: with the placement estimate under the SPEF,
  run 20's second round read -29.1 ps on its estimates and -19.1 ps once
  routed, and the threshold-swap stage reached +8.6 ps, short of the flow's
  10 ps margin on one path (`u_tile7/res_ready`); every net is still routed
  again in each round
- the ECO rounds copy a leaf driver for a far flop even below a unit clock
  gate: in run 20 the copy for `u_hdr_ingress.u_skid.entry[11]` loaded an
  ICGx1 with 77 um of wire, and the first round's route missed hold by
  115.4 ps at SS under that gate, which the second round's hold repair
  closed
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
  `tme_top_second`, `tme_top_third`, `tme_top_fourth`, `tme_top_fifth`,
  `tme_top_eighth` and the whole run on run 20, with the same result)
- the top's hand-off views in `build/` come from `make views` on the
  layout that the build folder holds (`make signoff` now writes them last;
  on run 20 they were not written in the session that built it); the
  integration notes' figures for them are those of run 12
- `duplicates` also lists the top ECO rounds' legalization of the edits
  beside the same lines in the tile's ECO stage, and their leaf driver copy
  beside the tree's cut of wide leaves, left because a shared procedure
  would change the stage inputs of the signed-off tile and of run 20's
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
