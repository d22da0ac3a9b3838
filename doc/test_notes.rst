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

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The test data
registers sit directly on the TAP, in the hub-less form of the IEEE P1687 (IJTAG)
ETS'06 Embedded Tutorial (slide 34). All data registers shift LSB first.

=======  ============  ======  ============================================================
IR       Instruction   Length  Use
=======  ============  ======  ============================================================
4'h1     IDCODE        32      0x17E0_0001, manufacturer field 0 until the integrator sets it
4'h8     SCAN_CFG      17      Sets scan_mode and the shift phase of each tile
4'h9     STATUS        16      Reports the mode as seen in the core and checks the phases
4'hF     BYPASS        1       Every other code also selects BYPASS
=======  ============  ======  ============================================================

SCAN_CFG has a shift stage and an update stage, and it captures the update stage.
Bit 0 is scan_mode and bits 2t + 2 : 2t + 1 are phase[t] for tile t. The reset value
is scan_mode 0 and phase[t] = t mod 4 (17'h1_C9C8). It is reset by ``tap_trst_n``
and in Test-Logic-Reset.

STATUS is captured in Capture-DR. Its fields are listed below.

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

The full bit tables of both registers are in the interface specification
(Waratah-TME Interface Specification, section 8).


2 Shift and capture sequence
============================

The test mode is entered and left as follows.

1. With ``scan_en`` low, load SCAN_CFG with scan_mode 1 and the phase setting. The
   design is then in capture mode, in which every clock gate passes ``clk``.
2. Raise ``scan_en``. The internal scan enable se rises on the next ``clk`` edge,
   and every clock gate stays closed for the next 8 ``clk`` cycles.
3. Shift. After the window the phase counter starts at phase 0 and runs 0, 1, 2, 3.
   A tile whose phase is p shifts on the ``clk`` rising edge of phase p, once every
   four ``clk`` cycles.
4. Lower ``scan_en`` to capture. The gates close again for 8 ``clk`` cycles and then
   pass ``clk``, so a capture of n cycles needs ``scan_en`` low for n cycles after
   the window.
5. Raise ``scan_en`` to unload, with the same window as in step 2.
6. Leave test mode by loading scan_mode 0 or by pulsing ``tap_trst_n``, and reset the
   core and register domains before functional use.

The phase setting must be changed only while se is 0. The banks are not enabled
while se is 1, so their contents are not tested by scan.


3 Chain rules
=============

The chains are routed as follows.

============  ==============================================  ===================
Chains        Route                                           Phases at reset
============  ==============================================  ===================
0 to 15       Tile chain i through tiles 0, 1, 2, 3           0, 1, 2, 3
16 to 31      Tile chain i - 16 through tiles 4, 5, 6, 7      0, 1, 2, 3
32 to 35      The top's own flops                             0
============  ==============================================  ===================

Every tile chain starts with a lockup latch (``DHLx1``, transparent high on the
tile's shift clock). The latch adds no bit to the chain. A chain's ``scan_in`` is
taken on the shift clock of the chain's first tile, and its ``scan_out`` changes
after the edge of its last tile.

The phase setting must obey the following rules.

- Adjacent tiles of one row must never have equal phases, because such a hop fails
  hold.
- Each falling step (phase[t + 1] < phase[t]) adds one bit to every chain through
  that row, as seen at the pins.
- The only setting that rises strictly along a row is 0, 1, 2, 3, which is the reset
  setting. Any other legal setting has falling steps. For example 1, 2, 3, 0 has one
  falling step and adds one bit, and 3, 2, 1, 0 has three and adds three.

STATUS bit 2 flags a setting that does not rise strictly, and bits 4:3 and 6:5 count
the falling steps. A setting with bit 2 set and no falling step has an equal step
and must not be used.

The chain lengths are planned as follows. The figures will be replaced by those of
scan insertion.

=====================  =====================================================
Chain                  Planned length in flops
=====================  =====================================================
Tile chain             about 420, all 16 within 5% of each other
Top chains 0 to 31     four tile chains, about 1,680, plus the falling steps
Top chains 32 to 35    within 5% of the others (TOP_CHAINS set after the
                       first synthesis)
=====================  =====================================================


4 Stagger
=========

Adjacent phase groups are clocked one core period (888.9 ps) apart at their gates.
At every tile flop their shift clock arrivals must be at least 700 ps apart, which
leaves 188 ps for the skew between group trees. At the reset setting each phase
group holds two tiles (t and t + 4). A setting that puts more tiles in one phase
loses this spread of the shift current.

In shift the chain data toggles every comparator input, so shift power can be as
high as full load. Scan shift with random data on every chain is one of the two
static IR-drop workloads. Its figures are planned and come from the sign-off run.
