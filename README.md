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

![Placed tile, 102 x 150 um L with the notch free](runs/tme_tile_placed.png)

The picture is the placed tile at commit 9252eab (run "tile, 102 x 150" in
runs/runs.rst). The notch at the lower right holds the top's bank.

**The design is not signed off.** Both levels are placed, and the tile's clock
tree is built, but no level is routed to GDS yet and no whole `signoff run` has
been made. The open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification beside the measured figure, with
the run and commit that gave it. RTL figures come from the sign-off bench
(`signoff run signoff/tme_top.toml --only bench`). Layout figures are at the SS
corner with 5% derate and 27 ps uncertainty, with ideal clocks before the tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 888.889 ps | 888.889 ps in every run | all |
| Headers per batch | 24 (16 to 28) | 24 | bench, c21c771 |
| Sustained throughput | at least 575 headers per kcycle at B = 24 | 631.9 | bench +test=workload, 7307392 |
| First result after the final read address | at most 22 cycles | 22 (upper bound the bench can see) | bench +test=latency, 7307392 |
| Tile cells | about 26,000 | 26,960 first synthesis; 29,817 with the result store | tile synthesis, dbae4b7 and 9252eab |
| Top cells of its own | about 16,000 (estimate) | 47,558 after synthesis | top synthesis, e0aba4d |
| Tile utilization | 52% | 52.6% at placement, 57.7% after the clock tree | tile place and clock tree, 9252eab |
| Tile setup at SS | met | +29.5 ps after the clock tree, hold +5.9 ps at FF | tile clock tree, 9252eab |
| Top setup at SS | met | -342 ps at the first placement; +130 ps after synthesis on the fixed RTL | top placement, e0aba4d; top synthesis, 7307392 |
| SLVT share | at most 25% per level | 0% in the tile, 0% in the top | tile clock tree, top placement |
| Chains | 16 per tile within 5% | 16 chains of 541 to 542 flops | tile placement, 9252eab |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI, c21c771 |
| Stagger | at least 700 ps | not measured | |
| Static IR drop | 3% at 1.25 x power (0.4% tile, 2.0% top) | not measured | |
| Shift-mode hold, DRC, LVS, routing | met | not reached | |

## Closed and open

Closed at commit 9192da4 and later:
- the specification, interface, design review and test notes in `doc/`, with two
  reviews of the plan and one review of its later changes
- two Murphi models of the list protocol (`make model`) and a Python reference model
  that generates the bench cases (`make cases`)
- the RTL of every unit at full size, and a self-checking testbench of twelve runs
  that passes, with mutants above the bar
- constraints by mode for both levels, the tile flow through the clock tree on the
  L floorplan, and the top flow through placement
- CI: bench and mutants, the tile through global placement with its floorplan and
  scan check, and the early sign-off check of both levels

Open (each with its reason in `signoff/pending`):
- tile routing, GDS, routed views and the whole sign-off run of the tile
- the top on the resized tile (its floorplan still assumes the first 89 x 130 um
  tile) and on the fixed RTL, its clock trees, routing and sign-off
- the project's own checks of flat timing, stagger, chain shift simulation,
  four-state reset simulation, two-workload IR drop and clock-tree slew
- withdraw by posting index, and the visibility window under more than 1,020
  withdraws while a batch waits for its results
- the top is far above its estimate of 16,000 cells, because the tail registers,
  empty-word maps and queues hold about 8,600 flops
- the bank overlap item of the sign-off tool is a `tool:` row: it compares bounding
  boxes, so each bank is reported against the tile whose notch holds it, and the
  top is not signed off while it stands

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
docutils, rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make model` (Murphi models, outside CI), `make model-test`,
`make cases`, `make tile` (tile through placement and views), `make tile-check`,
`make top` (top through placement), `make top-check`.

Source layout: `rtl/` (units, one module per file), `tb/` (testbench and the bank's
plain-write model), `model/` (protocol and reference models), `tests/cases/`
(generated bench cases), `constraints/` (SDC by level and mode), `flow/` (synthesis,
floorplan, grid, placement, clock and routing scripts), `signoff/` (configurations,
locked limits and pending items), `doc/` and `runs/`.
