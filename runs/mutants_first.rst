===================================
Mutants on the first passing bench
===================================

The first mutant run on the passing bench (commit a1083b7, 18 minutes on four
cores) missed the bar over all modules.

::

    FAIL  mutants      1 of 2 items passed, 1080 s
          fail all: 76.667 % (at least 85), 23 of 30 caught

Four survivors were stuck terms of single comparators (for example the source
compare of lane 1 of header 3 of stage 0 in tile 5), one a scan address bit of one
bank controller, one the gather horizon load of one batch position, one the quiet
window counter and one the AXI4-Lite clock switch's shift branch. The random runs
reach a given comparator position only rarely.

The bench gained a comparator sweep in every tile, with every batch position and
lane seeing an entry that matches in context only, in context and source, in
context and tag, and with each wildcard, plus lists long enough that every scan
address bit matters and a withdraw against queued claims (commit c21c771).

=======================  ===========  ===========
Draw                     Before       After
=======================  ===========  ===========
All modules (30)         23 caught    28 caught
Control logic (20)       19 caught    20 caught
=======================  ===========  ===========

Two survivors remain. One holds a tile's ``res_ready`` at 0 while that tile's result
count is compared, which the bench has not been shown to reach. The other removes the
AXI4-Lite domain's clock in shift, which no port shows in RTL simulation because the
chains are inserted after synthesis.
