================================
Waratah-TME Integration Notes
================================

``tme_top`` is a hard block in ASAP7 with eight placed instances of the hardened
tile ``tme_tile`` and eight ``fakeram7_256x256`` banks. It runs on a 1.125 GHz core
clock and carries about 224,000 instances as placed. The DPU carries two engines,
one for each 400G port. The ports and registers are given in the interface
specification (Waratah-TME Interface Specification).


1 Views
=======

The hand-off views of both levels are built by ``make views`` from the
repository and the installed tools. The views of the top are listed below, with
paths under the build folder (``build/``).

=========  ===========================================  =============  ============  ====================
View       File                                         Make target    Corner        Mode
=========  ===========================================  =============  ============  ====================
GDS        ``tme_top/final/tme_top.gds``                ``top-gds``    none          none
LEF        ``tme_top/views/tme_top.lef``                ``top-views``  none          none
Liberty    ``tme_top/views/tme_top_SS.lib``,            ``top-views``  SS, TT, FF    func
           ``tme_top_TT.lib``, ``tme_top_FF.lib``
Netlist    ``tme_top/final/tme_top.v``                  ``top-final``  none          none
SPEF       ``tme_top/final/tme_top.spef``               ``top-final``  every corner  none
SDC        ``tme_top/views/tme_top_func.sdc``,          ``top-views``  none          func, shift, capture
           ``tme_top_shift.sdc``,
           ``tme_top_capture.sdc``
=========  ===========================================  =============  ============  ====================

The views of the tile are listed below in the same form.

=========  ===========================================  ==================  ============  ====================
View       File                                         Make target         Corner        Mode
=========  ===========================================  ==================  ============  ====================
GDS        ``tme_tile/final/tme_tile.gds``              ``tile-gds``        none          none
LEF        ``tme_tile/views/tme_tile.lef``              ``tile-views``      none          none
Liberty    ``tme_tile/views/tme_tile_SS.lib``,          ``tile-views``      SS, TT, FF    func
           ``tme_tile_TT.lib``, ``tme_tile_FF.lib``
Netlist    ``tme_tile/final/tme_tile.v``                ``tile-final``      none          none
SPEF       ``tme_tile/views/tme_tile_SS.spef``,         ``tile-views``      every corner  none
           ``tme_tile_TT.spef``, ``tme_tile_FF.spef``
SDC        ``tme_tile/views/tme_tile_func.sdc``,        ``tile-views-sdc``  none          func, shift, capture
           ``tme_tile_shift.sdc``,
           ``tme_tile_capture.sdc``
=========  ===========================================  ==================  ============  ====================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C. Setup is timed at SS with 5% OCV, and
hold at SS and FF. ASAP7 has one set of extraction rules, so one SPEF serves every
corner. The tile's three SPEF files are the same extraction under each corner's
name.

Each Liberty model is written in a session that loads its own corner alone,
because with several corners loaded the fast model takes the slow clock-to-output
and hides hold at the next level. The models are written from the functional
constraints without ``set_driving_cell``, because the timing model would count the
driver of the clock port into every arc. The integrator's own drivers must
therefore be applied at the chip level. The models cover functional mode only.
The bank has only a typical view, which the constraints derate by 10%, so the
top's figures that rest on it are estimates.

The top's abstract blocks M1 to M9 over the whole die and leaves only the pins
open. VDD and VSS appear as pins on the M9 straps. The tile's abstract blocks the
L on M1 to M6 and leaves the notch free for the bank and the top's wires.

The top's mode SDC files are written after the mode's constraints have been read
on the final layout with propagated clocks. Their port delays therefore name the
reference register that the constraints chose (``-reference_pin``), and the files
can be read without the sign-off command's SDC procedures. The tile's mode SDC files
are the committed constraints, which source those procedures.

The top is not signed off. Its view script was run on the final database of run
12 (commit 35a3476), the best routed one, so views of that layout carry its
timing misses.


2 Clocks and port budgets
=========================

The block takes three clocks at its ports.

============  ============  =====================================================
Clock         Period        Requirement
============  ============  =====================================================
``clk``       0.888889 ns   Core clock, in every mode
``axil_clk``  1.777778 ns   ``clk`` / 2 from the SoC clock generator, in phase
                            with ``clk`` at the ports
``tap_tck``   20 ns         Asynchronous to both (SDC name ``tck``)
============  ============  =====================================================

``axil_clk`` must rise at its port together with every other rising edge of
``clk`` at the ``clk`` port, because the register file samples the core registers
directly. Both clocks are created with their first rising edge at 0, and the paths
between them are timed as synchronous. A skew between the two ports is not
covered by the block's timing and must be balanced by the chip's clock tree. The
shift clocks are made inside the block from ``clk``, so in shift and capture the
tester drives ``clk`` at its full rate.

The uncertainty is 27 ps for setup and 8 ps for hold. The port budgets are listed
below. Each counts from the mean clock arrival at the port registers, and every
minimum delay is 0. Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R``
and every output to carry 4 fF.

==============================  ==================  ==============  ===============
Ports                           Modes               Clock           Budget
==============================  ==================  ==============  ===============
``s_hdr_*``, ``s_ent_*``,       func, capture       ``clk``         Inputs 445 ps,
``m_res_*``                                                         outputs 400 ps
..                              shift               ``shift_clk0``  Inputs 445 ps,
                                                                    outputs 400 ps
``s_axil_*``                    func, capture       ``axil_clk``    800 ps both ways
..                              shift               ``shift_clk0``  800 ps both ways
``scan_en``                     all                 ``clk``         445 ps
``scan_in*``                    func, capture       ``clk``         100 ps
..                              shift               ``shift_clk0``  445 ps
``scan_out[31:0]``              shift               ``shift_clk3``  400 ps
``scan_out[35:32]``             shift               ``shift_clk0``  400 ps
``scan_out*``                   func, capture       ``clk``         100 ps
``tap_tms``, ``tap_tdi``,       all                 ``tck``         8,000 ps both
``tap_tdo``, ``tap_tdo_en``                                         ways (40%)
==============================  ==================  ==============  ===============

The scan ports carry no function outside shift, so they have a token budget of
100 ps there. ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of
``tck``. In shift the streams and the AXI4-Lite ports keep their functional
budgets against ``shift_clk0``, on which their registers shift.

The resets are asynchronous inputs, each bounded to one period of the clock that
takes it: 888.9 ps for ``rst_n``, 1,777.8 ps for ``axil_rst_n`` and 8,000 ps for
``tap_trst_n``, with no hold check.


3 Resets
========

The three resets are asynchronous inputs, active low, and are synchronized inside
the block. Their release needs no order. At power-up all three must be asserted
together, because the register clock switch and its gate take their reset state
from ``rst_n``. Each must be held low for at least the minimum length below, which
the specification derives (Waratah-TME Specification, section 5).

================  ======================  ============================================
Reset             Minimum low             Clears
================  ======================  ============================================
``rst_n``         16 ``clk`` cycles       The core domain
``axil_rst_n``    8 ``axil_clk`` cycles   The AXI4-Lite interface and CONTROL
``tap_trst_n``    2 ``tap_tck`` periods   The TAP and the SCAN_CFG update stage
                  (40 ns)
================  ======================  ============================================

``rst_n`` and ``axil_rst_n`` act in functional and capture mode. In shift the
scanned flops take chain data, so the core and register domains must be reset
again before functional use. After each reset ends, the port behind it accepts a
transfer within 8 cycles of its own clock.

In functional use ``scan_en`` may be left low, and ``tap_trst_n`` may be held low,
which keeps SCAN_CFG at scan_mode 0.


4 Test access
=============

The TAP and the scan ports serve the tester. IDCODE is 0x17E0_0001 in the
hardened block. Its manufacturer field is 0, and since it is a parameter of the
TAP (``MANUFACTURER``) that ``tme_top`` does not pass on, a new value needs a new
synthesis of the top. While se is 1, and for 8 ``clk`` cycles after it changes, no
stream or AXI4-Lite transfer may be offered. The test data registers, the chain
rules and the stagger are given in the test notes (Waratah-TME Test Notes).


5 Power
=======

Supply enters from a bump array over the whole block. The bumps feed an M8 and M9
mesh, and M7 straps carry the supply down to the tiles' M6 supply pins and to the
spine's rails. The mesh has straps of 1.6 um on M8 (horizontal) and M9 (vertical),
10 um apart for each rail, and two M9 straps of each rail run under every pad. The
bump array is described below.

=========================  ======================================================
Item                       Value
=========================  ======================================================
Bumps                      63, in 9 columns and 7 rows, centred on the die
Pitch                      50 um both ways
Centres                    x = 26 + 50 c um, y = 34 + 50 r um (column c from 0 to
                           8, row r from 0 to 6)
Rails                      VDD where c + r is even (32 bumps), VSS where it is
                           odd (31 bumps)
Pad                        16 um, over the M9 straps of its rail
Feed points for sign-off   Three on each of those straps, at the pad's centre
                           and 5 um either side (``signoff/tme_top.toml``)
=========================  ======================================================

The static drop is limited to 3% per rail at 1.25 times the power of two
workloads. It is budgeted as 0.4% in the tile and 2.0% in the top at the measured
power, since the drops of the two levels add. The two workloads are the
testbench's sustained run (Waratah-TME Specification, section 8), with every bank
read each cycle, and scan shift with random data on every chain. Each bank counts
as 8 mW in both. The drops measured on run 19 (``make check-ir``, commit ec12126;
runs/ir_workloads.rst, section 8) are listed below, at 1.25 times each
workload's power.

=================  ==========  ==========
Workload           VDD         VSS
=================  ==========  ==========
Full load          1.190%      1.434%
Scan shift         1.175%      1.147%
=================  ==========  ==========

Each figure is the larger of the top's worst drop and the top's drop at a tile
plus the tile's own. Both activities come from simulations of the layout's
netlists (in run 19 the netlist after the second ECO round, which has the
final netlist's cells and nets; runs/ir_workloads.rst). The full-load run reads each bank in 1,604 to 1,612 of
its 1,828 steady cycles (88%) rather than every cycle, and the bank's power view is typical only,
so the figures are estimates.


6 Pins and layers
=================

The die is 452 x 368 um. The stream, AXI4-Lite, clock and reset pins sit on the
west edge and the TAP and scan pins on the east edge, all within the spine's
height (y from 158 to 210 um). The west pins are on M4 and M6 and the east pins on
M4. The block routes signals on M1 to M7 and uses M8 and M9 for power, so
chip-level routes must go around it. The abstract gives VDD and VSS as the M9
straps.


7 Tile views at the top
=======================

The top is built from the tile's views as follows.

===================  ==============================================================
Stage                Tile view
===================  ==============================================================
Floorplan to route   LEF abstract, with the notch free for the bank
Timing in the flow   Liberty at SS and FF, each read for its own corner
Sign-off             LEF, GDS and Liberty at SS, FF and TT
GDS                  The tile's final GDS, merged into the top's layout
Own flat timing      Final netlist and SPEF, read under each tile instance
===================  ==============================================================

The tile's models time each input against a scalar check, made with no driver on
the pin, and leave out the 5% derate of the tile's own clock and data paths
behind it. On run 19's final layout, own flat timing read three paths into
tiles 55 to 83 ps worse than the models did, the more the slower the pin's slew
(61 ps at ``u_tile3/res_ready``, 179 and 207 ps at ``u_tile0/rst_n`` and
``u_tile7/res_ready``). Each data input of the tile's models therefore carries
a ``max_transition`` of 60 ps, and the top's flow keeps 60 ps of setup margin at
the tiles' clock pins, the capture pins of every check at a tile input. A user
of the tile's models elsewhere should keep both.

The tile's models time the top with each tile as a black box, so they leave out
the paths inside a tile. A chain crossing from a tile's last flop to the next
tile's lockup latch is one such path, and only flat timing
(``make check-flat-timing``) shows it.
