==============================
Waratah-TME Design Review
==============================

The plan was reviewed before any design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and they reported only faults that they
could show with a failing case. The plan was then fixed. A second review, of the
decisions taken before the RTL, found six more cases, and its decisions override
the plan where the two differ.

The bench runs named below are the plusargs of the top-level testbench
(+test=workload, latency, random, order, cases, full, reset, reset_all, csr, tap
and shift). A named case is a case of the generated case file, played by
+test=cases. The Murphi models are the message model and the bank pipeline model
of the specification (Waratah-TME Specification, section 9), whose rules are
numbered there.


1 First review
==============

The first review found the thirteen faults below. Where a later decision changed
the fix, the table gives the design as built.

+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| No.  | Failing case                         | Severity   | Fix, or reason for none              | Covered by                         |
+======+======================================+============+======================================+====================================+
| R1   | A header is gathered at cycle 10 and | High,      | Every header carries a horizon, its  | Bench +test=order (entry after     |
|      | a matching entry arrives at cycle    | wrong      | tile's posting count at acceptance,  | header) and case                   |
|      | 20. Without a fence the entry is     | match      | and slots at or past it are masked.  | r1_entry_after_header in           |
|      | appended between scans and the       |            | The fence is removed.                | +test=cases, both expecting        |
|      | header claims it, although it was    |            |                                      | no-match with the entry left       |
|      | posted after the header. Holding the |            |                                      | posted. Murphi message model.      |
|      | entry back instead deadlocks on an   |            |                                      |                                    |
|      | empty closed batch.                  |            |                                      |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R2   | With the fence, and appends only     | High,      | Horizons remove the fence.           | Bench +test=workload, one new      |
|      | between scans, interleaved headers   | throughput | Whole-word appends take one cycle    | entry per claimed entry. FIGURE    |
|      | and entries collapse batches to one  |            | from a running scan. The batch       | headers_per_kcycle gives 631.6     |
|      | or two headers, about 30 to 80       |            | period is at most 256 + 2.25 B + S + | against 574.9 in RTL simulation.   |
|      | headers per 1,000 cycles.            |            | 7 cycles.                            |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R3   | At B = 28 the batch period is 256 +  | Medium,    | The target is restated as 8,000 B /  | Throughput goal of the top         |
|      | 8 + 56 + 2 = 322 cycles, over the    | target     | (280 + 2.25 B) headers per 1,000     | sign-off configuration, on         |
|      | 320 cycles that the throughput       |            | cycles, from the worst case of one   | +test=workload.                    |
|      | target allowed.                      |            | claimed word per header.             |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R4   | The head is at slot 2 and the tail   | High,      | The head moves by whole words, and   | Bench +test=order (ring wrap),     |
|      | wraps to slot 0 of the same word.    | wrong      | the tail never enters the head's     | case r4_ring_wrap_head_word in     |
|      | The newer entry in lane 0 then wins  | match      | word.                                | +test=cases, and +test=random with |
|      | over the older one in lane 2.        |            |                                      | two seeds. Murphi pipeline model.  |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R5   | A full list deadlocks both streams.  | High, hang | An entry is posted only with a free  | Bench +test=full (fill a tile,     |
|      | An accepted entry waits for a slot   |            | slot. The global stall of the plan   | further entries refused, a header  |
|      | that only a fenced header could      |            | is replaced by refusal (second       | frees the head word, posting       |
|      | free.                                |            | review, case 1).                     | resumes) and case                  |
|      |                                      |            |                                      | r5_full_tile_refusal. Deadlock     |
|      |                                      |            |                                      | check of both Murphi models.       |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R6   | One long-lived entry at the head     | Medium,    | None. One port, no write mask and    | Bench +test=full (a stuck head     |
|      | holds the capacity behind it,        | capacity   | handles that are slots leave no way  | entry causes refusal, posting      |
|      | because holes inside the ring are    |            | to compact. The specification states | resumes once it is claimed), case  |
|      | not reused.                          |            | the limit, the registers give each   | r6_stuck_head_entry, and +test=csr |
|      |                                      |            | tile's free slots, and only the full | (TILE_FREE, TILE_POS).             |
|      |                                      |            | tile refuses entries.                |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R7   | The kit's bank model ORs writes and  | High,      | Plain-write simulation model. Stage  | Bench +test=reset (reset in        |
|      | gives X while not enabled. Power-up  | wrong      | 0 loads only on the registered       | traffic, then new traffic on       |
|      | X and stale words after rst_n could  | match      | read-valid. Lanes past the tail are  | reused words), +test=reset_all,    |
|      | match, for example when a word's     | after      | written with context FFFF on a       | and case cx_withdraw_stale_slot.   |
|      | first append kept old contexts in    | reset      | word's first write, and horizons     | Gate-level runs from random starts |
|      | lanes 1 to 3.                        |            | mask old words.                      | (signoff gatesim).                 |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R8   | In capture the register domain ran   | High,      | The clock switch selects axil_clk in | signoff run on tme_top, setup in   |
|      | on clk, leaving about 62 ps against  | capture    | capture and the phase-0 shift clock  | capture mode at the slow corner.   |
|      | the 800 ps port budget and halving   | setup      | only in shift.                       |                                    |
|      | its internal paths.                  |            |                                      |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R9   | A lockup latch clocked high by the   | High,      | Every crossing steps the phase up.   | signoff run at both levels, hold   |
|      | receiver fails hold by about 400 ps  | shift hold | Chains run through tiles 0 to 3 or 4 | in shift at the slow and fast      |
|      | on a same-phase hop (top segment to  |            | to 7, and the top's own flops have   | corners. Scan shift simulation     |
|      | tile 0, tile 0 to tile 4).           |            | their own chains.                    | through every chain. Bench         |
|      |                                      |            |                                      | +test=shift.                       |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R10  | A phase setting that falls along a   | Medium,    | The test notes give the rule and the | Bench +test=tap (STATUS flag and   |
|      | chain adds one bit per falling step, | test       | lengths. STATUS flags a setting that | counts). Scan shift simulation at  |
|      | so patterns built for the reset      |            | does not rise strictly and counts    | the reset setting and at one       |
|      | setting unload shifted.              |            | the falling steps.                   | setting with falling steps.        |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R11  | The tile stage had about 19 gate     | High,      | Compare and resolve take separate    | signoff run --early on the placed  |
|      | levels against about 660 ps at SS,   | setup      | cycles, with a register for the 16   | tile in CI, then setup at the slow |
|      | once a loaded clock-to-Q of about    |            | match bits of each stage.            | corner in the tile sign-off run.   |
|      | 140 ps is counted.                   |            |                                      |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R12  | The sign-off overlap test compares   | High,      | None to the floorplan, which the     | The project's notch clearance      |
|      | bounding boxes and reports each bank | sign-off   | requirements fix. The item stands as | check on the final top layout, run |
|      | inside the L-shaped tile's box.      |            | a tool fault on the pending list,    | by make signoff.                   |
|      |                                      |            | and the README says that the top is  |                                    |
|      |                                      |            | not signed off while it stands.      |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| R13  | A top IR share of 1.8% lies below    | Medium, IR | Shares changed to 0.4% for the tile  | signoff run ir at both levels on   |
|      | what the paired banks and a          |            | and 2.0% for the top. Bumps are      | both workloads (full load and scan |
|      | checkerboard bump array give (1.6    |            | given as feed points under each pad, | shift).                            |
|      | W/mm2 locally, bumps of one rail     |            | and M8 and M9 are sized from an      |                                    |
|      | about 71 um apart).                  |            | early drop run.                      |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+

The review also checked the following and found them sound: the floorplan
arithmetic, the bank's fit and pin edge, the first-result latency of about 7 to 10
cycles (8 in the RTL, which later added a result store), the 188 ps skew budget
for the 700 ps stagger, the 2.4% IR budget at the measured power, two headers
against one entry, and the pin counts on the tile edges. The floorplan and pin
edge were later reworked (second review, case 5).


2 Second review
===============

The second review found the six cases below.

+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| Case | Failing case                         | Severity   | Decision                             | Covered by                         |
+======+======================================+============+======================================+====================================+
| 1    | One old live entry fills a tile, and | High,      | A full tile refuses entries. They    | Bench +test=full, case             |
|      | the global s_ent_tready rule then    | capacity   | are taken from the stream, counted   | r5_full_tile_refusal, and          |
|      | stops posting to all eight tiles.    |            | per tile and flagged in ERROR.       | +test=csr (REFUSE_COUNT, ERROR,    |
|      |                                      |            | Compaction is not built, so the      | TILE_FREE).                        |
|      |                                      |            | stuck-head limit stays and is        |                                    |
|      |                                      |            | documented. s_ent_tready falls only  |                                    |
|      |                                      |            | in reset.                            |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| 2    | A partly filled tail word needs a    | High,      | The bank controller keeps each       | Bench +test=workload and           |
|      | read-modify-write, allowed only      | throughput | tile's tail word in a tail register, | +test=random, cases                |
|      | between scans, so appends stall for  |            | updated by appends, claims and       | cx_full_ring_head_word and         |
|      | a whole scan.                        |            | withdraws. Every write of the tail   | r5_full_tile_refusal. Both Murphi  |
|      |                                      |            | word is a plain whole-word write,    | models (rules 1 to 3 of the        |
|      |                                      |            | which can take one cycle from a      | specification's protocol models).  |
|      |                                      |            | running scan.                        |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| 3    | A receive posted after a header was  | Medium,    | Every result carries the header's    | Cases withdraw_live_and_claimed,   |
|      | accepted, but before its no-match    | software   | horizon. The WITHDRAW command        | cx_withdraw_during_scan,           |
|      | result leaves, cannot be given to    | race       | removes one posted entry between     | cx_withdraw_entry_in_flight and    |
|      | that header.                         |            | scans and reports whether it was     | cx_withdraw_behind_waiting_header  |
|      |                                      |            | still live.                          | in +test=cases, and +test=csr.     |
|      |                                      |            |                                      | Murphi message model (rules 4 to   |
|      |                                      |            |                                      | 7).                                |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| 4    | Changing between shift and capture   | High, test | scan_en is registered as se.         | Bench +test=shift (assertion that  |
|      | corrupts chain data, and the         |            | Whenever se changes, every gate      | no gated edge falls in the         |
|      | scan-enable distribution is never    |            | closes for 8 clk cycles while se     | window). signoff run timing in     |
|      | timed.                               |            | settles and the clock switch changes | shift and capture.                 |
|      |                                      |            | over. Shift then restarts at phase   |                                    |
|      |                                      |            | 0.                                   |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| 5    | fakeram7_256x256 is 33.25 x 84 um    | High,      | The bank stays in R0, MX, MY or      | CI floorplan check (macro          |
|      | with its pins on one long edge. The  | floorplan  | R180. The tile is reshaped to a 102  | orientation, pin sides,            |
|      | plan turned it by 90 degrees, which  |            | x 150 um box with a 48 x 100 um      | keep-outs). signoff run macros     |
|      | ASAP7 does not allow.                |            | notch at the spine-side corner, and  | check.                             |
|      |                                      |            | the bank stands upright with its pin |                                    |
|      |                                      |            | edge to the side arm. The L core is  |                                    |
|      |                                      |            | 10,500 um2, sized from the placed    |                                    |
|      |                                      |            | area.                                |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+
| 6    | Asynchronous assertion of a reset    | High,      | rst_n and axil_rst_n are             | Bench +test=reset and              |
|      | that is used as a synchronous reset  | wrong      | synchronized on both edges and       | +test=reset_all (resets alone,     |
|      | can emit a false result.             | result     | distributed through registers that   | together, and across a register    |
|      |                                      |            | timing covers. The minimum reset     | command). signoff run crossings.   |
|      |                                      |            | lengths include synchronizer and     |                                    |
|      |                                      |            | distribution.                        |                                    |
+------+--------------------------------------+------------+--------------------------------------+------------------------------------+


3 Review of the later changes
=============================

The tile's result store, the ``claim_pending`` handshake, the tail register, the
refusal of entries, the withdraw rules, the quiet window, the synchronous reset
assertion and the reshaped tile were reviewed against the requirements and the
specification alone, with concrete cases worked cycle by cycle. The findings below
each have a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Batch N-1 of 24 no-match headers on tile 0, then batch N of one header on an
       empty list. Batch N waits for the store, and its first result left 22 to 25
       cycles after its final read address.
     - High
     - The final read waits while more than 10 results of earlier batches have not
       left the tile (tile output ``ent_last_ready``), unless a result waits on a
       low ``res_ready``. The case gave 9 cycles after.
     - Bench +test=full reaches the hold. No check at the ports measures it, because
       the bench cannot see the bank address
   * - L2
     - ``claim_pending`` falls when the last claim is accepted, so a withdraw of that
       slot could run ahead of the queued claim and report it live.
     - Medium
     - A withdraw also waits for an empty claim queue and an idle read-modify-write.
       The RTL already held this, and the condition is now explicit.
     - Case cx_withdraw_during_scan
   * - L3
     - WITHDRAW names a 10-bit slot. After 1,024 more postings a late withdraw
       removes a newer entry in the same slot.
     - Medium
     - Not built. A withdraw by 12-bit posting index is open in the pending list.
     - None yet
   * - L4
     - E1 is refused, a claim frees a word, a later wildcard E2 is posted and taken
       by a header that E1 should have matched.
     - Medium
     - Refusal is sticky per tile until software clears the tile's ERROR bit.
     - Bench +test=full, generated cases
   * - L5
     - The stream readies stayed high one edge after the core reset took effect, so
       a beat could be accepted and cleared at once.
     - Medium
     - The readies and ``m_res_tvalid`` fall at the edge at which the core reset
       takes effect.
     - Bench +test=reset (monitor in every run)
   * - L6
     - A slow but never held result stream lets withdraws run without limit while a
       batch waits for its results, which can move postings past a horizon's window.
     - Low
     - Not built. Open in the pending list.
     - None yet
   * - L7
     - A phase setting written during shift crosses bit by bit and can make two tiles
       shift on one phase for a cycle.
     - Low
     - The phase logic takes a new setting only while the scan enable is low.
     - Bench +test=shift
   * - L8
     - The budgets were stale after the result store (cells, utilization, chain
       length).
     - Low
     - The specification restates them, and the L core is sized from the placed area.
     - Tile floorplan check in CI
   * - L9
     - The interface and the specification disagreed on when the head moves.
     - Low
     - The interface now says that the head never passes the posting count.
     - Bench +test=full
   * - L10
     - In the top's layout every unit clock gate sees the clock about 280 ps before its
       flops. A tail register lane gate took ``claim_pending`` from the tile through
       the withdraw and claim decision (run 12, routed, -177.6 ps at SS), and a result
       buffer gate took the tiles' ``res_valid`` (run 13, clock tree, -256.8 ps at SS).
     - High
     - Every unit gate's enable comes from registers of the top through at most four
       levels. A tail lane is cleared one cycle after its claim or withdraw, and the
       grant waits for the clear. Appends are never held, and a claim or withdraw
       waits out a filling append instead. The result buffer writes its free entry
       whenever a tile may be ready. The first result keeps its cycles.
     - Bench +test=cases, random and workload. Pipeline model. Clock tree timing of
       the next top run
   * - L11
     - From one random start state of four, the register clock switch holds off the
       switched clock for six core edges, so the register domain's reset takes too
       long and an AXI4-Lite valid stays high in reset (gate-level runs of run 12,
       12 of 48 failing).
     - Medium
     - The switch takes ``rst_n`` through its own synchronizer on ``axil_clk`` and
       selects ``axil_clk`` by the fourth core edge from any start. The AXI4-Lite
       valids are masked with the register reset. All three resets are asserted
       together at power-up.
     - Sign-off gate-level runs (48 of 48 on the new synthesis). Bench +test=reset_all
   * - L12
     - The top's 10,309 own scan flops on four chains made them 19% longer than the
       32 chains through the tiles (run 12), against 5%.
     - Low
     - Each chain through the tiles carries a segment of own flops (46 in run 13, 47
       in run 15b) on phase 0 between its first
       and second tile, which enters the second tile through its lockup latch. With
       a first tile on phase 1 to 3 the hop into those flops is a falling step
       without a latch, which holds because they take the bit one to three core
       periods after launch. The register domain's flops stay on the four own
       chains, each entering that domain once.
     - make check-chains-top and make shift-sim-top at both phase settings, on the
       global placement of run 13's floorplan and on run 15b's final netlists (36
       chains of 2,211 to 2,215 flops)
   * - L13
     - Top run 14 (RTL of commit 3ecfa97) after the clock tree at SS: setup -99.5 ps
       with 1,407 endpoints short (TNS -10.2 ns). The worst paths start at a tile's
       ``claim_pending``, which leaves ``u_tile5`` 650 ps after its clock pin and
       passes the withdraw decision, ``op_ready`` and the address select (eight
       levels) to ``u_bank5.u_ram/addr_in[1]``. The bank sees its clock ahead of the
       controller's flops and has a fixed setup of 50 ps. ``ent_last_ready`` also
       reached the chip enable, through the scan read in five levels.
     - High
     - Changed under the RTL freeze rule for this setup failure. Withdraws read the
       register ``claim_hold``, which takes ``claim_pending`` or ``ent_scan_ack``,
       because the flag rises two cycles after the grant, when a one-word scan has
       already ended. The chip enable is high in every scan cycle, and the final
       read's wait acts only on read-valid and the scan address. The grant keeps the
       live flag, which reaches only registers. In the synthesized netlist no tile
       output reaches a bank input or a gate enable. logic_cells 46,958 -> 47,058,
       first result 22 cycles, 630.2 headers per kcycle.
     - Assertion claim_covered in every bench run. Pipeline model (HOLD_TAKES_ACK
       set false gives a withdraw that reports a matched entry live). Sign-off
       bench, coverage and mutants. Clock tree timing of the next top run
   * - L14
     - Top run 15b (RTL of commit 3a10b67), sign-off run ``tme_top_second``: setup
       -81.9 ps at SS in func and capture from ``u_tile3/res_valid`` to
       ``u_res_merge.mask[6]``, 180 endpoints. The path passes the room bound's
       three-bit adder (``buffer_count + load``) and the arbiter's priority pick
       over the selected request set, eleven levels after the tile's output
       buffers.
     - High
     - Changed under the RTL freeze rule for this setup failure, with the same
       function. The pick inside the mask and the pick of all requests are formed
       side by side, with the mask that each leaves, and whether the mask holds a
       request selects between them. ``room`` selects between two bounds taken
       from the count register by ``load``. The changed module is proven
       equivalent to the frozen one by yosys (equiv_make, equiv_simple,
       equiv_induct: 869 of 869 cells); with one bound changed the proof fails.
     - Sign-off bench (17 of 17, first result 22 cycles, 630.2 headers per
       kcycle), coverage and mutants (29 of 30; the survivor is the register
       clock switch's mutant that acts only in shift). Timing of the next top run
   * - L15
     - Top run 16 (RTL of commit 48452d1), sign-off run ``tme_top_third``: setup
       -120.4 ps at SS in func and capture from ``u_tile7/res_valid`` to
       ``u_res_merge.mask[6]``, 189 endpoints. Synthesis had merged the two room
       bounds into one comparison of ``buffer_count`` plus ``load``: the path
       passes OR3, XOR2 and INV (121 ps) between the load and the enable of the
       arbiter's registers.
     - High
     - Changed under the RTL freeze rule for this setup failure, with the same
       function. The bounds ``room_now`` (count < 4) and ``room_after_load``
       (count + 1 < 4) are registers that follow the buffer's count, so that
       ``load`` only selects between two register outputs. Proven equivalent to
       the module of 48452d1 by yosys (equiv_make, equiv_simple, equiv_induct:
       888 of 888 cells); a bound changed by one, or a bound register reset to
       0, leaves one cell unproven. Synthesized top at SS with ideal clocks: the
       arbiter's worst endpoint 116.5 -> 137.2 ps of slack, the mask 116.5 ->
       159.3 ps, no XOR2 on the path.
     - Sign-off bench (17 of 17, first result 22 cycles, 630.2 headers per
       kcycle), coverage (3 of 3) and mutants (the clock switch's mutant that
       acts only in shift survives, as before; a mutant of ``room_now`` is
       caught). logic_cells 47,060 -> 46,966. Timing of the next top run

4 Status
========

The twelve bench runs pass on the RTL at commit a1083b7 in the sign-off bench
check, and both Murphi models pass. This closes rows R1, R2 and R4 to R6 and
cases 1 to 3 of the second review. Row R3 waits for the goal check of a full
sign-off run. The sign-off runs, the gate-level runs, the scan shift simulation,
the notch clearance check and the CI floorplan check have not run on the design
yet, so rows R7 to R13 and cases 4 to 6 stay open until they pass on the frozen
design.

The result store of the tile and the tile port ``claim_pending`` came after the
second review, from the sustained run and from the protocol models, and were
reviewed with the other later changes in section 3.
