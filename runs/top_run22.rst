Run 22: both levels rebuilt, and the top's last repair stage
============================================================

1. What changed
---------------

Run 22 builds both levels from an empty build folder on a new machine.
The sources of both levels are those of run 21; the top's flow has one
stage more, ``eco_last.tcl``, between the threshold swaps and the final
stage (1c48236, mended in 7313353 and 86efea4), with ``slvt.tcl``, which
reads the SLVT views in that stage and the sessions after it. The
comment above ``scan_en``'s port register in ``clk_ctrl`` changed in
7313353; Yosys's netlist of the top from that tree is byte for byte the
one that this run's synthesis wrote at 1c48236 (compared on a separate
synthesis), so the top's synthesis was not run again (``make -o`` on its
netlist).

The tile ran at 12 threads on CPUs 0 to 11 and the top at 10 threads on
CPUs 0 to 9, by their make targets (``make tile-gds tile-views``, then
``make top-synth`` and ``make top-gds``).

2. Tile
-------

The tile's stages ran at 1c48236, from synthesis to the views in about two
hours (the ECO stage 55 minutes). Every figure equals run 21's: 36,207
cells after the clock tree, 36,666 final, setup 0.0 ps on the lockup
latches and +12.3 ps on the flops, hold +11.9 ps at FF.

3. Top, through the threshold swaps
-----------------------------------

The top's stages from synthesis to the threshold swaps ran at 1c48236 and
repeat run 21's figures at every stage (runs/top_run21.rst, sections 3 and
4): the flow's reports on the same databases give the same slacks, cells
and endpoints.

==================  =========  ===========  ==================  ===========
Stage               WNS (ps)   TNS (ps)     Hold (ps)           Cells
==================  =========  ===========  ==================  ===========
placement           -2.0       -2.7         -45.4 FF (a)        53,999
clock tree          -83.7      -1,191       +8.9 FF             63,067
global route        -226.8     -28,518      -11.0 FF            63,331
detailed route      -171.0     -26,543      -15.0 FF            63,333 (b)
ECO round 1         -90.4      -3,026       -55.0 SS            64,013
ECO round 2         -54.9      -1,116       -4.1 SS             64,549
threshold swaps     -17.6 (c)  -35.5        -3.9 SS, -0.2 FF    64,549
==================  =========  ===========  ==================  ===========

(a) Before the tree; the placement stage repairs no hold. (b) The first
ECO round's report on the extracted wires before its edits. (c) The flow
adds 60 ps of uncertainty at the tile pins, which sign-off does not add:
``u_tile4/rst_n`` -17.6 ps and ``u_tile6/claim_ready`` -12.7 ps here;
bank 7's address reads -5.2 ps in both.

4. Last repair stage and final stage
------------------------------------

The last repair stage (``make top-eco-last``) reads the threshold stage's
database and its extracted wires, with the flow's constraints at SS and
FF, and works to margins of 3 ps for setup and hold.

The first attempt, at 1c48236, stopped at its second hold endpoint: the
name ``u_bank7.u_ram/wd_in[85]`` was looked up with every bracket escaped,
which a macro's bus bit does not match (7313353). The second attempt, at
7313353, ran to its end, and its final stage was stopped in its first
detailed route pass: 70 nets had no wire, where the threshold stage's
database had one. The incremental global route had been open from the
first swap on, and at its end it took the wires of every net whose cell
the swaps had changed. Its route of those nets on guides over their pins
on M1 to M3 (``bank_addr[63]`` and three clock leaves among them) read 753
violations after its first pass. The third attempt, at 86efea4, swaps
outside the incremental global route, and stops if a net other than those
that the delay buffers split has lost its wire.

The third attempt's log:

::

  setup round 0, 3 endpoints below 3.0 ps (u_tile4/rst_n -17.6,
    u_tile6/claim_ready -12.7, u_bank7.u_ram/addr_in[7] -5.2),
    30 cells one threshold down, worst setup 10.2 ps
  3 endpoints below 3.0 ps of hold
  hold at u_hdr_ingress.u_skid.entry[43]$_DFF_P_/D -3.9 -> -3.9 ps,
    0 cells one threshold up
  hold at u_bank7.u_ram/wd_in[85] -0.2 -> -0.2 ps, 0 cells one threshold up
  hold at u_bank7.u_ram/wd_in[148] 0.8 -> 0.8 ps, 0 cells one threshold up
  hold at u_hdr_ingress.u_skid.entry[43]$_DFF_P_/D -3.9 -> 14.2 ps
    (setup 590.1 ps), 1 delay buffers
  hold at u_bank7.u_ram/wd_in[85] -0.2 -> 14.4 ps (setup 106.0 ps),
    1 delay buffers
  hold at u_bank7.u_ram/wd_in[148] 0.8 -> 25.0 ps (setup 54.2 ps),
    1 delay buffers
  6 nets without wires for the final stage
  30 cells one threshold down, 0 one up, 0 swaps taken back,
    3 delay buffers

The 30 swaps took 29 LVT cells and one LVT scan flop (``tile_rst_n[0]``)
to SLVT; no hold path's cell could go one threshold up with setup to
spare, so each hold endpoint took one BUFx2 at its pin. The final stage
routed the seven nets without wires (the six split nets and
``clock_far_copy_1_clock``, which the ECO rounds leave without a wire):
4, 2, 1 and 0 violations after its four passes, 29 minutes at 10 threads.

==================  =========  ===========  ==================  ===========
Stage               WNS (ps)   TNS (ps)     Hold (ps)           Cells
==================  =========  ===========  ==================  ===========
threshold swaps     -17.6 (a)  -35.5        -3.9 SS, -0.2 FF    64,549
last repair         +10.2      0            +5.4 SS, +2.4 FF    64,552
final               +10.2      0            +5.7 SS, +1.7 FF    64,552
==================  =========  ===========  ==================  ===========

(a) With the flow's 60 ps of uncertainty at the tile pins. The final
report: 55,539 RVT, 8,983 LVT and 30 SLVT cells; clock-pin slew 176.4 ps
at the banks' clock pins (the bank ships no slew limit).

5. Sign-off runs
----------------

The first whole top run on the final layout, at 86efea4, ran beside the
tile's whole run into the tile's own folder, which a run empties when it
starts:

::

  FAIL  slack   63 of 66 items passed
    nothing fails under the pending rows tme_top:slack:setup/*/SS,
    hold/*/SS and hold/*/FF: remove the row
  OPEN  macros  8 overlaps, each a bank with the tile whose notch holds it
  FAIL  levels  tme_tile: no run of its own has judged this GDS
  SIGNOFF FAIL tme_top (not signed off): 26 passed; failed: slack, levels;
  open: macros

Its power read 105.1 mW, 89.4 mW of it the macros, where the later run
reads 125.1 mW and 109.4 mW with the same cell power, so the tile's figure
in that run is taken to have come from the folder that the tile's run was
rewriting; the run is not used for any figure. The three rows were
removed (acf02e8), and both levels ran again, the tile into a folder of
its own (``--out build/signoff/tme_tile_same``), so that the top's levels
check read the tile's finished run at 86efea4:

::

  signoff run signoff/tme_tile.toml -j 3   (at 7313353, 86efea4 and acf02e8)
  SIGNOFF PASS tme_tile: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults

  signoff run signoff/tme_top.toml -j 10 --record   (at acf02e8)
  PASS  slack   63 of 63 items passed
  OPEN  macros  10 of 11 items passed: 8 overlaps, each a bank with the
                tile whose notch holds it [open: tool: ...]
  PASS  levels  1 of 1 items passed
  SIGNOFF OPEN tme_top (not signed off): 28 passed; open: macros;
  not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 35 minutes at 10 cores. Its figures: setup +9.5 ps at
SS in func and capture (``s_ent_tvalid`` to
``u_ent_ingress.g_queue[0].u_queue.push_data[9]``), +129.0 ps at TT and
+184.5 ps at FF, +76.5 ps at SS in shift; hold +5.7 ps at SS
(``u_hdr_ingress.in_seq[31]`` to ``u_hdr_ingress.u_skid.entry[151]``),
+6.0 ps at TT and +1.7 ps at FF (``u_bank_ctrl7.g_lane[1].stored[25]``
into bank 7); clock-pin slew 37.0 ps at TT; port register skew at most
39.3 ps; static IR 0.870%; power 125.1 mW, 109.4 mW of it the banks'
Liberty figure; no router violation, and the DRC deck on 341 of 1,702
windows with no violation; mutants 28 of 30 and 20 of 20 (survivors: the
clock-switch mutant and ``u_res_merge.res_ready[4]`` stuck at 0 in tile
4's unsent count); coverage 99.7% of lines and branches. The figures are
in runs/signoff.csv. The tile's runs read setup 0.0 ps on the lockup
latches, hold +14.0 ps at SS, +14.6 ps at TT and +11.9 ps at FF,
clock-pin slew 45.6 ps, port register skew 42.3 ps, static IR 0.254% and
power 2.505 mW, the figures of run 21, with the record check comparing
them with runs/signoff.csv. The tile's release run (``signoff run
signoff/tme_tile.toml --release -j 5``, at 82b9e30, whose sources and
configuration are those of acf02e8) ends in SIGNOFF PASS with 28 checks.

6. Own checks
-------------

On the final netlists and layouts, at 6504ffd (the checks as at acf02e8
but for the SLVT fillers and decaps in the cell models), in one make
invocation at CPUs 0 to 14. check-chains-top, shift-sim-top and check-ir
first stopped on the SLVT fillers and decaps that the final stage now
places, for want of a model (6504ffd gives them empty ones), and were run
again.

===================  =====================================================
Check                Result
===================  =====================================================
check-chains-tile    PASS: 16 chains of 541 to 542 flops
shift-sim-tile       PASS: 16 chains, 638 shifts
check-chains-top     PASS: 36 chains of 2,211 to 2,215 flops
shift-sim-top        PASS: 36 chains at the phase settings 0,1,2,3 (2,311
                     shifts) and 1,2,3,0 (2,312 shifts)
check-stagger        PASS: 711.5 ps at SS between groups 3 and 0 (723.5 to
                     747.6 ps for the others), 777.6 ps at FF
check-floor-figures  PASS: tile 52.9% at placement; SLVT 0% of 36,666 tile
                     cells and 30 of 64,552 top cells; notch and channel
                     checks
check-flat-timing    PASS in func, capture and shift: setup +2.7 ps at SS
                     in func and capture (``u_tile3/res_slot[6]`` to
                     ``u_res_merge.u_buffer.entry[38]``, flat through the
                     tile's netlist), hold +5.7 ps at SS and +1.7 ps at FF;
                     shift setup +97.6 ps at SS, hold +17.3 ps at SS and
                     +5.1 ps at FF; 70 drivers without parasitics
check-ir             PASS: full load 1.178% VDD and 1.309% VSS, scan shift
                     1.165% VDD and 1.178% VSS (at most 3%); each bank read
                     in 1,604 to 1,612 of 1,828 steady cycles
reset-sim-netlist    PASS at both levels, on Yosys's conversion of the RTL
===================  =====================================================

7. Not run and open
-------------------

- ``make signoff`` did not run as one command: the stages ran by their
  make targets, the last repair stage three times, and the sign-off runs
  and own checks as listed above. The top's synthesis was not run again
  after the comment change of 7313353 (``make -o`` on its netlist), since
  the netlist of that tree is the same file.
- The bank overlap item of ``macros`` stays open on its ``tool:`` row, so
  the top is not signed off and its release run was not run.
- Hold at FF is +1.7 ps and setup at SS +9.5 ps at their worst: the last
  repair stage works to margins of 3 ps, and the route of its buffers'
  nets moved hold at FF from +2.4 to +1.7 ps.
- The top's hand-off views were written on this layout (``make top-views``,
  at 6504ffd) into the build folder; the integration notes' figures for
  them are still those of run 12.
