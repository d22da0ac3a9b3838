=================================================
First top placement and the RTL timing fixes
=================================================

The first top placement used the first tile floorplan (89 x 130 um tiles, a
400 x 300 um die) and the RTL of commit e0aba4d with later protocol fixes. It
missed setup in the core clock group.

::

    worst slack max -342.05
    tns max -413272.72
    u_csr.counter[31]$_SDFFE_PP0P_/D  820.58 1101.89 -281.31 (VIOLATED)
    s_ent_tready$_SDFF_PN0_/D         832.33 1104.10 -271.76 (VIOLATED)

The worst path ran from the ``s_hdr_tvalid`` input (445 ps budget) through a
14-deep chain of OR gates into the 32-bit event counters of the register file.
The counter's increment enable came straight from the port handshake and then
rippled through the carry. The next group ran from the head and posting positions
through the free-slot arithmetic to ``s_ent_tready``, and from the result merge's
round robin to the tiles' ``res_ready`` pins.

Commit 7307392 registers counter events, steps each counter in two 16-bit halves,
drives ``res_ready`` from a register chosen a cycle ahead, and computes full flags
and next posting counts a cycle ahead. Counters and TILE_FREE now show an event one
cycle later, which the interface allows.

===============================================  ===========  ==========
Path (worst endpoint, after synthesis)           Before (ps)  After (ps)
===============================================  ===========  ==========
``s_hdr_tvalid`` to ``u_csr.counter``            -331.5       +267.3
result merge pointer to tile ``res_ready``       -202.9       +428.9
claim and withdraw check to bank ``addr_in``     -79.9        +225.5
horizon stamp to the header queues               -29.6        +130.1
free slots to ``s_axil_rdata``                   +112.7       +426.8
===============================================  ===========  ==========

The figures after the fix come from synthesis with ideal clocks. The top has not
been placed again on the new RTL and the resized 102 x 150 um tile, so the slack
at placement is not measured yet. Placement costs about 100 to 150 ps here, and the
remaining paths near 130 ps may need more work.

The picture tme_top_placed_first.png shows this first placement. The tile outlines
are drawn as plain boxes because the image script had no abstract for them.
