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

The hand-off views are built by ``make views`` from the repository and the
installed tools. They are listed below. Until the first full run they are planned.

============  ==================================================================
View          Content
============  ==================================================================
GDS           Final layout of ``tme_top`` and of ``tme_tile``
LEF           Abstract of each level, with the tile's notch free on every layer
Liberty       Timing models at the slow, fast and typical corners
Netlist       Final Verilog netlist of each level
SPEF          Parasitics extracted from the final layout
SDC           Constraints for each mode (func, shift and capture)
============  ==================================================================

Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. The bank
has only a typical view, so figures that rest on it are estimates.


2 Clocks
========

The block takes three clocks.

============  ============  ====================================================
Clock         Period        Requirement
============  ============  ====================================================
``clk``       0.888889 ns   Core clock
``axil_clk``  1.777778 ns   ``clk`` / 2 from the SoC clock generator. It must rise
                            with every other rising edge of ``clk``, because the
                            register file samples the core registers directly
``tap_tck``   20 ns         Asynchronous to both
============  ============  ====================================================

The uncertainty is 27 ps for setup and 8 ps for hold. The port budgets are listed
below and count from the mean clock arrival at the port registers. Every input is
assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every output to carry 4 fF.

==============================  ============  =============================
Ports                           Clock         Budget (func and capture)
==============================  ============  =============================
``s_hdr_*``, ``s_ent_*``,       ``clk``       Inputs 445 ps, outputs 400 ps
``m_res_*``
``s_axil_*``                    ``axil_clk``  800 ps both ways
``tap_*``                       ``tck``       40% of the period, in every mode
``scan_*``                      shift clocks  Against the first and last phase
                                              clock of each chain (planned)
==============================  ============  =============================


3 Resets
========

The three resets are asynchronous inputs, active low, and are synchronized inside
the block. They need no order between them. Each must be held for its minimum
length, which the interface specification gives (section 10), and each acts in
functional and capture mode only.

In functional use ``scan_en`` may be left low, and ``tap_trst_n`` may be held low,
which keeps SCAN_CFG at scan_mode 0.


4 Test access
=============

The TAP and the scan ports serve the tester. The manufacturer field of IDCODE is a
parameter for the integrator to set. While se is 1, and for 8 ``clk`` cycles after
it changes, no stream or AXI4-Lite transfer may be offered. The chain rules and the
stagger are given in the test notes (Waratah-TME Test Notes).


5 Power
=======

Supply enters from a bump array at 50 um pitch over the whole block, with VDD and
VSS alternating. The bumps feed an M8 and M9 mesh, and the tiles take their supply
on M6. The static drop is limited to 3% per rail at 1.25 times the power of two
workloads, which is 2.4% at the measured power, shared as 0.4% in the tile and 2.0%
in the top.

The two workloads are listed below. Their power and drop figures are planned and
come from the sign-off run.

=================  =============================================================
Workload           Activity
=================  =============================================================
Full load          The testbench's sustained run, with every tile on full
                   batches and every bank read each cycle
Scan shift         Random data on every chain
=================  =============================================================

Each bank counts as 8 mW in both workloads.


6 Pins and layers
=================

The stream and AXI4-Lite pins sit at one end of the central spine, and the TAP and
scan pins at the other. They are on M4 and M6, with M7 on the long edges where the
short edges lack room. The block routes signals on M1 to M7 and uses M8 and M9 for
power, so chip-level routes must go around it. The die is planned at about
452 x 340 um, and the top's floorplan script sets the final figure.
