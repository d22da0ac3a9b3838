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
and shift). The Murphi models are the message model and the bank pipeline model
of the specification (Waratah-TME Specification, section 9).


1 First review
==============

The first review found the thirteen faults below. Where a later decision changed
the fix, the table gives the design as built.

+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| No.  | Failing case                         | Severity   | Fix, or reason for none              | Covered by                       |
+======+======================================+============+======================================+==================================+
| R1   | A header is gathered at cycle 10 and | High,      | Every header carries a horizon, its  | Bench +test=cases (a header,     |
|      | a matching entry arrives at          | wrong      | tile's posting count at acceptance,  | then a matching entry during its |
|      | cycle 20. Without a fence the entry  | match      | and slots at or past it are masked.  | scan, gives no-match and leaves  |
|      | is appended between scans and the    |            | The fence is removed.                | the entry posted). Murphi        |
|      | header claims it, although it was    |            |                                      | message model.                   |
|      | posted after the header. Holding the |            |                                      |                                  |
|      | entry back instead deadlocks on an   |            |                                      |                                  |
|      | empty closed batch.                  |            |                                      |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R2   | With the fence, and appends only     | High,      | Horizons remove the fence.           | Bench +test=workload, one new    |
|      | between scans, interleaved headers   | throughput | Whole-word appends take one cycle    | entry per claimed entry (FIGURE  |
|      | and entries collapse batches to one  |            | from a running scan. The batch       | headers_per_kcycle).             |
|      | or two headers, about 30 to 80       |            | period is at most 256 + 2.25         |                                  |
|      | headers per 1,000 cycles.            |            | B + S + 7 cycles.                    |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R3   | At B = 28 the batch period           | Medium,    | The target is restated as 8,000      | Throughput goal of the top       |
|      | is 256 + 8 + 56 + 2 = 322 cycles,    | target     | B / (280 + 2.25 B) headers per 1,000 | sign-off configuration, on       |
|      | over the 320 cycles that the         |            | cycles, from the worst case of one   | +test=workload.                  |
|      | throughput target allowed.           |            | claimed word per header.             |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R4   | The head is at slot 2 and the tail   | High,      | The head moves by whole words, and   | Bench +test=cases (ring wrap     |
|      | wraps to slot 0 of the same word.    | wrong      | the tail never enters the head's     | with a partly claimed head word) |
|      | The newer entry in lane 0 then wins  | match      | word.                                | and +test=random. Murphi         |
|      | over the older one in lane 2.        |            |                                      | pipeline model.                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R5   | A full list deadlocks both streams.  | High, hang | An entry is posted only with a free  | Bench +test=full (fill a tile,   |
|      | An accepted entry waits for a slot   |            | slot. The global stall of the plan   | further entries refused, a       |
|      | that only a fenced header could      |            | is replaced by refusal (second       | header frees the head word,      |
|      | free.                                |            | review, case 1).                     | posting resumes). Murphi         |
|      |                                      |            |                                      | deadlock check.                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R6   | One long-lived entry at the head     | Medium,    | None. One port, no write mask and    | Bench +test=full (a stuck head   |
|      | holds the capacity behind it,        | capacity   | handles that are slots leave no way  | entry causes refusal, and        |
|      | because holes inside the ring are    |            | to compact. The specification states | posting resumes once it is       |
|      | not reused.                          |            | the limit, the registers give each   | claimed) and +test=csr           |
|      |                                      |            | tile's free slots, and only the full | (TILE_FREE, TILE_POS).           |
|      |                                      |            | tile refuses entries.                |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R7   | The kit's bank model ORs writes and  | High,      | Plain-write simulation model.        | Bench +test=reset (reset in      |
|      | gives X while not enabled. Power-up  | wrong      | Stage 0 loads only on the registered | traffic, then new traffic on     |
|      | X and stale words after rst_n could  | match      | read-valid. Lanes past the tail are  | reused words) and                |
|      | match, for example when a word's     | after      | written with context FFFF on a       | +test=reset_all. Gate-level runs |
|      | first append kept old contexts in    | reset      | word's first write, and horizons     | from random starts (signoff      |
|      | lanes 1 to 3.                        |            | mask old words.                      | gatesim).                        |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R8   | In capture the register domain ran   | High,      | The clock switch selects axil_clk in | signoff run                      |
|      | on clk, leaving about 62 ps against  | capture    | capture and the phase-0 shift clock  | signoff/tme_top.toml, setup in   |
|      | the 800 ps port budget and halving   | setup      | only in shift.                       | capture mode at the slow corner. |
|      | its internal paths.                  |            |                                      |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R9   | A lockup latch clocked high by the   | High,      | Every crossing steps the phase up.   | signoff run at both levels, hold |
|      | receiver fails hold by about 400 ps  | shift hold | Chains run through tiles 0 to 3 or 4 | in shift at the slow and fast    |
|      | on a same-phase hop (top segment to  |            | to 7, and the top's own flops have   | corners. Scan shift simulation   |
|      | tile 0, tile 0 to tile 4).           |            | their own chains.                    | through every chain. Bench       |
|      |                                      |            |                                      | +test=shift.                     |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R10  | A phase setting that falls along a   | Medium,    | The test notes give the rule and the | Bench +test=tap (STATUS flag and |
|      | chain adds one bit per falling step, | test       | lengths. STATUS flags a setting that | counts). Scan shift simulation   |
|      | so patterns built for the reset      |            | does not rise strictly and counts    | at the reset setting and at one  |
|      | setting unload shifted.              |            | the falling steps.                   | setting with falling steps.      |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R11  | The tile stage had about 19 gate     | High,      | Compare and resolve take separate    | signoff run                      |
|      | levels against about 660 ps at SS,   | setup      | cycles, with a register for the 16   | signoff/tme_tile.toml --early on |
|      | once a loaded clock-to-Q of          |            | match bits of each stage.            | the placed tile in CI, then      |
|      | about 140 ps is counted.             |            |                                      | setup at the slow corner in the  |
|      |                                      |            |                                      | tile sign-off run.               |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R12  | The sign-off overlap test compares   | High,      | None to the floorplan, which the     | The project's notch clearance    |
|      | bounding boxes and reports each bank | sign-off   | requirements fix. The item stands as | check on the final top layout,   |
|      | inside the L-shaped tile's box.      |            | a tool fault on the pending list,    | run by make signoff.             |
|      |                                      |            | and the README says that the top is  |                                  |
|      |                                      |            | not signed off while it stands.      |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| R13  | A top IR share of 1.8% lies below    | Medium, IR | Shares changed to 0.4% for the tile  | signoff run ir at both levels on |
|      | what the paired banks and a          |            | and 2.0% for the top. Bumps are      | both workloads (full load and    |
|      | checkerboard bump array give (1.6    |            | given as feed points under each pad, | scan shift).                     |
|      | W/mm2 locally, bumps of one rail     |            | and M8 and M9 are sized from an      |                                  |
|      | about 71 um apart).                  |            | early drop run.                      |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+

The review also checked the following and found them sound: the floorplan
arithmetic, the bank's fit and pin edge, the first-result latency of about 7 to 10
cycles, the 188 ps skew budget for the 700 ps stagger, the 2.4% IR budget at the
measured power, two headers against one entry, and the pin counts on the tile
edges. The floorplan and pin edge were later reworked (second review, case 5).


2 Second review
===============

The second review found the six cases below.

+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| Case | Failing case                         | Severity   | Decision                             | Covered by                       |
+======+======================================+============+======================================+==================================+
| 1    | One old live entry fills a tile, and | High,      | A full tile refuses entries. They    | Bench +test=full and +test=csr   |
|      | the global s_ent_tready rule then    | capacity   | are taken from the stream, counted   | (REFUSE_COUNT, ERROR,            |
|      | stops posting to all eight tiles.    |            | per tile and flagged in ERROR.       | TILE_FREE).                      |
|      |                                      |            | Compaction is not built, so the      |                                  |
|      |                                      |            | stuck-head limit stays and is        |                                  |
|      |                                      |            | documented. s_ent_tready falls only  |                                  |
|      |                                      |            | for bank contention.                 |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| 2    | A partly filled tail word needs a    | High,      | The bank controller keeps each       | Bench +test=workload and         |
|      | read-modify-write, allowed only      | throughput | tile's tail word in a tail register, | +test=random. Murphi pipeline    |
|      | between scans, so appends stall for  |            | updated by appends, claims and       | model.                           |
|      | a whole scan.                        |            | withdraws. Every write of the tail   |                                  |
|      |                                      |            | word is a plain whole-word write,    |                                  |
|      |                                      |            | which can take one cycle from a      |                                  |
|      |                                      |            | running scan.                        |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| 3    | A receive posted after a header was  | Medium,    | Every result carries the header's    | Bench +test=cases (directed      |
|      | accepted, but before its no-match    | software   | horizon. The WITHDRAW command        | withdraw cases) and +test=csr.   |
|      | result leaves, cannot be given to    | race       | removes one posted entry between     | Murphi message model (withdraw   |
|      | that header.                         |            | scans and reports whether it was     | against claim).                  |
|      |                                      |            | still live.                          |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| 4    | Changing between shift and capture   | High, test | scan_en is registered as se.         | Bench +test=shift (assertion     |
|      | corrupts chain data, and the         |            | Whenever se changes, every gate      | that no gated edge falls in the  |
|      | scan-enable distribution is never    |            | closes for 8 clk cycles while se     | window). signoff run timing in   |
|      | timed.                               |            | settles and the clock switch changes | shift and capture.               |
|      |                                      |            | over. Shift then restarts at         |                                  |
|      |                                      |            | phase 0.                             |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| 5    | fakeram7_256x256 is 33.25 x 84 um    | High,      | The bank stays in R0, MX, MY or      | CI floorplan check (macro        |
|      | with its pins on one long edge. The  | floorplan  | R180. The tile is reshaped to        | orientation, pin sides,          |
|      | plan turned it by 90 degrees, which  |            | an 89 x 130 um box with a 42 x 92 um | keep-outs). signoff run macros   |
|      | ASAP7 does not allow.                |            | notch, and the bank stands upright   | check.                           |
|      |                                      |            | with its pin edge to the side arm.   |                                  |
|      |                                      |            | The core stays 7,706 um2.            |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+
| 6    | Asynchronous assertion of a reset    | High,      | rst_n and axil_rst_n are             | Bench +test=reset and            |
|      | that is used as a synchronous reset  | wrong      | synchronized on both edges and       | +test=reset_all. signoff run     |
|      | can emit a false result.             | result     | distributed through registers that   | crossings.                       |
|      |                                      |            | timing covers. The minimum reset     |                                  |
|      |                                      |            | lengths include synchronizer and     |                                  |
|      |                                      |            | distribution.                        |                                  |
+------+--------------------------------------+------------+--------------------------------------+----------------------------------+


3 Status
========

No test or run in the tables has been run yet. Each row is closed when the named
test or run passes on the frozen design.
