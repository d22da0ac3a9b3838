===========================
Waratah-TME Specification
===========================

The Waratah-TME is the message tag-matching engine of a DPU network engine. It
matches arriving message headers against posted receives in MPI order, and the
DPU carries one engine for each 400G port. It is built in ASAP7 as two levels.
The partition ``tme_tile`` is hardened once and placed eight times. The level
``tme_top`` holds the eight tiles, eight list banks (``fakeram7_256x256``), the
stream and register interfaces, the TAP and the clock and reset logic. The core
clock is 1.125 GHz (888.889 ps) and every path is designed for it from the first
synthesis.

The top steers each header and each posted receive (entry) by context to one of
the eight tiles. Each tile owns a list of 1,024 entry slots, which the top keeps in
one bank of 256 words of 256 bits, four entries per word. A tile gathers a batch of
up to B = 24 headers and then streams its list through a B x 4 array of masked
comparators, four entries per cycle, so a full list is scanned in 256 cycles. A
priority resolver gives each header, in arrival order, the earliest matching entry
that no earlier header has claimed. The top merges the tiles' results into one
stream.

The ports, beat formats, registers and TAP registers are given in the interface
specification (Waratah-TME Interface Specification). This document gives the
architecture behind them and derives its sizes and budgets.

The RTL is frozen at commit 3ecfa97. A later RTL change needs a reason from a
report, a review or a failing test, and the tile's whole sign-off run is repeated
on the sources it changes. Since the freeze, the bank controller takes the tile's
claim_pending through a register before the withdraw decision (review row L13,
from the clock tree report of top run 14), and the result merge forms its two
priority picks and its room bound side by side with the same function (review
row L14, from the sign-off report of top run 15b, commit 48452d1), and keeps its
two room bounds in registers that follow the buffer's count, with the same
function (review row L15, from the sign-off report of top run 16).


1 Function
==========

1.1 Matching rule
-----------------

A key has a 16-bit context, a 16-bit source and a 32-bit tag. An entry matches a
header when the contexts are equal and not 16'hFFFF, the entry's source is 16'hFFFF
or equal to the header's, and the entry's tag is 32'hFFFF_FFFF or equal to the
header's. Context 16'hFFFF marks an empty or claimed slot, so an entry with that
context is dropped at the input and a header with it gets no match. The tile of a
header or entry is ``context[2:0]``.

1.2 Ordering and horizon
------------------------

A header sees exactly the entries of its tile that were posted before it, less
those claimed by earlier headers or withdrawn. An entry and a header accepted in
the same cycle count the entry first. To make this exact without holding headers
back for entries, every header carries a horizon, its tile's 12-bit posting count
at the moment it is accepted, and the comparators mask every slot at or past it.
The posting count runs modulo 4096, four times the list size. A slot at posting
index p is visible to horizon h when ((h - p) mod 4096) lies in 1 to 2048.

This test is exact while no posting runs more than 2,048 ahead of the horizon of a
header that is still waiting for its scan. The live part of a list never spans
more than 1,024 postings, and the rule of one withdraw per gap (section 2.3) keeps
withdraws from freeing slots for further postings while a batch waits for its
grant. Section 2.3 also gives the one case that these rules leave open.

Within a tile the headers are served in arrival order, and each takes the
earliest-posted visible entry that matches. Each header gives exactly one result,
and the results of one tile leave in arrival order. The order across tiles is free.

A receive that is posted after a header was accepted cannot be given to that
header, even when the header's no-match result has not left yet. Every result
carries the header's horizon, and the WITHDRAW register command removes one posted
entry between scans and reports whether it was still live. Software uses the two
to repair this race.

1.3 Slots and capacity
----------------------

Entries take slots in posting order, modulo 1,024, from slot 0 after reset. The
list is a ring from the head word to the tail. A claimed or withdrawn slot becomes
a hole. The head moves by whole words, only once all four slots of the head word
are holes, so the tail never enters the head's word and the four lanes of a word
are always in posting order.

Holes inside the ring are not reused. The bank has one port and no write mask, and
a result's handle is its slot, so entries cannot be moved to close holes. Capacity
therefore counts from the oldest live entry's word, and one long-lived entry at the
head holds the whole ring behind it. This is a known limitation of the design.

An entry whose tile has no free slot is refused. It is taken from the stream and
counted, and a sticky error flag is set, so a full tile never stalls the entry
stream for the other seven. Software reads each tile's free slots and keeps its own
list for a tile that has none.


2 Batch and scan sequence
=========================

2.1 Batches
-----------

A tile holds three buffers of B entries each. The gather buffer and the active batch each
hold B headers (key, sequence, horizon), and the result store holds B outcomes
(sequence, horizon, match, slot). While one batch is scanned the next one gathers,
and the results of the batch before drain from the store. A batch goes through
the following steps.

1. The tile swaps the gather buffer into the active batch and raises
   ``ent_scan_req`` with ``ent_scan_top``, the batch's highest horizon, which is its
   last header's.
2. The bank controller grants the scan with ``ent_scan_ack`` and reads the words
   from the head word to the word of the last visible posting, at least one word.
   The tile raises ``claim_pending`` in the next cycle.
3. As each match stage becomes final, the outcomes of its four headers are copied
   from the active batch into the result store. The claims of the matched headers
   go to the bank controller in arrival order, one per handshake.
4. ``claim_pending`` falls once the batch's last claim has been accepted.
5. The results leave the store one per cycle in arrival order.

The next batch is swapped in once the active batch is stored and its claims are
out, so it is scanned while the previous batch's results drain. The store takes a
new batch only after the last result of the previous one has left it. The scan's
final read waits while more than 10 of those results are unsent, but never while a
result waits on a low ``res_ready``. A held result stream therefore stops a tile
with one batch in the store, one scanned batch in the array and a full gather
buffer, with no scan open, so withdraws go on. Batches fill under load, and a lone
header waits one scan.

Before the store was built, a tile kept its active batch until its last result had
passed the shared result merge, about 130 cycles per batch, and the sustained run
gave 438 headers per 1,000 cycles against the target of 574.9. The store costs
1,332 flops per tile.

The bank controller grants a scan only when all of the following hold:

- ``claim_pending`` is low, and its claim queue and read-modify-write are idle,
- no withdraw is owed to the current gap (section 2.3),
- the head has stopped advancing,
- no lane of the tail register waits to be cleared (section 2.2),
- every entry below ``ent_scan_top`` has been written to the bank.

The grant reads the live ``claim_pending``, because the grant drives only registers
(the scan state, the scan address and ``ent_scan_ack``) and never a bank input.

The tile's stage 0 loads only on the registered read-valid, so the bank's output is
never used in a cycle in which it was not read.

2.2 Tail register and bank writes
---------------------------------

The bank controller keeps a copy of each tile's tail word in a 256-bit tail
register. Appends, claims and withdraws that hit the tail word update the register,
so every bank write of the tail word is a plain whole-word write without a read.
Lanes past the tail are written with context 16'hFFFF. A filled word is written in
the cycle after its last append. A partly filled word is flushed before a scan that
needs it, and only when the register holds an entry that is not yet in the bank.
Such a write takes one cycle from a running scan, which pauses with read-valid low.

The head of the append queue enters the tail register in every cycle in which the
queue holds an entry, and an append is never held. A claim or withdraw that hits
the tail word clears its lane in the cycle after it is decided, and the word is
written in the cycle after the clear. A withdraw in the cycle between them
already sees the lane as a hole. The clear is registered because the decision
follows the withdraw arithmetic, which arrives too late for the lane clock gates
(section 3).

A claim or withdraw of any other word is a read-modify-write of two cycles. The
word is read, the lane's context is set to 16'hFFFF in the read data, and the word
is written in the next cycle. These run only between scans, and none starts in a
cycle in which an append fills the tail word, since that word is written in the
next cycle. Each cycle the bank controller serves one request, in the priority
order below.

========  ==========================================================
Priority  Request
========  ==========================================================
1         Whole-word write of the tail word (when it fills, or a flush
          before a scan)
2         Write cycle of a read-modify-write
3         Read cycle of a claim or withdraw (between scans only)
4         Scan read
========  ==========================================================

After a claim or withdraw, a full word whose four lanes are holes is marked in a
256-bit empty-word map. A word is full when all four of its lanes lie below the
posting count. The head moves one word per cycle while the head word is marked, and
clears the mark. Entries reach the bank controller through a four-deep append queue
per tile, and ``s_ent_tready`` (registered) falls while any queue, with this cycle's
entry for its tile added and this cycle's pop left out, holds three or more, which
covers its one-cycle lag. The entry is counted whether it is posted, dropped or
refused, so that the bound needs only a one-hot tile select registered beside each
queue. Leaving out the pop only makes the bound conservative, since the bank
controller takes an entry in every cycle in which the queue holds one.

The bank contents are not cleared by reset. After ``rst_n`` every old word lies past
every horizon, and the first write of a word is a whole-word write with context
16'hFFFF in the lanes not yet posted.

2.3 Withdraw
------------

A WITHDRAW command names a tile and a slot. The bank controller carries it out
between two scans of that tile once all of the following hold:

- ``claim_hold`` is low, so the claims of the last scan are done,
- every entry handshaken before the command has reached the tail register,
- while a batch waits for its grant, no other withdraw of the tile has run since
  the last grant.

``claim_hold`` is a register of the bank controller that takes ``claim_pending`` or
``ent_scan_ack``. It is used because the withdraw decision selects the bank address
and chip enable, which no tile output may reach in the same cycle (section 3). The
register also takes ``ent_scan_ack`` because the tile raises ``claim_pending`` two cycles after the grant,
and a scan of one word has ended by then. Without it a withdraw requested in the
grant cycle would run in that second cycle and report live the entry that the
batch has just matched. A withdraw thus starts at the earliest one cycle after
``claim_pending`` falls. The assertion ``claim_covered`` in ``bank_ctrl`` checks in
every bench run that ``claim_pending`` is never high while neither ``claim_hold``
nor a running scan holds operations back.

The withdraw clears the lane and reports was live when the slot lies between head
and tail and held an entry that was neither claimed nor withdrawn. A slot is
therefore either given to one header or reported live by one withdraw, never both.

The grant of a waiting batch waits for a pending withdraw, unless one has already
run in the same gap. A withdraw thus takes effect before the next scan grant of
its tile, or before the grant after that when the gap has already had its
withdraw. Limiting each gap to one withdraw keeps the posting count from running
more than 2,048 past the horizons of a waiting batch, which keeps the visibility
test of section 1.2 exact.

One case is not covered, and it is a known limit of the design. While the result
stream is held, a tile can sit with its active batch in the result phase and its
next headers in the gather buffer, without a scan request. Withdraws then run
without limit. If software withdraws more than 1,020 entries of that tile and posts
new ones in that time, the posting count can run more than 2,048 past a waiting
header's horizon, and that header can be given an entry posted after it. Software
must not withdraw that many entries of one tile while it holds the result stream.


3 Units and pipeline
====================

The units of each level are listed below.

=======  ================  ===================================================================
Level    Unit              Function
=======  ================  ===================================================================
tile     ``tile_batch``    Gather buffer and active batch, B x (key, sequence, horizon) each,
                           loaded by clock-gated slot and swapped by one enable
tile     ``tile_match``    S = B / 4 match stages of four headers each
tile     ``tile_result``   Result store of B x (sequence, horizon, match, slot), loaded stage
                           by stage, results in arrival order one per cycle, and the claims
tile     ``tile_ctrl``     Batch state, the scan handshake and ``claim_pending``
top      ``hdr_ingress``   Horizon stamp, skid buffer, push stage, occupancy counters and a
                           two-deep queue per tile
top      ``ent_ingress``   Skid buffer, steering, drop and refusal, posting count per tile,
                           a four-deep append queue per tile
top      ``bank_ctrl``     One per tile. Ring pointers, tail register, empty-word map, scan
                           address stream, read-modify-write and withdraw, behind ``tme_bank``
top      ``res_merge``     Round robin of the eight result streams into ``m_res``
top      ``csr``           AXI4-Lite registers on ``axil_clk``
top      ``tap``           IEEE 1149.1 TAP with IDCODE, BYPASS, SCAN_CFG and STATUS
top      ``clk_ctrl``      Phase counter, quiet window, se register, the group and tile clock
                           gates, and the glitch-free clock switch of the register domain
top      ``rst_sync``      Reset synchronizers and their distribution registers
top      ``sync``          Two-flop synchronizers
=======  ================  ===================================================================

``tme_bank`` wraps ``fakeram7_256x256``, which has one port, registered read data
and no write mask. Its chip enable is held low while se is 1.

A header passes through ``hdr_ingress`` in the stages below, counted from its
handshake on ``s_hdr`` in cycle c.

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
c      Handshake on ``s_hdr``
c + 1  Input register. The horizon is stamped, and the header is taken into
       the push stage, or into the skid buffer if its tile has no room
c + 2  Push stage register beside the stamp. The header is written into its
       tile's queue at the end of the cycle
c + 3  Head of the tile queue at the tile's ``hdr_*`` pins. The tile takes it
       into its gather buffer while ``hdr_ready`` is high
=====  ======================================================================

The horizon counts every entry posted from handshakes up to cycle c, however long
the header waits afterwards. Each tile's two-deep queue is placed beside the tile,
and the push stage register drives all eight queues along the spine with no logic
on the way. Beside the stamp, an occupancy counter for each tile counts its headers
in the queue and in the push stage, and it falls with each pop of the queue. A tile
has room while its count is below two, or at two while its ``hdr_ready`` is high,
because one of its headers then leaves the queue in the same cycle. The push
decision thus reads only these counters and the tiles' ready registers, and a tile
that takes one header a cycle is given one a cycle.

A header whose tile has no room waits in the two-deep skid buffer, and every later
header waits behind it. Every offered header is written into the skid buffer's free
entry, and only its pointers follow the room test, so the tiles' ready registers
reach no wide enable. ``s_hdr_tready`` is a register that is high while the skid
buffer is empty. It falls one cycle after a header enters the skid buffer, so one
more header can follow, which sets the depth of two.

Each match stage holds a copy of the entry word (256 bits, its word position and
four claim bits), 16 comparators with their horizon masks, a register for the 16
match bits, and a resolver slice for its four headers. The word moves one stage per
cycle, so a header sees the list words in order and after every earlier header.
Compare and resolve take separate cycles. The resolver slice works through its four
headers in series, earliest lane first, and the claim bits travel with the word one
cycle behind the data. Header 4s + i is final once the scan's last word has passed
the resolver of stage s.

The latency of the first result is given below. It is counted from the cycle that
presents the batch's final read address to the bank, which is cycle 1, to the cycle
in which the first result is transferred on ``m_res``.

===========================================  ======
Step                                         Cycles
===========================================  ======
Bank read, data at the tile's pins           1
Stage 0 word register                        1
Match register of stage 0                    1
Resolver of stage 0, header 0 final          1
Result store                                 1
Result register in ``tile_result``           1
``res_merge`` output buffer and transfer     2
Total                                        8
===========================================  ======

Up to three more register stages may be added where the layout needs them. The
limit is 22 cycles, set by the receive pipeline that buffers the payload for a
fixed time. The testbench cannot see the bank address, so its latency run reports
an upper bound (FIGURE first_result_cycles). For each batch it takes the cycle of
the first result, less the cycle of the batch's last header handshake, less one
cycle for each list word scanned after the first, and it reports the largest value
over the run. The bound also contains the three cycles of the header ingress, the
swap and the grant, which is why it lies above the 8 cycles of the table.

The registers of the units in the table below sit behind ``tme_clk_gate``. In the
layout each such gate sees the clock about 280 ps before its flops, so its enable
is formed from registers of the top through a few logic levels, and no tile output
reaches it. The levels are counted in the synthesized netlist.

=====================  =====  ===================================================  ======
Registers              Gates  Enable                                               Levels
=====================  =====  ===================================================  ======
Tail register lanes    32     Append queue count, tail position, ``word_full``,    4
                              registered lane clear, reset
Header skid            2      Input valid, skid count, write pointer               2
Header tile queues     16     Push stage valid, write pointer                      2
Append queues          32     Registered tile select, reserved, full and refusal   3
                              flags, write pointer
Result buffer          4      ``buffer_open``, write pointer                       2
=====================  =====  ===================================================  ======

The result buffer writes the beat into its free entry in every cycle in which a
tile may be ready, and only its pointers follow the tiles' valids. ``buffer_open``
is the registered room test, which is high exactly while ``res_ready`` selects a
tile, and the entry at the write pointer is then free.

The bank inputs (address, chip enable, write enable and write data) follow the same
rule, because the bank sees its clock ahead of the controller's flops (section 4.4)
and has a fixed setup of 50 ps. They are formed from registers of the top, and no
tile output reaches them. In top run 14, after the clock tree at SS,
``u_tile5/claim_pending`` reached ``u_bank5.u_ram/addr_in[1]`` through the withdraw
decision and missed setup by 99.5 ps. Withdraws now read ``claim_hold`` (section
2.3). The chip enable is high in every cycle of a scan, also while the final read
waits for ``ent_last_ready``. The word read in those cycles is never used, because
read-valid stays low. The table below gives the deepest path from each tile output in the synthesized
netlist, in logic levels without buffers, before the change (RTL of commit 3ecfa97)
and now. No tile output reaches a clock gate enable in either netlist.

=================================  ===============================  ============
Tile output                        Before                           Now
=================================  ===============================  ============
``claim_pending``                  Bank address 10, chip enable 8,  Registers 8
                                   registers 9
``ent_last_ready``                 Chip enable 5, registers 10      Registers 10
``ent_scan_req``                   Registers 7                      Registers 7
``ent_scan_top``                   Registers 12                     Registers 13
``claim_valid``                    Registers 3                      Registers 4
``claim_slot``                     Registers 2                      Registers 2
``hdr_ready``                      Registers 7                      Registers 8
``res_valid``                      Registers 12                     Registers 13
Other ``res_*`` outputs            Registers 5                      Registers 5
=================================  ===============================  ============


4 Clocks and modes
==================

The clocks and their SDC names are listed below. The names are fixed because the
sign-off limits use them.

==========================  ==================================================  ============  ==================
Clock                       Source                                              Period        Modes
==========================  ==================================================  ============  ==================
``clk``                     port ``clk``                                        0.888889 ns   all
``axil_clk``                port ``axil_clk``, clk / 2 from the SoC clock       1.777778 ns   all
                            generator, rising with every other ``clk`` edge
``tck``                     port ``tap_tck``, asynchronous                      20 ns         all
``shift_clk0`` to ``3``     generated from ``clk`` at group gate p, edges       3.555556 ns   shift
                            {1 + 2p, 2 + 2p, 9 + 2p}
tile ``clk``                tile port ``clk``                                   0.888889 ns   func, capture
tile ``shift_clk``          tile port ``clk``                                   3.555556 ns   shift
==========================  ==================================================  ============  ==================

``clk`` feeds ``clk_ctrl``, the reset and SCAN_CFG synchronizers, the top group
clock gate (the top's own scanned flops and the eight banks) and the eight tile
clock gates. In func and capture every gate passes ``clk``, and the register domain
runs on ``axil_clk`` through the clock switch. Keeping ``axil_clk`` in capture
keeps the register paths and ports at their functional timing.

In shift (scan_mode 1, se 1) the phase counter runs 0, 1, 2, 3. Tile t's gate opens
in phase SCAN_CFG.phase[t], whose reset value is the tile's column (t mod 4), and
the top group gate opens in phase 0. Each group thus shifts at a quarter of the core
clock, and adjacent groups are one core period apart. The clock switch gives the
register domain the phase-0 shift clock, because its flops are on the top's own
chains.

The scan enable is registered twice in ``clk_ctrl``, the port alone and then se =
``scan_en`` and scan_mode, and se fans out to every scanned flop. Whenever se
changes, every top and tile gate closes for a quiet window of 8 ``clk`` cycles. In
that time se settles at every flop and the clock switch changes over, and the paths
from the se register are timed as multicycle paths of 8 cycles for that reason,
with hold on the launch edge. An assertion checks that no gated clock edge falls
within the window. The capture mode leaves ``scan_en`` and se free, because the
tester starts each change into shift from capture, so sign-off times the port
against its budget into its register, and that register's paths into se, the
quiet-window counter and the gate enable registers in one cycle, and the se
distribution as those multicycle paths. Func and shift hold both constant. After
the window, shift restarts at phase 0, and capture passes ``clk``.

4.1 Clock tree
--------------

The tree starts at the ``clk`` port at the west end of the spine. Root buffers
along the spine carry the edge to the clock gates of ``clk_ctrl`` and to the
``clk`` input of the register clock switch. Each gate stands near the branch it
drives, and every group has a tree of its own below its gate. A chain of delay
buffers ahead of each gate brings the group's flops to one common latency, so
the gates see the edge at different times but the flops of all groups see it
together. The tree builder's own padding is taken out before the groups are
balanced, since it balanced every branch to its own estimate of the deepest.

The branches below the gates are listed in the following table.

================  ===================================================================
Group             Path below its gate
================  ===================================================================
Top group         Top gate (``ICGx4``), then the register tree or the tree of the
                  unit gates' copies. Each copy drives at most 16 flops through its
                  leaf buffers
Tile t            Tile gate, a buffer beside the gate, the wire across the spine, a
                  root buffer just outside the tile's clock pin, then the tile's own
                  tree
Register domain   Clock switch, delay chain, ``u_axil_gate``, then its own tree
Root domain       No gate. The flops on the ungated ``clk`` (phase counter, gate
                  enable registers, synchronizers, se, scan_mode and the core reset
                  synchronizer) are cut into groups of at most 30 um, each behind a
                  root buffer of its own. Groups within 80 um share a delay chain
Banks             A branch of their own below the top gate. A root buffer beside
                  the gate drives a buffer for each half of the die, each of those
                  a buffer for each column of two banks at the spine's middle, and
                  each column buffer one buffer at the spine's edge below each
                  bank's clock pin through that bank's own delay chain
================  ===================================================================

Each gate enable register stands beside its gate and sees the edge with the
other flops. Its enable therefore has the cycle less the depth of the tree
below the gate.

The core reset register and its synchronizer's last stage share a root
domain group whose delay chain is 19 buffers long. In shift that register is
the only port register on ``clk``, and at SS the long chain let it see the
edge 47.8 ps after the port registers' mean in run 19 (at most 44.4 ps). The
threshold-swap stage after the ECO rounds gives the last three buffers of
that chain LVT cells, which takes 24.4 ps off its arrival at SS and 6.6 ps
at FF, and swaps the RVT cells on the paths that miss setup on the routed
wires to LVT; a swap between the two changes no wire, since the kit's RVT and
LVT cells differ only in their threshold layers.

4.2 Latency budget
------------------

The budget at SS is given below. The figures come from the tree stage on the
placement of run 13, with estimated parasitics.

==========================  ===========  ===============================================
Segment                     SS           Derivation
==========================  ===========  ===============================================
Port to the gates           230 ps       Root buffers over about 220 um of spine. The
                                         switch's inputs see the edge at 235 and 238 ps
Tile gate to tile pin       100-150 ps   Gate, two buffers and up to 80 um of wire
Tile pin to tile flops      397 ps       Middle of the view's 339 to 454 ps (190 to
                                         255 ps at FF)
Top gate to its flops       510-555 ps   Gate, three levels of the unit gates' tree,
                                         the copy and its leaf buffers. The register
                                         tree is delayed to the same depth
Delay ahead of the gates    remainder    Whole ``BUFx4`` steps of 35 to 45 ps
Common latency              807 ps       Set by tiles 3 and 7, whose pins lie
                                         furthest from the port
==========================  ===========  ===============================================

The common latency was 1,036 ps in run 13, where the builder's padding stood
ahead of every gate and the top gate was an ``ICGx1``.

The tile and top branches share only the port buffers and the root buffer,
about 160 ps at SS. The 5% derate on each side of the
rest therefore costs a path from a tile's output to a top flop about 105 ps
at SS after the reconvergence credit (run 15b, ``res_valid`` to the result
merge). Latency taken out below the gates comes back on such paths at about
a tenth of its size.

4.3 Register domain in shift
----------------------------

The register domain's clock passes the switch on ``axil_clk`` in func and capture
and on ``clk`` in shift. The two inputs of the switch see the edge within 5 ps of
each other, and the delay to the common latency stands between the switch and
``u_axil_gate``, where both inputs share it. The domain's flops therefore see the
edge with the top group's flops in every mode. In run 13 the builder had padded
the switch's ``clk`` input to 1,280 ps against 235 ps on its ``axil_clk`` input,
and every chain that entered the domain missed shift hold by about 1 ns.

The balance is preferred to a lockup latch on each chain that enters the domain.
It removes the skew in func and capture as well as in shift, the chain order stays
free, and the hops that leave the domain need no latch either.

4.4 Bank clocks
---------------

A bank's clock leads the earliest flop that drives its inputs by 55 ps at SS,
which is the bank's 50 ps hold with its 10% derate. The delay chains come in whole
buffers, so the lead lies between 45 and 80 ps. The 90 um of wire from the spine
to the bank's clock pin barely scales with the corner, so at FF the bank sees the
edge 3 to 23 ps after its flops (run 15b), and hold repair covers the bank
inputs there. The lead is checked against the paths in the following table.

==========================  =========================================================
Path                        Effect of the lead at SS
==========================  =========================================================
Bank input setup            Loses the lead. A lead of 230 ps cost the address inputs
                            of bank 5 up to 200 ps, so the lead is kept near 55 ps
Read data                   Gains the lead, since the data leaves the bank earlier
Bank input hold at FF       Repaired by buffers on the write data inputs
==========================  =========================================================

The tree sets the lead on estimated wires, and the routed clock wires to the
banks are faster than their estimates: in run 19 the banks' clock pins arrived
33 to 85 ps earlier at SS once routed than after the tree, the leads grew to
80 to 160 ps, and the banks' inputs missed setup by up to 85.8 ps at SS while
their read data kept 200 to 313 ps. The ECO stage's second round therefore
extracts the first round's wires and gives a bank whose inputs miss setup up
to two delay buffers ahead of its clock buffer, each as slow as the last delay
buffer there (34.7 ps at SS and 15.9 ps at FF in run 19), as far as its inputs'
hold at FF keeps the hold margin (10 ps) and its read data keeps 100 ps. It then
repairs setup and hold on those wires and routes again.

4.5 Stagger
-----------

The separation of adjacent phase groups p and p + 1 is the earliest shift edge at
a flop of group p + 1 less the latest at a flop of group p. It is the core period
(888.9 ps) less two terms, which are given below for the worst pair at the tree
stage.

====================================  ========  ========  ===========================
Term                                  SS        FF        Derivation
====================================  ========  ========  ===========================
Tile's own spread                     102 ps    58 ps     Lockup latches to latest
                                                          flops, read from run 12's
                                                          stagger check
Late pin of p less early pin of p+1   84 ps     46 ps     Pins 401 to 435 ps at SS,
                                                          and a 12% gap between the
                                                          early and late arrival
Separation                            703 ps    785 ps    At least 700 ps required
====================================  ========  ========  ===========================

A pin slew above about 100 ps adds 15 to 20 ps to the tile's own latency, which is
why each pin is driven by a buffer just outside it. The margin at SS rests on the
pins of tiles 2 and 3, and every 10 ps of lag between them costs 10 ps of stagger.

Since the sum of the four leads between adjacent groups is at most zero, the
separation is largest when the eight tile pins see the edge together. After the
groups are balanced, every tile pin is therefore brought to the latest tile pin,
within half a delay buffer's step (22 ps; one buffer moved a pin by 42.8 to 43.8
ps in run 16). A pin that starts within its tolerance gets no buffer in a later
round, even when its neighbours' new buffers move it. In run 15b, without the
step, tiles 0 and 4 led tiles 3 and 7 by 37.6 ps at SS. In run 16, at a tolerance
of 18 ps, tiles 3 and 7 went from 20 ps below the latest pin to 22 ps above it,
and the tile pins spread over 34.8 ps with 23.9 ps of lead between adjacent
groups at SS after the tree. In run 17, at 22 ps, they spread over 24.0 ps with
17.7 ps of lead at SS and 17.5 ps at FF, and the tree's worst setup was -88.0 ps
against -135.7 ps.

The routed wires move the pins again, and a whole buffer is too coarse a step
to follow them. In run 19 the routed tile pins spread from 410.3 to 455.0 ps at
SS, tile 5 one step above its goal, and phase groups 1 and 2 were 696.9 ps
apart at SS. The ECO stage's first round therefore gives the last delay
buffer ahead of each tile gate the cell of a short list (BUFx2, BUFx3, BUFx4
and BUFx4f, RVT and LVT, from about 27 ps less to 13 ps more delay than the
delay buffer at a gate's load) that brings its pin nearest the eight pins'
mean at SS, before its repair, which then sees the trimmed tree. A pin without
a delay buffer ahead of its gate keeps its arrival. In run 19 the trim took
the routed pins to 410.9 to 428.2 ps at SS, and the stagger after the first
round was 726.4 ps at SS (groups 2 and 3).

A leaf buffer of the top group or the register domain whose flops spread over
more than 60 um is copied for each group of its flops beyond 30 um, and each copy
is driven from the leaf buffer's own input, so the flops keep their depth. In run
15b one leaf drove 12 flops over 130 um at 78.2 ps of clock-pin slew at TT.


4.6 Tile inputs
---------------

The tile's Liberty models give each input a scalar setup check, written with
no driver on the pin, and leave out the 5% derate of the tile's own clock and
data paths behind it. Own flat timing therefore reads paths into a tile worse
than the models: on run 19's final layout by 55 ps at 61 ps of slew on the
tile pin, and by 81 and 83 ps at 179 and 207 ps (runs/top_run19b.rst). The
models give each data input a ``max_transition`` of 60 ps, which the top's
design repair meets, and the top's flow constraints keep 60 ps of setup margin
at the tiles' clock pins, which are the capture pins of every check at a tile
input. A path launched in a tile loses only the derate of the tile's clock
path to its flop (7.8 ps on tile 7's ``claim_pending`` in run 19), which the
flow's 10 ps setup margin covers.

The tiles and banks leave no free row beside many tile inputs, and the
legalizer moves a repair buffer placed over them to the nearest free row,
up to 49 um away. Each ECO round therefore gives every tile input farther
than 25 um from its driver a buffer just outside the tile's edge beside the
pin, and a stronger drive to the driver of a tile input above 45 ps of slew
on the estimates. ``claim_ready`` lies inside the tile's outline, at the
notch's inner corner, about 49 um from the nearest free row, and is driven
by a BUFx12f from there (runs/top_run20.rst).


5 Resets
========

Each domain has its own reset. ``rst_n`` and ``axil_rst_n`` pass through two-flop
synchronizers that synchronize both assertion and release. They are then
distributed through registers as ordinary synchronous signals that timing covers.
No ASAP7 scan flop has an asynchronous reset, and a reset asserted asynchronously
into a synchronous-reset design could emit a false result. The TAP keeps an
asynchronous ``tap_trst_n``, because its flops are not scanned.

A reset of one domain alone does the following.

``rst_n``
  Clears every core-domain flop. Every list becomes empty with its posting count and
  head at 0. Batches, the result stores, queues, results in flight, counters, sticky
  errors and the withdraw state are cleared, and headers and entries in flight are
  lost without a result. The register interface, the TAP and SCAN_CFG are untouched.

``axil_rst_n``
  Clears the AXI4-Lite interface and CONTROL. The core domain keeps running.

``tap_trst_n``
  Puts the TAP in Test-Logic-Reset, loads IDCODE into the IR and resets the SCAN_CFG
  update stage, so scan_mode returns to 0. The core and register domains are
  untouched, apart from the mode change.

The register domain's reset needs the register clock, which passes the clock
switch and the register clock gate. Neither has a defined state at power-up, so
all three resets must be asserted together at power-up. The switch takes ``rst_n``
through a two-flop synchronizer of its own on ``axil_clk``. Its ``clk`` side turns
off at the next falling edge of ``clk`` after the synchronizer's output falls, and
its ``axil_clk`` side is forced on at the next falling edge of ``axil_clk``, so the
two sides are never on together. The core reset sets the gate enable at the same
time. From any start state the switch therefore selects ``axil_clk`` and the gate
is open from the fifth rising edge of ``clk`` after ``rst_n`` falls at the latest,
well inside the minimum length of ``rst_n``. The register clock then gives its
first edge at the third rising edge of ``axil_clk``, and the register domain is
clear at the sixth, inside the minimum length of ``axil_rst_n``.

Each minimum length covers every stage that the reset must clear. It is derived
below.

====================  =============================================================  ==============
Reset                 Stage                                                          Cycles
====================  =============================================================  ==============
``rst_n``             Two-flop synchronizer                                          2
..                    Distribution register, tile reset register and the clearing    3
                      edge at every tile flop
..                    Quiet window, when se has just changed and no gate is open     8
..                    One ``axil_clk`` cycle, so that a register command already     2
                      held is not taken after the release
..                    Margin                                                         1
..                    Minimum length                                                 16 ``clk``
``axil_rst_n``        Two-flop synchronizer                                          2
..                    Quiet window (8 ``clk`` cycles), while the clock switch        4
                      gives no edge
..                    Distribution register and the clearing edge                    2
..                    Minimum length                                                 8 ``axil_clk``
``tap_trst_n``        Asynchronous clear of the TAP flops                            pulse width
..                    scan_mode reaching se (synchronizer 2, se register 1) and the  11 ``clk``
                      quiet window (8), 9.8 ns in all
..                    Minimum length, with margin for recovery against ``tap_tck``   2 ``tck`` (40 ns)
====================  =============================================================  ==============

The same stages set the entry into reset as seen at the ports. The two
synchronizer flops and the distribution register bring the core reset to the top's
units at the third rising edge of ``clk`` after ``rst_n`` falls, and the stream
ports go low at that edge. The tiles clear one edge later, through their own reset
register. On the register side every ready and valid output falls at the third
rising edge of the register clock after ``axil_rst_n`` falls, because the valid
outputs are masked with the distribution register's output like the readies. The
response registers clear one edge later. While the register clock runs on
``axil_clk`` that is the third rising edge of ``axil_clk``. At power-up the register
clock starts at the third, so every AXI4-Lite ready and valid output is low from
the fifth rising edge of ``axil_clk`` after the resets fall. After
release every port accepts a transfer within 8 cycles of its clock.


6 Scan architecture and stagger
===============================

Each tile has 16 chains, within 5% of each other in length (about 420 flops each,
planned). Every tile chain starts with a lockup latch (``DHLx1``, transparent high
on the tile clock), which holds the sender's old bit until the receiving tile's own
edge. Where the phase steps up along a chain, the chain behaves as a plain shift
register. Where it steps down, the hop is still free of races, but the receiving
tile takes the bit one shift cycle later, so the chain is one bit longer at the
pins. A hop between equal phases fails hold and is not allowed.

The top chains are arranged so that every crossing steps the phase up at the reset
setting.

============  ==============================================  ==============
Top chains    Route                                           Phases
============  ==============================================  ==============
0 to 15       Tile chain i through tiles 0, 1, 2, 3           0, 1, 2, 3
16 to 31      Tile chain i - 16 through tiles 4, 5, 6, 7      0, 1, 2, 3
32 to 35      The top's own flops                             0
============  ==============================================  ==============

The top's chains are also balanced to within 5%, and TOP_CHAINS is set after the
first synthesis to reach that. The TAP, the test data registers, ``clk_ctrl``, the
clock switch and the first stages of the synchronizers are not scanned. The chain
rules for the test team are given in the test notes (Waratah-TME Test Notes).

The requirement is 700 ps between the shift clock arrivals of adjacent phase groups
at every tile flop, which keeps the tiles' shift edges apart for the package.
Adjacent phases are one core period (888.9 ps) apart at their gates, which leaves
188 ps for the tile's own spread of shift edges and the lag between the groups'
tile pins together (section 4.5). Each phase group holds two tiles at the reset
setting (tiles t and t + 4).

In shift the chain data toggles every comparator input, so shift power can rival
full load. Scan shift with random data on every chain is therefore one of the two
IR-drop workloads.


7 Floorplan
===========

7.1 Tile
--------

The tile is L-shaped. A notch at its spine-side corner holds the top's bank for
that tile, which keeps the 256-bit entry stream short. The sizes follow from the
cell area of the first synthesis and from the bank, as the table derives. Sizes
are given as width x height for the upper row (R0), whose spine edge is the south
edge.

=================================  ======================================================
Item                               Derivation
=================================  ======================================================
Cells at first synthesis           26,960 cells at B = 24, 4,768 um2 after scan flop
                                   swap and tap cells
Result store                       1,332 flops, 71.3% of the first 7,649 um2 core after
                                   placement (5,454 um2)
Core at 52% utilization            5,454 / 0.52 = 10,488 um2, taken as a 10,500 um2 L
                                   (10,427 um2 of rows), 52.6% at placement
Bank ``fakeram7_256x256``          33.25 x 84 um, pins on its west long edge (M4)
Notch                              48 x 100 um, the bank upright with a 14.75 um routing
                                   gap to the side arm and 16 um to spare in height
Bounding box                       10,500 + 4,800 = 15,300 um2, 102 x 150 um
Notch share of the box             4,800 / 15,300 = 31.4%
Side arm                           54 x 100 um = 5,400 um2, beside the notch
Upper arm                          102 x 50 um = 5,100 um2, over the notch
=================================  ======================================================

ASAP7 allows only R0, MX, MY and R180 for the bank, so it cannot be turned by 90
degrees. It stands upright in the notch at the south-east corner with its pin edge
facing the side arm, which is the notch's vertical inner edge. The entry pins
(``ent_*``) sit on that edge, opposite the bank's output pins, and the claim pins
(``claim_*``, ``claim_pending``) on the notch's horizontal inner edge. The header,
result, clock and scan pins sit on the side arm's spine edge. The array and
resolver fill the two arms with stage 0 next to the entry pins, which is where each
entry bit fans out to 24 comparators. The stages run along the upper arm and down
the side arm, and results leave at the spine edge.

The L-shape is built on a rectilinear core, and the tile's abstract leaves the
notch free on every layer. No top cell other than the bank is placed in the notch.

7.2 Top
-------

The top is a rectangle with the tiles in two rows of four along a central spine.
Tiles 0 to 3 form the upper row (R0) and tiles 4 to 7 the mirrored lower row (MX).
The channels between tiles are planned at 10 um (at most 12 um) and the spine at
24 um. The die comes to 4 x 102 + 3 x 10 = 438 um by 2 x 150 + 24 = 324 um before
the edge margins, about 452 x 340 um with them. These die and channel figures are
planned, and the top's floorplan script derives the final ones.

The spine holds the eight bank controllers, each next to its bank, the ingress
units, the merge, the registers, the TAP and the clock control. The stream and
AXI4-Lite pins sit at one end of the spine, and the TAP and scan pins at the other.

7.3 Layers and power
--------------------

The tiles route on M1 to M6, with their grid and supply pins on M6. The top routes
on M7 over the tiles and on M1 to M7 in the spine. M8 and M9 carry a mesh fed from
a bump array at 50 um pitch over the whole block, with VDD and VSS alternating, so
bumps of one rail are about 71 um apart. Each bump is given to sign-off as feed
points on the M9 straps under its pad. The M8 and M9 widths are sized from an early
IR-drop run.

The sign-off overlap test compares bounding boxes, so it reports each bank against
its tile although they do not overlap. That item stands on the pending list as a
tool fault, covered by a notch clearance check of the project's own, and the top is
not signed off while it stands.


8 Budgets
=========

The budgets and their derivations are listed below. Figures that rest on the
bank's typical-only model are estimates.

=======================  ======================================  ================================================
Item                     Budget                                  Derivation
=======================  ======================================  ================================================
Stage logic              about 660 ps at SS                      888.9 ps less 27 ps uncertainty is 862 ps, or
                                                                 821 ps after the 5% derate. A loaded clock-to-Q
                                                                 of about 140 ps and about 20 ps of setup leave
                                                                 about 660 ps
Tile stage               compare (about 7 levels) and resolve    The two together (about 19 levels) do not fit
                         (about 13 levels) in separate cycles    in 660 ps
Bank read                240 ps clock to output (estimate)       218 ps in the typical view, derated by 10%.
                                                                 About 600 ps remain for the wire to stage 0
Bank inputs              50 ps of hold                           The bank's clock branch must not arrive after
                                                                 its controller's flops
Tile ports               inputs 270 ps and outputs 330 ps        From the mean clock arrival of the tile's
                         outside the tile, result outputs        registers. The result merge's round robin
                         600 ps                                  of eight tile valids took nine levels,
                                                                 310 ps at SS, against 120 ps in the tile's
                                                                 budget table, and 140 ps of wire from the
                                                                 farthest tile (top run 16)
First result             at most 22 cycles, 8 in the RTL         Section 3
Batch period             256 + 2.25 B + S + 7 cycles,            256 scan reads, B / 4 whole-word appends,
                         323 at B = 24                           two cycles per claimed word (at worst one word
                                                                 per header), S stages and 7 cycles of handshake
                                                                 and read latency
Throughput               8,000 B / (280 + 2.25 B) headers per    Eight tiles of B headers per period, with 280
                         1,000 cycles, 574.9 at B = 24           covering 256 + S + 7 up to B = 28. At 1.125 GHz
                                                                 this is 647 M headers/s, above the 595 M
                                                                 frames/s of a 400G port at 64 bytes
Cells                    tile about 26,000, top about 16,000     8 x 26,000 + 16,000 = 224,000 in all
                         of its own
IR drop                  0.4% tile, 2.0% top                     3% at 1.25 times the power is 2.4% at the
                                                                 measured power. The top's share carries the
                                                                 mesh between bumps and the paired banks
SLVT                     at most 25% of cells at each level      Requirement
=======================  ======================================  ================================================

The throughput is measured in the testbench's sustained run, with every tile on
full batches, each list near 1,020 entries, each header taking its tile's oldest
entry, and one new entry for each claimed one (FIGURE headers_per_kcycle, with
FIGURE batch_headers giving B). The same run gives the activity for the
full-load power. Each bank counts as 8 mW in both IR workloads, added to the bank
view's own power, which is conservative.

While ``m_res_tready`` is high, the wait of a header for its result is bounded.
The header finds at most two batches of its tile ahead of it (the active batch and
a full gather buffer), and each of the three batches takes at most a batch period,
the head's advance before its grant, one withdraw and the wait for the previous
batch's results. A wait in the skid buffer behind a header of another tile ends
within that tile's batch, while the header's own tile goes on with the batches
ahead, so it adds no term. The terms at B = 24 are listed below.

========================  ======  ==========================================================
Term                      Cycles  Derivation
========================  ======  ==========================================================
Header ingress            3       Handshake to the tile's ``hdr_*`` pins (section 3)
Batch period              323     Budget table above, for a list of 1,024 entries read at
                                  four per cycle
Head's advance            256     One word per cycle before the grant, at most every word
                                  of the bank
Withdraw                  2       The read-modify-write of the one withdraw that a waiting
                                  batch allows in its gap (section 2.3)
Previous batch's results  112     8 (B - 10), until at most 10 of them are unsent, counted
                                  in full whichever step of the batch is held for them
Three batches             2,079   3 x (323 + 256 + 2 + 112)
Results of its own batch  192     8 B. The round robin grants each of the eight tiles once
                                  in eight cycles, and the merge buffer passes one beat a
                                  cycle
Store to ``m_res``        4       Result store, result register, merge buffer and transfer
                                  (section 3)
Total                     2,278   Taken as 2,300 cycles
========================  ======  ==========================================================


9 Protocol models
=================

9.1 Models
----------

The list protocol (slot reservation, horizons, appends during and between scans,
claims, withdraws and the read-modify-write between scans) is model-checked in
Murphi by ``make model``. The message model covers the messages between the tile,
the bank controller and the ingress units, and a message that a state does not
expect is an error. The pipeline model steps ``bank_ctrl`` one clock cycle per rule
with its tables, stalls and bypasses. Both check ownership of each slot, the
result of every header against the reference choice, order, and deadlock. The
environment may stop at any state, after which software withdraws what is still
live, and every path must end idle with the head on the tail word.

Both run at the smallest size at which requests collide. It is one tile, two
headers, at most three live entries, and two words of two slots. Positions count
modulo 16 with a visibility window of 8, the same ratio as 4,096 and 2,048 to 1,024
slots. Entries use one key and the wildcard, and headers use two keys. The runs are
listed below.

+------------------+--------------------------------------+------------+-----------------+
| Model            | Steps                                | States     | Run time        |
+==================+======================================+============+=================+
| Message model    | One message or event per rule        | 5,861,230  | about a minute  |
+------------------+--------------------------------------+------------+-----------------+
| Pipeline model   | One bank_ctrl clock cycle per rule   | 2,580,923  | about a minute  |
+------------------+--------------------------------------+------------+-----------------+

The models leave out four-slot words, more than one tile, entries dropped for a
reserved context, reset in traffic, header back-pressure, the counters, and the
AXI4-Lite and TAP interfaces with their crossings. The testbench covers these.

9.2 Findings
------------

The models found the eight rules below, which the RTL follows. Each model keeps
every rule as a constant, and setting one false reproduces its counterexample.
Counterexamples 1 to 6 are bench cases in the generated case file, played by the
``cases`` run. The last column gives how rules 7 and 8 are covered.

+-----+--------------------------+------------------------------------------+-------------------------------------+
| No. | Rule                     | Counterexample without the rule          | Bench case                          |
+=====+==========================+==========================================+=====================================+
| 1   | A claim or withdraw goes | In an exactly full ring the empty tail   | cx_full_ring_head_word              |
|     | to the tail register     | register carries the head word's index.  |                                     |
|     | only when the register   | A withdraw of a head-word slot then      |                                     |
|     | holds an entry of that   | reads the empty register and reports a   |                                     |
|     | word                     | live entry as not live, and a claim      |                                     |
|     |                          | writes the empty register over the head  |                                     |
|     |                          | word.                                    |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+
| 2   | A word is full when all  | In a full ring the last live lane of the | r6_stuck_head_entry                 |
|     | its lanes lie below the  | head word is claimed, its empty-word bit |                                     |
|     | posting count, not when  | is not set, the head never moves and the |                                     |
|     | its index differs from   | tile refuses entries for good.           |                                     |
|     | the tail word's          |                                          |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+
| 3   | The tail register is     | A full ring whose posting count is a     | r5_full_tile_refusal                |
|     | flushed before a scan    | multiple of four has its head word       |                                     |
|     | only when it holds an    | overwritten with context FFFF by a flush |                                     |
|     | entry not yet in the     | of the empty register.                   |                                     |
|     | bank                     |                                          |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+
| 4   | A withdraw waits from a  | A withdraw runs after the last word is   | cx_withdraw_during_scan             |
|     | scan grant until every   | read and before the claim arrives. It    |                                     |
|     | claim of that batch is   | reports the entry live and removes it,   |                                     |
|     | done                     | and the header's result gives the same   |                                     |
|     |                          | slot, so one receive is delivered twice. |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+
| 5   | A withdraw waits until   | A withdraw misses an entry still in the  | cx_withdraw_entry_in_flight         |
|     | the entries handshaken   | append queue, reports it not live, and   |                                     |
|     | before it have been      | the entry stays posted.                  |                                     |
|     | appended                 |                                          |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+
| 6   | A withdraw reports was   | After reset a withdraw of a slot that    | cx_withdraw_stale_slot              |
|     | live only for a slot     | was never posted reads an old bank word  |                                     |
|     | between head and tail    | and reports it live.                     |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+
| 7   | While headers wait for a | Withdraws of entries posted after a      | cx_withdraw_behind_waiting_header,  |
|     | grant, at most one       | waiting header let the posting count run | with withdraws of entries posted    |
|     | withdraw runs in the     | more than the window past its horizon,   | after a waiting header. The         |
|     | gap, and the grant waits | and the header takes an entry posted     | full-size counterexample is out of  |
|     | only for a withdraw that | after it. At full size this needs more   | the bench's reach.                  |
|     | may still run            | than 1,020 withdraws in one wait.        |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+
| 8   | A grant waits until the  | A scan is granted on an empty head word. | No case reproduces it. The          |
|     | head has stopped         | The head moves on, a new entry is posted | assertion head_settled in bank_ctrl |
|     | advancing                | and flushed into that word before it is  | checks the rule in every bench run. |
|     |                          | read, and the scan gives the entry the   |                                     |
|     |                          | old position.                            |                                     |
+-----+--------------------------+------------------------------------------+-------------------------------------+

Rule 3 includes a hazard that only the pipeline model found. A flush request
raised in the cycle in which the tail word fills must be dropped by that word's
write, or the next cycle flushes the empty register of the next word, which is
the head word when the ring is full. Rule 8 is needed only in the message model.
In the pipeline model the head moves one word per cycle and the scan reads one
word per cycle from the same start, while a reused word is written only after a
whole word of new entries, so the scan stays ahead of the write. The RTL keeps the
rule and asserts it.

The pipeline model holds the tile's ``claim_pending`` with its real timing and the
register ``claim_hold`` that withdraws read (section 2.3). Its constant
HOLD_TAKES_ACK set false leaves ``ent_scan_ack`` out of the register. The model then
fails the invariant that ``claim_pending`` is covered by ``claim_hold`` or a running
scan, and with the invariant removed it finds a withdraw that runs in the second
cycle after the grant of a one-word scan and reports a matched entry live. The
assertion ``claim_covered`` checks the same invariant in the RTL.

9.3 Decisions
-------------

The models' writer had to settle the following points, which the plan left open.

- The reference choice of a batch is made when its scan is granted, so a withdraw
  that ran before the grant counts and a later one does not.
- Bank contents after reset are taken as wildcard entries, the worst case for a
  stale match.
- Bank read data is registered.
- A full tail word is written in the cycle after its last append, while the tail
  register takes the first lane of the next word.
- A claim or withdraw whose lane is in the tail register clears that lane in the
  next cycle, which requests a plain write at priority 1. A withdraw in that cycle
  already sees the lane cleared.
- A read-modify-write reads at priority 3, between scans, not in a grant cycle and
  not in a cycle in which an append fills the tail word. It writes in the next
  cycle free of priority 1.
- A claim is taken into a two-deep queue and starts in the next cycle.
- The entry ingress reserves a slot against the head of the previous cycle.
- A grant needs the request, no scan, an empty claim queue, no read-modify-write,
  no tail lane waiting to be cleared, every entry below the scan top appended, and
  unwritten tail entries only at or above the scan top. Otherwise it raises a
  flush request.
- The resolver takes one step per word, and results wait on any back-pressure.

Rule 4 needs the bank controller to know when a batch's claims are done, which the
plan's tile ports could not tell it. The tile port ``claim_pending`` was added for
it.


10 Measured figures
===================

The figures below are RTL simulation figures from the sign-off bench check
(``signoff run --only bench``) on the RTL at commit c017c4a, in which all twelve
bench runs pass.

+---------------------+--------------------+------------------+--------------------------------+
| Figure              | Target             | Measured         | Run                            |
+=====================+====================+==================+================================+
| headers_per_kcycle  | at least 574.9     | 631.9            | +test=workload                 |
+---------------------+--------------------+------------------+--------------------------------+
| batch_headers       | 24                 | 24               | +test=workload                 |
+---------------------+--------------------+------------------+--------------------------------+
| Batch period        | at most 323 cycles | 304 cycles       | +test=workload, from 8 x 24    |
|                     |                    |                  | headers per period             |
+---------------------+--------------------+------------------+--------------------------------+
| first_result_cycles | at most 22         | 22 (upper bound) | +test=latency                  |
+---------------------+--------------------+------------------+--------------------------------+

The first-result figure is the largest that the bench can see between the final
read address and the first result beat, and it stands exactly at the limit, so no
stage can be added on that path. Layout figures are given in the README with the
run that made each of them.
