=========================
Waratah-TME Test Notes
=========================

The Waratah-TME has full scan on staggered shift clocks. Shift runs at a quarter
of the core clock (``clk``, 1.125 GHz) in four phases one core period apart. Each
tile shifts in its own phase, set through the TAP, and the top's own flops shift
in phase 0. The design has 36 scan chains at the pins, 32 of them through the
tiles and 4 through the top's own flops.


1 Test data registers
=====================

1.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0101 in Capture-IR. Test-Logic-Reset, or ``tap_trst_n`` low, loads IDCODE.
The test data registers sit directly on the TAP, in the hub-less form of the IEEE
P1687 (IJTAG) ETS'06 Embedded Tutorial (slide 34), each with its own shift stage
beside an update or capture stage. All registers shift LSB first, so
``tap_tdi`` enters the MSB and ``tap_tdo`` gives the LSB. ``tap_tdo`` changes on
the falling edge of ``tap_tck``, and ``tap_tdo_en`` is high in Shift-IR and
Shift-DR. The instructions are listed below.

=======  ============  ======  ============================================================
IR       Instruction   Length  Use
=======  ============  ======  ============================================================
4'h1     IDCODE        32      0x17E0_0001, selected after Test-Logic-Reset
4'h8     SCAN_CFG      17      Sets scan_mode and the shift phase of each tile
4'h9     STATUS        16      Reports the mode as seen in the core and checks the phases
4'hF     BYPASS        1       Captures 0. Every other code also selects BYPASS
=======  ============  ======  ============================================================

1.2 IDCODE
----------

The IDCODE fields are listed below. The manufacturer field is a parameter of the
TAP (``MANUFACTURER``), which the hardened block leaves at 0.

=======  ============  ==========
Bits     Field         Value
=======  ============  ==========
31:28    Version       4'h1
27:12    Part number   16'h7E00
11:1     Manufacturer  11'h000
0        Fixed         1
=======  ============  ==========

1.3 SCAN_CFG
------------

SCAN_CFG has a shift stage and an update stage, and Capture-DR loads the shift
stage from the update stage, so a scan returns the current setting. Update-DR
loads the update stage. Its fields are listed below. Tile t takes bits
2t + 2 : 2t + 1.

=======  ============  ======  ====================================================
Bits     Field         Reset   Meaning
=======  ============  ======  ====================================================
0        scan_mode     0       Test mode: capture while ``scan_en`` is low, shift
                               while it is high
2:1      phase[0]      0       Shift phase of tile 0 (0 to 3)
4:3      phase[1]      1       Shift phase of tile 1
6:5      phase[2]      2       Shift phase of tile 2
8:7      phase[3]      3       Shift phase of tile 3
10:9     phase[4]      0       Shift phase of tile 4
12:11    phase[5]      1       Shift phase of tile 5
14:13    phase[6]      2       Shift phase of tile 6
16:15    phase[7]      3       Shift phase of tile 7
=======  ============  ======  ====================================================

The reset value is 17'h1_C9C8, which puts tiles t and t + 4 in phase t mod 4, two
tiles to a phase. The update stage is reset by ``tap_trst_n`` and in
Test-Logic-Reset, so five TCK cycles with ``tap_tms`` high always return the block
to functional mode. The fields enter the ``clk`` domain through two-flop
synchronizers and reach the gates within 4 ``clk`` cycles of Update-DR, which is
less than one TCK period.

1.4 STATUS
----------

STATUS is loaded in Capture-DR, and Update-DR leaves it unchanged. Bits 0, 1 and 7
come from the ``clk`` domain, and bits 2 to 6 are decoded from the SCAN_CFG update
stage. Its fields are listed below.

=======  ======================================================================
Bits     Meaning
=======  ======================================================================
0        scan_mode, as seen in the core domain
1        se, the registered internal scan enable
2        The phase setting does not rise strictly along tiles 0 to 3 or along
         tiles 4 to 7
4:3      Falling steps along tiles 0 to 3
6:5      Falling steps along tiles 4 to 7
7        Core domain in reset
15:8     Zero
=======  ======================================================================

The same bit tables, and the capture timing of bits 0, 1 and 7, are given in the
interface specification (Waratah-TME Interface Specification, section 8).


2 Shift and capture sequence
============================

2.1 Scan ports and shift clock
------------------------------

The scan ports are listed below. They sit on the east edge of the block with the
TAP pins.

================  ====  =====  ==================================================
Port              Dir   Width  Use
================  ====  =====  ==================================================
``scan_en``       in    1      Shift while high, with scan_mode 1. Sampled on
                               ``clk`` with a budget of 445 ps
``scan_in``       in    36     Chain inputs
``scan_out``      out   36     Chain outputs
``clk``           in    1      Core clock, also the source of every shift clock
================  ====  =====  ==================================================

In shift ``clk`` runs at 1.125 GHz, as the shift constraints time it, and the
block divides it into four shift phases one ``clk`` period apart. Each group shifts once every four
``clk`` cycles, at 281.25 MHz (3.556 ns). A chain's ``scan_in`` is timed against
phase 0 with a budget of 445 ps, and its ``scan_out`` against the phase of its
last group with a budget of 400 ps (phase 3 for chains 0 to 31 at the reset
setting, phase 0 for chains 32 to 35).

2.2 Sequence
------------

The test mode is entered and left as follows. Edge k is the ``clk`` rising edge at
which ``scan_en`` is first sampled high, and edge j the one at which it is first
sampled low again.

1. With ``scan_en`` low, load SCAN_CFG with scan_mode 1 and the phase setting. The
   design is then in capture mode, in which every clock gate passes ``clk``.
2. Raise ``scan_en``. The block registers the port at edge k, and the internal
   scan enable se rises at edge k + 1. Edges k and k + 1 still clock every flop as
   capture edges. Edges k + 2 to k + 9 are the quiet window, in which every gate
   stays closed while se settles and the register domain's clock switch changes
   over.
3. Shift. A group whose phase is p shifts at edges k + 10 + p + 4n, and the top's
   own flops shift with phase 0.
4. Lower ``scan_en`` to capture. Edges j and j + 1 are still shift edges for the
   phases that they fall in. Edges j + 2 to j + 9 are quiet, and every gate passes
   ``clk`` from edge j + 10 on. The capture pulses run up to and including the edge
   after the one at which ``scan_en`` is sampled high again, so n pulses need
   ``scan_en`` sampled low for n + 8 edges, counted from edge j.
5. Raise ``scan_en`` to unload, with the same window as in step 2.
6. Leave test mode by loading scan_mode 0 or by pulsing ``tap_trst_n``, and reset the
   core and register domains before functional use.

In capture the register domain keeps ``axil_clk``, so the tester must drive
``axil_clk`` as well, in phase with ``clk``. In shift that domain takes the
phase-0 shift clock through its clock switch.

The gates take a new phase setting only while se is 0. A setting written during
shift waits until se falls, so the gates never change phase while chains shift.
The banks are not enabled while se is 1, so their contents are not tested by scan.
No stream or AXI4-Lite transfer may be offered while se is 1 or in a quiet window.


3 Chain rules
=============

The chains are routed as follows.

============  ==============================================  ===================
Chains        Route                                           Phases at reset
============  ==============================================  ===================
0 to 15       Tile chain i through tile 0, 47 own flops,      0, 0, 1, 2, 3
              then tiles 1, 2, 3
16 to 31      Tile chain i - 16 through tile 4, 47 own        0, 0, 1, 2, 3
              flops, then tiles 5, 6, 7
32 to 35      The top's own flops                             0
============  ==============================================  ===================

Every tile chain starts with a lockup latch (``DHLx1``, transparent high on the
tile's shift clock). The latch adds no bit to the chain. A chain's ``scan_in`` is
taken on the shift clock of the chain's first tile, and its ``scan_out`` changes
after the edge of its last tile.

The crossings of chain i (0 to 15) are listed below. Chain 16 + i crosses tiles
4 to 7 in the same way, and the phases are those of the reset setting.

==========================================  ============  =========================
Crossing                                    Phases        Through
==========================================  ============  =========================
``scan_in[i]`` to tile 0                    port to 0     Tile 0's lockup latch
Tile 0 to the 47 own flops                  0 to 0        Direct
Own flops to tile 1                         0 to 1        Tile 1's lockup latch
Tile 1 to tile 2                            1 to 2        Tile 2's lockup latch
Tile 2 to tile 3                            2 to 3        Tile 3's lockup latch
Tile 3 to ``scan_out[i]``                   3 to port     A port buffer
==========================================  ============  =========================

With tile 0 on phase 1, 2 or 3, the hop from tile 0 to the own flops is a falling
step without a lockup latch. It holds, because the own flops take the bit at the
next phase-0 edge, one to three core periods after tile 0 launches it.

Chains 32 to 35 run through the top's own flops on phase 0 and have no lockup
latch. Each of them takes the register domain's flops as one run, so it enters
that domain once, and the 46-flop segments of chains 0 to 31 hold none of them.
The register domain's shift clock comes through the clock switch. On run 12's
final layout it arrived about 1 ns after the top group's, and shift hold failed
by 1,037.9 ps at SS where the chains entered the register domain. The shift
simulation has no SDF delays and does not show such a miss.

The phase setting must obey the following rules.

- Adjacent tiles of one row must never have equal phases, because such a hop fails
  hold. For the same reason tiles 1 and 5 must not be on phase 0, since the own
  flops ahead of them shift on phase 0.
- Each falling step (phase[t + 1] < phase[t]) adds one bit to every chain through
  that row, as seen at the pins.
- A falling step from tile 0 to tile 1 (or 4 to 5) adds no bit, because the own
  flops between them take the bit on their next phase-0 edge. STATUS still counts
  that step.
- The only setting that rises strictly along a row is 0, 1, 2, 3, which is the reset
  setting. Any other legal setting has falling steps. For example 1, 2, 3, 0 has one
  falling step and adds one bit, and 3, 2, 1, 0 has three and adds two.

STATUS bit 2 flags a setting that does not rise strictly, and bits 4:3 and 6:5 count
the falling steps. A setting with bit 2 set and no falling step has an equal step
and must not be used.

The chain lengths in run 15b's final netlist (``make check-chains-top``, commit
c3ece22) are listed below. The stitch shares the own flops out so that all 36
chains lie within 0.2% of each other, and the size of each tile chain's segment
of own flops follows from the number of own flops in the synthesis.

=====================  =====================================================
Chain                  Length in flops
=====================  =====================================================
Tile chain             541 or 542
Top chains 0 to 31     four tile chains and 47 own flops, 2,211 or 2,215,
                       plus the falling steps
Top chains 32 to 35    2,211 or 2,212
=====================  =====================================================


4 Stagger
=========

Adjacent phase groups are clocked one core period (888.9 ps) apart at their gates.
At every tile flop their shift clock arrivals must be at least 700 ps apart, which
leaves 188 ps for the skew between group trees. At the reset setting each phase
group holds two tiles (t and t + 4). A setting that puts more tiles in one phase
loses this spread of the shift current.

The separation of two groups is the earliest shift clock arrival at any flop or
lockup latch of the later group, less the latest arrival at any flop of the
earlier one. Group 3 is also held against group 0 of the next shift cycle,
3,555.6 ps later. The separations measured on run 20's final netlists and
parasitics, the build from one commit (``make check-stagger``, commit
9c356f0), are listed below, with run 19's (commit ec12126).

=================  ==========  ==========  ==========  ==========
Groups             SS, run 20  FF, run 20  SS, run 19  FF, run 19
=================  ==========  ==========  ==========  ==========
0 to 1             732.5 ps    788.5 ps    737.1 ps    784.5 ps
1 to 2             740.1 ps    810.8 ps    729.2 ps    805.5 ps
2 to 3             736.8 ps    800.3 ps    725.8 ps    799.6 ps
3 to 0             733.1 ps    787.6 ps    753.7 ps    801.8 ps
=================  ==========  ==========  ==========  ==========

The requirement is met at both corners, on run 20 at SS by 32.5 ps between
groups 0 and 1 (run 19: 25.8 ps between groups 2 and 3). Each group's
flops spread over 151 to 155 ps at SS in run 20. The tree brings the tile pins level after the groups are balanced,
and the ECO stage's first round trims the delay buffers ahead of the tile
gates on the routed wires; before that trim, run 19's routed database gave
696.9 ps at SS between groups 1 and 2, since tile 5's clock pin saw the edge
28.6 ps after the mean of the eight. Run 16 gave 700.6 ps at SS (groups 3 and
0), run 15b 697.5 ps and run 12 677.0 ps. Each group's flops spread over 146
to 160 ps at SS in run 19, from the tiles' lockup latches to their latest
flops.

In shift the chain data toggles every comparator input, so shift power can be as
high as full load. Scan shift with random data on every chain is one of the two
static IR-drop workloads. On run 19 (``make check-ir``, commit ec12126;
runs/ir_workloads.rst, section 8) it gave 1.175% on VDD and 1.147% on VSS at
1.25 times its power, against 3%, with activity from a simulation of random data on every chain of the final
netlists at the reset phases (2,743 shifts, the method of runs/ir_workloads.rst).
