===================================================
Sustained throughput below target in the RTL bench
===================================================

The sign-off bench run ``+test=workload`` on the RTL at commit 7f0d8ad failed
its throughput check. The run keeps every tile's list at 1,024 entries, sends
headers for all eight tiles round robin at full rate and posts one new entry per
claim.

::

    FIGURE headers_per_kcycle 438.4
    ERROR workload cycle 13861: 438.4 headers per kcycle, below 574.9
    BENCH FAIL

A probe on tile 0 in a scratch copy showed a batch period of 438 cycles against
the budget of 323. The tile held its active batch until its last result had
passed the result merge, which takes one result per cycle from all eight tiles.
Tiles fed round robin stay in step, so each round's 192 results queued at the
merge together and every tile waited about 130 cycles after its claims were done.

The fix (commit f740c8d) adds a result store of 24 entries to the tile. The
store takes each stage's four outcomes as the stage becomes final, and the next
batch swaps in once the batch is stored and its claims are out.

The cycles of one batch on tile 0 in the steady window are given below.

=========================  ======  =====
Step                       Before  After
=========================  ======  =====
Swap to scan request       1       1
Request to grant           1       2
Grant to last word         255     249
Last word to claims done   51      52
Claims done to swap        130     0
Period                     438     304
=========================  ======  =====

After the fix the run gives 631.6 headers per kcycle and a first-result bound of
13 cycles. The tile grew by 1,332 flops. The full-list period was not measured
by the bench and is estimated at about 317 cycles from the same breakdown.
