=====================================
Waratah-TME Interface Specification
=====================================

The tag-matching engine ``tme_top`` matches message headers against posted
receives in MPI order. Posted receives (entries) arrive on the ``s_ent``
stream and headers on the ``s_hdr`` stream, and every header gives exactly one
result on the ``m_res`` stream. The top steers headers and entries by context
to eight match tiles (``tme_tile``). Each tile owns a list of 1,024 entry slots
that the top keeps in one bank. Registers are reached over AXI4-Lite, and the
scan configuration over an IEEE 1149.1 TAP.

This document gives what is seen at the ports of both levels. It is written
for the build parameters below, which the CONFIG register reports.


1 Parameters
============

The parameters are set in the package ``tme_pkg``. BATCH and TOP_CHAINS are
fixed after the first synthesis, and CONFIG always reports the built values.

================  =======  ==============================================
Name              Value    Meaning
================  =======  ==============================================
``TILES``         8        Match tiles
``BATCH``         24       Headers per batch (B)
``STAGES``        6        Match stages per tile (S = B / 4)
``SLOTS``         1024     Entry slots per tile
``WORDS``         256      Bank words per tile, four entries per word
``POS_BITS``      12       Width of a posting index (count modulo 4096)
``TILE_CHAINS``   16       Scan chains per tile
``TOP_CHAINS``    4        Scan chains of the top's own flops
``SCAN_CHAINS``   36       Scan ports (32 tile chains and the top's own)
================  =======  ==============================================


2 Ports of tme_top
==================

The top-level ports are listed below. Directions are seen from the design.

=========================  ===  =====  ===========  ===========================================
Port                       Dir  Width  Clock        Description
=========================  ===  =====  ===========  ===========================================
``clk``                    in   1                   Core clock, 1.125 GHz (888.889 ps)
``rst_n``                  in   1      async        Core-domain reset, active low
``axil_clk``               in   1                   Register clock, clk / 2, rising with every
                                                    other rising edge of ``clk``
``axil_rst_n``             in   1      async        Register-domain reset, active low
``s_hdr_tvalid``           in   1      clk          Header stream valid
``s_hdr_tready``           out  1      clk          Header stream ready
``s_hdr_tdata``            in   128    clk          Header beat
``s_ent_tvalid``           in   1      clk          Entry stream valid
``s_ent_tready``           out  1      clk          Entry stream ready
``s_ent_tdata``            in   64     clk          Entry beat
``m_res_tvalid``           out  1      clk          Result stream valid
``m_res_tready``           in   1      clk          Result stream ready
``m_res_tdata``            out  64     clk          Result beat
``s_axil_awvalid``         in   1      axil_clk     Write address valid
``s_axil_awready``         out  1      axil_clk     Write address ready
``s_axil_awaddr``          in   12     axil_clk     Write byte address
``s_axil_wvalid``          in   1      axil_clk     Write data valid
``s_axil_wready``          out  1      axil_clk     Write data ready
``s_axil_wdata``           in   32     axil_clk     Write data
``s_axil_wstrb``           in   4      axil_clk     Write byte strobes
``s_axil_bvalid``          out  1      axil_clk     Write response valid
``s_axil_bready``          in   1      axil_clk     Write response ready
``s_axil_bresp``           out  2      axil_clk     Write response
``s_axil_arvalid``         in   1      axil_clk     Read address valid
``s_axil_arready``         out  1      axil_clk     Read address ready
``s_axil_araddr``          in   12     axil_clk     Read byte address
``s_axil_rvalid``          out  1      axil_clk     Read data valid
``s_axil_rready``          in   1      axil_clk     Read data ready
``s_axil_rdata``           out  32     axil_clk     Read data
``s_axil_rresp``           out  2      axil_clk     Read response
``tap_tck``                in   1                   TCK, 50 MHz, asynchronous to ``clk``
``tap_tms``                in   1      tck          TMS, sampled on the rising edge
``tap_tdi``                in   1      tck          TDI, sampled on the rising edge
``tap_tdo``                out  1      tck          TDO, changes on the falling edge
``tap_tdo_en``             out  1      tck          High in Shift-IR and Shift-DR
``tap_trst_n``             in   1      async        TAP reset, active low
``scan_en``                in   1      clk          Scan enable, used only while scan_mode is 1
``scan_in``                in   36     shift        Chain inputs, unread before scan insertion
``scan_out``               out  36     shift        Chain outputs, driven 0 before scan insertion
=========================  ===  =====  ===========  ===========================================


3 Beat formats
==============

A key has 64 bits. The tile of a header or an entry is ``context[2:0]``.

========  ===========  ================================================
Bits      Field        Reserved value
========  ===========  ================================================
63:48     context      16'hFFFF marks an empty or claimed slot
47:32     source       16'hFFFF in an entry matches any source
31:0      tag          32'hFFFF_FFFF in an entry matches any tag
========  ===========  ================================================

The wildcards apply to entries only. In a header, source 16'hFFFF and tag
32'hFFFF_FFFF are ordinary values.

The stream beats are laid out as follows. Bits marked zero are driven 0, and
reserved input bits are ignored.

==========================  ========  ==============================================
Beat                        Bits      Content
==========================  ========  ==============================================
Header ``s_hdr_tdata``      63:0      key
..                          95:64     sequence, returned in the result
..                          127:96    reserved
Entry ``s_ent_tdata``       63:0      key of the posted receive
Result ``m_res_tdata``      31:0      sequence of the header
..                          41:32     slot of the matched entry, zero on no-match
..                          44:42     tile
..                          47:45     zero
..                          59:48     horizon of the header
..                          62:60     zero
..                          63        match
==========================  ========  ==============================================

Bits 44:32 together form the handle ``{tile, slot}``. Tile and horizon are given
on every result, including no-match.


4 Matching and ordering
=======================

4.1 Posting
-----------

An entry that is handshaken on ``s_ent`` is treated as follows, in this order:

1. If its context is 16'hFFFF it is dropped. DROP_COUNT counts it and ERROR bit 0
   is set.
2. Otherwise, if its tile has no free slot, or the tile's bit in ERROR[15:8] is
   still set from an earlier refusal, it is refused. REFUSE_COUNT counts it, and
   ERROR bit 1 and the tile's bit in ERROR[15:8] are set. The refused entries of a
   tile are therefore an unbroken tail of what software sent to it, and posting
   resumes in the cycle after software clears the tile's bit.
3. Otherwise it is posted. It takes the tile's next posting index p, a 12-bit
   count that starts at 0 after ``rst_n``, and the slot p mod 1024. ENT_COUNT
   counts it.

A dropped or refused entry leaves the list, the posting count and every horizon
as they were.

4.2 Horizon
-----------

A header handshaken on ``s_hdr`` in cycle c is given the horizon h, the number
(mod 4096) of entries of its tile that were posted from handshakes in cycles up
to and including c. An entry and a header handshaken in the same cycle therefore
count the entry first. The horizon is returned in the header's result, so
software can tell which of its postings the header could see.

4.3 Match rule
--------------

An entry e matches a header h when the following holds::

    e.ctx == h.ctx && e.ctx != 16'hFFFF
    && (e.src == 16'hFFFF      || e.src == h.src)
    && (e.tag == 32'hFFFF_FFFF || e.tag == h.tag)

A header with context 16'hFFFF can match nothing, because no entry with that
context is ever posted. It is steered to tile 7, gets a horizon and returns a
no-match result from tile 7, and ERROR bit 2 is set.

4.4 Choice and result order
---------------------------

The headers of one tile are served in handshake order. Each header takes the
earliest-posted entry of its tile that matches it, lies below its horizon, and
has been neither claimed by an earlier header nor withdrawn. The entry is then
claimed and is seen by no later header. If no entry qualifies, the result is a
no-match.

An entry at posting index p lies below horizon h when ((h - p) mod 4096) is in
the range 1 to 2048. The live part of a list never spans more than 1,024
postings, and a tile runs at most one withdraw between two scans while a batch
waits for its grant, so this test is exact. The one case of result back-pressure
that these rules leave open is closed by a limit that software must keep, given
in section 6 (Waratah-TME Specification, section 2.3).

Every header gives exactly one result. While ``m_res_tready`` is high, a header's
result leaves within 2,300 cycles of its handshake. The results of one tile leave
in the handshake order of their headers. The order of results across tiles is free
(the merge is round robin), so a testbench must compare results per tile.

4.5 Capacity
------------

Slots are taken in posting order and form a ring from the head word to the
tail. A claimed or withdrawn slot becomes a hole, and holes inside the ring are
not reused. The head moves by whole words, only past a word whose four slots are
all holes, and never past the posting count. The free
slots of tile t are::

    TILE_FREE[t] = 1024 - ((posting_count[t] - head_position[t]) mod 4096)

Here head_position is the posting index of slot 0 of the head word. One
long-lived entry at the head therefore holds the whole ring behind it. Once the
posting count is 1,024 past the head position, the tile has no free slot and
refuses entries until that entry is claimed or withdrawn. The other tiles are not
affected.


5 Stream handshakes
===================

All three streams follow the AXI4-Stream handshake. A transfer takes place in a
cycle in which ``tvalid`` and ``tready`` are both high. The design holds
``m_res_tvalid`` and ``m_res_tdata`` until the transfer, except when the core
domain enters reset. The back-pressure on each stream is given below.

==============  ====================================================================
Signal          Low when
==============  ====================================================================
s_hdr_tready    The core domain is in reset, or the tile of the next header cannot
                take it (its two-deep ingress queue and its gather buffer of B headers
                are full). A header on its way from the horizon stamp to the queue
                takes one of the two places. One stream feeds all tiles, so a busy
                tile holds back the headers of every tile.
s_ent_tready    The core domain is in reset. The bank controller takes an append in
                every cycle, so the stream is never held back otherwise, also not
                for a full tile
m_res_tvalid    The core domain is in reset, or no result is ready.
==============  ====================================================================

The result stream may be held (``m_res_tready`` low) for any length of time. No
result is lost or repeated, and the per-tile order is kept. While it is held the
tiles stop and the header stream will stall. The entry stream keeps running,
because a full tile refuses entries.

A batch's first result leaves the top at most 22 cycles after the batch's final
bank read address, when the result stream is not held and no other tile's result
is waiting.


6 Registers
===========

The registers are 32 bits wide at byte addresses on AXI4-Lite. Unlisted
addresses are unmapped, and unlisted bits read 0 and are ignored on write.

=============  ================  ======  ========  ============================================
Address        Name              Access  Reset     Content
=============  ================  ======  ========  ============================================
0x000          ID                RO      constant  0x544D_4501
0x004          CONFIG            RO      constant  0x0406_0818 (see below)
0x008          CONTROL           RW      0         Bit 0 clears the counters, reads 0
0x00C          STATUS            RO                Current state (see below)
0x010          ERROR             W1C     0         Sticky error flags (see below)
0x020          WITHDRAW          WO                Starts a withdraw (see below)
0x024          WITHDRAW_STATUS   RO      0         State of the last withdraw (see below)
0x040 + 4t     TILE_FREE[t]      RO      1024      10:0 free slots of tile t (0 to 1024)
0x060 + 4t     TILE_POS[t]       RO      0         11:0 posting count, 27:16 head position
0x080          HDR_COUNT         RO      0         Headers accepted
0x084          RES_COUNT         RO      0         Results sent
0x088          MATCH_COUNT       RO      0         Results with match
0x08C          ENT_COUNT         RO      0         Entries posted
0x090          DROP_COUNT        RO      0         Entries dropped (context 16'hFFFF)
0x094          REFUSE_COUNT      RO      0         Entries refused (tile full), all tiles
=============  ================  ======  ========  ============================================

The tile index t runs from 0 to 7. The counters are 32 bits wide and wrap. HDR_COUNT
counts every header handshake, RES_COUNT every result handshake, and MATCH_COUNT
every result handshake with the match bit set. The counters, ERROR,
WITHDRAW_STATUS, TILE_FREE and TILE_POS belong to the core domain and take the
reset values above on ``rst_n``. A read accepted at the third rising edge of
``clk`` after the handshake of a header, entry or result, or later, shows it in
the counters, ERROR, TILE_FREE and TILE_POS. Only CONTROL and the interface itself
belong to the register domain.

CONFIG reports the build parameters.

=======  ==============  =====
Bits     Field           Value
=======  ==============  =====
7:0      BATCH           24
11:8     TILES           8
15:12    Zero            0
23:16    STAGES          6
31:24    TOP_CHAINS      4
=======  ==============  =====

STATUS reports live state and has no reset value of its own.

=====  ===============================================================
Bit    Meaning
=====  ===============================================================
0      Core domain in reset
1      scan_mode, as seen in the core domain
2      Withdraw busy (the same as WITHDRAW_STATUS bit 0)
=====  ===============================================================

ERROR bits are set by events in the core domain and cleared by writing 1.

=======  ===============================================================
Bits     Set by
=======  ===============================================================
0        An entry with context 16'hFFFF, dropped
1        An entry refused because its tile had no free slot
2        A header with context 16'hFFFF
15:8     Bit 8 + t, an entry of tile t refused
=======  ===============================================================

A write to WITHDRAW starts the removal of one posted entry.

=======  ===============================================================
Bits     Field
=======  ===============================================================
9:0      Slot
12:10    Tile
=======  ===============================================================

WITHDRAW_STATUS gives the state of the last withdraw that was started.

=====  ===============================================================
Bit    Meaning
=====  ===============================================================
0      Busy, from the write until the withdraw is done
1      Done, set when the withdraw completes, cleared by the next
       accepted WITHDRAW write
2      Was live, valid with done. The slot held a posted entry that was
       neither claimed nor withdrawn, and it is now removed
=====  ===============================================================

A withdraw is carried out between two scans of its tile, after the claims of the
last scan have been accepted. It takes effect before the next scan grant of its
tile, with one exception. If another withdraw of the tile has already run while
the batch that now waits for its grant was waiting, the new withdraw takes effect
before the grant after that one. A withdraw of a slot that holds no live
entry, or of a slot outside the ring from head to tail, changes nothing and
reports was live = 0. A posted entry that is still waiting in the append queue
counts as live. When the withdraw makes the head word all holes, the head moves
and TILE_FREE rises.

The design leaves two limits on withdraws to software. Within them every withdraw
and every result is as this document gives.

The first limit is slot reuse. A withdraw names a slot, not a posting, and the
slot of posting index p is taken again by posting p + 1,024. Software must not
offer the tile's 1,024th entry after p until WITHDRAW_STATUS shows the withdraw
of p done. Up to that point the withdraw acts on posting p, also when the ring is
exactly full with 1,023 postings after p. Once posting p + 1,024 has been made, a
withdraw of the slot acts on the newer entry and removes it if it is live.

The second limit applies while the result stream is held. A tile then holds its
next batch in the gather buffer without a scan request, behind a batch in its
result phase, and it runs withdraws without the limit of one per gap. Software
must run at most 1,020 withdraws of one tile from the first cycle in which
``m_res_tready`` is held low until the tile has returned the results of all
headers handshaken before the stream was released. More withdraws, with new
entries posted in the same time, can move the posting count more than 2,048 past
the horizon of a waiting header, which can then be given an entry posted after
it.


7 AXI4-Lite access
==================

The register interface holds one read and one write at most. AW and W can arrive
in either order or together, and the write is done once both have been taken.
Address bits 1:0 are ignored. ``s_axil_wstrb`` applies per byte to CONTROL and
ERROR. A counter clear needs ``wstrb[0]``, and a W1C write clears ERROR bits 2:0
only with ``wstrb[0]`` and bits 15:8 only with ``wstrb[1]``. A WITHDRAW write takes
bits 12:0 whatever the strobes, so software must write it with ``wstrb[1:0]`` set.
The responses are listed below.

==========  =========================================================================
Response    Given for
==========  =========================================================================
OKAY (0)    Every other access
SLVERR (2)  An unmapped address (a read then returns 0), a write to an RO register,
            a WITHDRAW write while the core domain is in reset, and a WITHDRAW
            write while a withdraw is busy. A WITHDRAW write accepted less than
            one ``axil_clk`` cycle before the core domain enters reset may be
            answered OKAY or SLVERR, and the withdraw does not run
==========  =========================================================================

A write that gets SLVERR has no effect. A read of WITHDRAW returns 0 with OKAY.

A write is carried out in the ``axil_clk`` cycle after the later of its AW and W
handshakes, and ``s_axil_bvalid`` rises at the end of that cycle. The core domain
takes each command (counter clear, W1C and WITHDRAW) exactly once, at the next
rising edge of ``clk``. A read accepted up to the edge at which ``s_axil_bvalid``
rises returns the value before the write. A read accepted later, as every read
issued after the write response is, sees the write's effect, and a read of
WITHDRAW_STATUS then shows busy or done. A counter clear removes the header and
result handshakes up to and including the edge at which it is taken, and the
entry handshakes before that edge.

While the core domain is in reset the register interface keeps working. Reads of
core-domain registers return their reset values with OKAY, and STATUS bit 0 reads
1. Writes to CONTROL and ERROR are answered with OKAY and change nothing.


8 TAP and test data registers
=============================

The TAP follows IEEE 1149.1. Its instruction register has 4 bits and captures
4'b0101, and Test-Logic-Reset loads IDCODE. Data registers shift LSB first, so
``tap_tdi`` enters the MSB and ``tap_tdo`` gives the LSB. The test data registers
are in the hub-less form of the IEEE P1687 (IJTAG) ETS'06 Embedded Tutorial
(slide 34), with a configuration register and a status register placed directly
on the TAP.

=======  ============  ======  =====================================================
IR       Instruction   Length  Register
=======  ============  ======  =====================================================
4'h1     IDCODE        32      0x17E0_0001
4'h8     SCAN_CFG      17      Scan configuration, shift and update stages
4'h9     STATUS        16      Test status, capture stage
4'hF     BYPASS        1       Captures 0 (every other code also selects BYPASS)
=======  ============  ======  =====================================================

IDCODE holds version 1 in bits 31:28, part number 0x7E00 in bits 27:12,
manufacturer 0 in bits 11:1 and 1 in bit 0. The manufacturer field is a parameter
for the integrator to set.

In Capture-DR the shift stage of SCAN_CFG is loaded from its update stage, so a
scan returns the current setting. Its fields are listed below.

=============  ================================================================
Bits           Field
=============  ================================================================
0              scan_mode
2t+2 : 2t+1    phase[t], the shift phase of tile t (0 to 3)
=============  ================================================================

The reset value is scan_mode 0 and phase[t] = t mod 4, which is 17'h1_C9C8. The
update stage is reset by ``tap_trst_n`` and in Test-Logic-Reset. Its fields reach
the core domain through two-flop synchronizers.

STATUS is captured in Capture-DR, and Update-DR leaves it unchanged. Fields from
the core domain reach ``tck`` through two-flop synchronizers. Bits 0, 1 and 7 show
a change in the core domain in every capture at the fourth rising edge of
``tap_tck`` after it, or later.

=======  ======================================================================
Bits     Meaning
=======  ======================================================================
0        scan_mode, as seen in the core domain
1        se, the registered internal scan enable
2        The phase setting does not rise strictly along tiles 0 to 3 or along
         tiles 4 to 7
4:3      Number of falling steps along tiles 0 to 3 (t to t + 1 with
         phase[t + 1] < phase[t])
6:5      Number of falling steps along tiles 4 to 7
7        Core domain in reset
15:8     Zero
=======  ======================================================================

A falling step is a strictly falling phase between adjacent tiles of one chain
(phase[t + 1] < phase[t] along tiles 0 to 3 or along tiles 4 to 7). A step with
equal phases sets bit 2 but is not counted in bits 4:3 or 6:5, and it adds no
bit to the chain. The chain rules that these bits check are given in the test
notes (Waratah-TME Test Notes, section 3).


9 Clocks and modes
==================

``clk`` clocks the core domain. ``axil_clk`` is ``clk`` divided by two and rises
with every other rising edge of ``clk``, so the two are synchronous. ``tap_tck`` is
asynchronous to both. The modes are set by SCAN_CFG.scan_mode and ``scan_en``.

========  =========  ========  ======================================================
Mode      scan_mode  scan_en   Behaviour
========  =========  ========  ======================================================
func      0          any       Every tile and the top run on ``clk``
capture   1          0         As func at the ports, every gate passes ``clk``
shift     1          1         Chains shift, tile t on phase[t], the top on phase 0
========  =========  ========  ======================================================

The internal scan enable se is ``scan_en`` and scan_mode, registered on ``clk``.
Whenever se changes, every top and tile clock gate stays closed for 8 ``clk``
cycles. In shift the phase counter then runs 0, 1, 2, 3 and repeats, and a group
clocks on the rising edge of ``clk`` in its phase, so each group shifts once every
four ``clk`` cycles. The first shift edge after the window belongs to phase 0. While
se is 1 the banks are not enabled, and the register domain runs on the phase-0
shift clock.

Stream and AXI4-Lite transfers are defined only while se is 0 and not in the quiet
window. No port is clocked during the window, so the environment must not offer a
transfer then.


10 Resets
=========

Each domain has its own reset. ``rst_n`` and ``axil_rst_n`` are synchronized in the
top on both edges and then used as synchronous resets. ``tap_trst_n`` acts
asynchronously on the TAP. A reset must be held low for at least its minimum length.

==============  ======================  ===========================================  ==============================
Reset           Minimum low             Clears                                       Leaves alone
==============  ======================  ===========================================  ==============================
``rst_n``       16 ``clk`` cycles       Every core-domain flop. The lists become     Register interface and
                                        empty (posting counts and heads 0), and      CONTROL, TAP, SCAN_CFG
                                        batches, queues, results, counters, ERROR
                                        and the withdraw state are cleared
``axil_rst_n``  8 ``axil_clk`` cycles   The AXI4-Lite interface and CONTROL          Core domain, TAP, SCAN_CFG
``tap_trst_n``  2 ``tap_tck`` periods   TAP state (Test-Logic-Reset), IR (IDCODE)    Core and register domains
                (40 ns)                 and the SCAN_CFG update stage
==============  ======================  ===========================================  ==============================

The resets act in func and capture. In shift the scanned flops take chain data, so
the core and register domains must be reset again before functional use. At
power-up all three resets must be asserted together, because the register clock
switch and its gate take their reset state from ``rst_n``.

The behaviour at the ports for each reset is given below.

``rst_n`` alone
  ``s_hdr_tready``, ``s_ent_tready`` and ``m_res_tvalid`` go low at the third
  rising edge of ``clk`` after ``rst_n`` falls, the same edge at which the core
  units enter reset, and STATUS bit 0 reads 1 from that edge. Transfers before that follow the normal rules, except that headers and
  entries accepted in them may be lost. Headers and entries in flight are
  lost and no result is sent for them. The register interface keeps working as
  section 7 describes, and a withdraw that was busy or waiting is abandoned.
  STATUS bit 1 and TAP STATUS bit 0 still show scan_mode during a core reset, and
  TAP STATUS bit 1 reads 0.

``axil_rst_n`` alone
  ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
  ``s_axil_rvalid`` go low at the third rising edge of ``axil_clk`` after
  ``axil_rst_n`` falls. They stay low while the register domain is in reset, and a
  transfer in flight gets no response, even one whose response was offered before
  that edge and not yet taken. The core domain keeps running,
  its counters keep counting, and a command whose write was accepted before the
  reset is carried out.

``tap_trst_n`` alone
  The TAP goes to Test-Logic-Reset and SCAN_CFG returns to its reset value. If se
  was 1 it falls, and the quiet window of section 9 follows. The core and register
  domains are otherwise unaffected.

Resets together
  Each domain behaves as when reset alone, and the order of release is free. At
  power-up, from any start state, the AXI4-Lite ready and valid outputs are low
  from the fifth rising edge of ``axil_clk`` after the resets fall. If the
  register domain leaves reset first, reads of core-domain registers return reset
  values until the core domain leaves reset. The bank contents are not cleared,
  but every old word lies past every horizon and is never matched.

After each reset ends, the port behind it accepts a transfer within 8 cycles of
its own clock. A transfer offered in the first cycle after the release is accepted
or held, and never lost or repeated.


11 Outcomes where requests meet
===============================

The table gives the outcome wherever two requests meet on one resource.

=========================================  ==========================================================
Case                                       Outcome
=========================================  ==========================================================
Header and entry of one tile in the        The entry counts first and lies below the header's
same cycle                                 horizon, if it is posted
Two headers that match one entry           The header handshaken first takes it. The other takes the
                                           next qualifying entry or gets no-match, whether or not
                                           the two share a batch
One header that matches several entries    The earliest-posted entry is taken
Entry posted while its tile scans          It lies past every horizon of the scanning batch, so only
                                           later headers can take it. The scan pauses for the
                                           word write, which changes no result
Entry for a tile with no free slot         Refused as section 4.1 gives. The stream does not stall
Entry with context 16'hFFFF                Dropped as section 4.1 gives, also when its tile is full
Header with context 16'hFFFF               No-match result from tile 7, ERROR bit 2 set
Withdraw and claim of one slot             Exactly one succeeds. If a header took the entry in a
                                           scan that ended before the withdraw is carried out, the
                                           result shows the match and was live reads 0. Otherwise
                                           was live reads 1 and no later header can take the entry.
                                           Which of the two comes first is free
Withdraw while its tile scans              Carried out after the scan, once the scan's claims are done
WITHDRAW and a header of its tile          Free for a header handshaken before the write is accepted.
handshaken after the write                 A header handshaken at or after the edge at which the
                                           write is accepted never takes the entry
Entry offered just after a claim or        The freed slots can be used once TILE_FREE shows them. An
withdraw frees the head word               entry handshaken before that may still be refused
WITHDRAW write while a withdraw is busy    SLVERR, and the busy withdraw goes on
Read and write of one address in the       The read returns the value before the write
same ``axil_clk`` cycle
ERROR bit set and cleared in one cycle     The bit stays set
Counter event and counter clear in one     The counter reads 0 afterwards and the event is not
cycle                                      counted
Access to a core-domain register while     Section 7 gives the outcome
the core domain is in reset
=========================================  ==========================================================


12 Ports of tme_tile
====================

The tile is hardened once and placed eight times. Its ports sit on three edges of
its L-shaped outline: the spine edge, and the vertical and horizontal inner edges of
the notch that holds its bank.

===================  ===  =====  ============  ===============================================
Port                 Dir  Width  Edge          Description
===================  ===  =====  ============  ===============================================
``clk``              in   1      spine         Tile clock from the top's tile clock gate
``rst_n``            in   1      spine         Synchronous reset, active low, from a top register
``scan_en``          in   1      spine         Internal scan enable se
``scan_in``          in   16     spine         Chain inputs
``scan_out``         out  16     spine         Chain outputs
``hdr_valid``        in   1      spine         Header valid
``hdr_ready``        out  1      spine         Header ready (gather buffer has room)
``hdr_key``          in   64     spine         Header key
``hdr_seq``          in   32     spine         Header sequence
``hdr_horizon``      in   12     spine         Horizon, stamped by the top
``res_valid``        out  1      spine         Result valid
``res_ready``        in   1      spine         Result ready
``res_match``        out  1      spine         Match
``res_slot``         out  10     spine         Slot of the matched entry, zero on no-match
``res_seq``          out  32     spine         Header sequence
``res_horizon``      out  12     spine         Header horizon
``ent_scan_req``     out  1      notch, vert.  A batch is closed and waits for its scan
``ent_scan_top``     out  12     notch, vert.  Highest horizon of the batch (its last header's)
``ent_scan_ack``     in   1      notch, vert.  One-cycle pulse, the scan starts
``ent_valid``        in   1      notch, vert.  ``ent_data`` holds a list word this cycle
``ent_data``         in   256    notch, vert.  List word from the bank's output pins
``ent_pos``          in   10     notch, vert.  Bits 11:2 of the posting index of lane 0
``ent_last``         in   1      notch, vert.  Final word of the scan
``ent_last_ready``   out  1      notch, vert.  At most 10 earlier results wait, or one is held
``claim_valid``      out  1      notch, hor.   Claim valid
``claim_ready``      in   1      notch, hor.   Claim ready
``claim_slot``       out  10     notch, hor.   Claimed slot
``claim_pending``    out  1      notch, hor.   The batch's claims are not all accepted yet
===================  ===  =====  ============  ===============================================

Lane k of ``ent_data`` occupies bits 64k + 63 : 64k and holds the entry at posting
index {``ent_pos``, k}. Lane 0 of a word always has a posting index that is a
multiple of four, so ``ent_pos`` carries only bits 11:2. A lane with context
16'hFFFF is a hole.

The tile and the top's bank controller work through the following sequence.

1. The tile gathers headers on ``hdr_*`` while its previous batch is scanned.
   ``hdr_ready`` is low in reset and while the gather buffer holds B headers. A
   header handshaken on ``s_hdr`` in cycle c is on its tile's ``hdr_*`` ports in
   cycle c + 3 at the earliest.
2. Once the previous batch is in the tile's result store and all its claims have
   been accepted, the tile closes the gathered batch and raises ``ent_scan_req``
   with ``ent_scan_top``. Both hold until ``ent_scan_ack``.
3. The bank controller gives ``ent_scan_ack`` only while ``claim_pending`` is low,
   its claim queue and read-modify-write are idle, no withdraw is owed to the gap,
   the head has stopped advancing, and every entry with posting index below
   ``ent_scan_top`` is in the bank.
4. ``claim_pending`` rises in the cycle after ``ent_scan_ack``. The bank controller
   reads the words from the head word to the word of posting index
   ``ent_scan_top`` - 1, at least one word, in ring order. ``ent_valid`` is high on
   each word and ``ent_last`` on the final one. ``ent_valid`` may be low between
   words while a whole word is appended. The final word is read only while
   ``ent_last_ready`` is high, so a short scan after a full batch waits until at
   most 10 of that batch's results have not left the tile. This keeps the first
   result within 22 cycles of the final read address. ``ent_last_ready`` is also
   high while a result of the tile waits on a low ``res_ready``, so a held result
   stream never holds a scan, and withdraws run behind it. The tile loads its
   stage 0 only when ``ent_valid`` is high.
5. As each match stage becomes final, the tile copies its four outcomes into the
   result store and sends a claim on ``claim_*`` for each matched header, in
   arrival order. ``claim_pending`` falls once the last claim has been accepted,
   and only then does the bank controller run a withdraw or grant the next scan.
6. The tile sends the results from the store on ``res_*``, one per cycle in arrival
   order. The next batch can be scanned while they drain, but it enters the store
   only after the last of them has left.

While the tile's ``rst_n`` is low, ``hdr_ready``, ``res_valid``, ``ent_scan_req``,
``claim_valid`` and ``claim_pending`` are low. A data output is defined only while
its valid is high.
