=============
Run records
=============

Every run that decided something is listed below, with the commit of its sources.
Timing is at the SS corner with 5% derate and 27 ps uncertainty. Placement figures
use ideal clocks. A dash marks a figure that the run did not reach.

===============  =======  =============  ========  ========  =========  ========  ===  ============
Run              Commit   Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area
===============  =======  =============  ========  ========  =========  ========  ===  ============
tile, 89 x 130   dbae4b7  placement      +104.2    0         +5.1 FF    -         -    62.3% util
tile, 89 x 130   f740c8d  placement      +109.6    0         +5.2 FF    -         -    71.3% util
tile, 102 x 150  9252eab  placement      +23.9     0         +5.0 FF    -         -    52.6% util
tile, 102 x 150  9252eab  clock tree     +29.5     0         +5.9 FF    -         -    57.7% util
top, 400 x 300   e0aba4d  placement      -342.1    -413,273  +5.0 FF    -         -    52,368 cells
top, synthesis   7307392  synthesis      +130.2    0         -          -         -    -
tile, rebuilt    c017c4a  clock tree     +21.5     0         +3.8 FF    -         -    59.4% util
tile, rebuilt    c017c4a  global route   +8.1      0         +6.0 FF    0         -    59.7% util
tile, rebuilt    c017c4a  routed         +12.3     0         -1.9 FF    -         2    36,811 cells
tile, sign-off   c017c4a  sign-off       0.0       0         -12.2 SS   -         0    20 of 27 pass
top, 452 x 340   c017c4a  placement      -175.0    -99,574   -43.6 FF   -         -    52,005 cells
top, 452 x 340   ee4b3a1  placement      -146.8    -88,580   -21.5 FF   -         -    52,335 cells
top, 452 x 340   cdd19e5  placement      -13.5     -20       -20.5 FF   -         -    52,816 cells
top, 452 x 340   70506e8  clock tree     -453.0    -142,694  -          -         -    stopped (a)
top, 452 x 352   70506e8  placement (b)  -69.2     -81       -18.0 FF   7,578     -    52,343 cells
tile, second     cc7149f  placement      +9.3      0         +5.1 FF    -         -    52.8% util
tile, second     cc7149f  clock tree     +20.4     0         +0.9 FF    -         -    60.5% util
tile, second     cc7149f  global route   +16.1     0         +12.7 FF   0         -    60.9% util
tile, second     cc7149f  routed         +16.9     0         +5.0 FF    -         3    36,577 cells
tile, straps     bde4e50  sign-off       0.0       0         +5.0 FF    -         0    26 checks pass
top, run 8       96a174b  placement      -1.5      -1.5      -          -         -    53,587 cells
top, run 8       96a174b  clock tree     -376.3    -152,626  -174.5 SS  -         -    68,112 cells
top, run 8       96a174b  global route   -         -         -          10,074    -    trial, 10 passes
top, run 9       03e5fca  placement      -80.0     -46,562   -          -         -    65,027 cells
top, run 10      f6eb904  placement      -8.8      -163.9    -          -         -    64,377 cells
top, run 11      6958cdb  placement      -1.3      -2.5      -          -         -    53,696 cells
top, run 12      dddab08  placement      -7.2      -25.4     -36.1 FF   2,603     -    53,632 cells (c)
top, run 12      dddab08  clock tree     -198.0    -56,615   +9.1 FF    -         -    67,242 cells
top, run 12      1803bf5  global route   -197.5    -85,215   -28.8 FF   2,770     -    67,453 cells
top, run 12      35a3476  routed         -177.6    -48,149   -32.4 FF   -         (d)  67,461 cells
top, run 12      35a3476  sign-off       -177.6    -50,970   -32.4 FF   -         -    16 checks pass
top, run 13      b447bff  global route   -271.1    -219,921  -31.3 FF   0         -    69,332 cells
tile, sixth      3ecf827  sign-off       0.0       0         +5.0 FF    -         0    27 checks pass
top, run 14      4581de7  placement      -0.0      -0.0      -50.3 FF   -         -    53,641 cells
top, run 14      4581de7  clock tree     -99.5     -10,175   +8.9 FF    -         -    64,904 cells
top, run 14      4581de7  global route   -152.8    -104,623  -0.6 FF    0         -    65,157 cells
top, run 14      4581de7  routed (e)     -         -         -          -         2    sixteen passes
tile, seventh    2e6652e  sign-off       0.0       0         +5.0 FF    -         0    26 of 27 pass (f)
tile, eighth     239f945  sign-off       0.0       0         +5.0 FF    -         0    27 checks pass
top, run 15      239f945  placement      -9.2      -91.8     -          -         -    53,765 cells
top, run 15      239f945  clock tree     -117.4    -18,980   +8.9 FF    -         -    64,358 cells
top, run 15      239f945  global route   -150.6    -66,941   -3.3 FF    0         -    64,609 cells
top, run 15b     d5b4752  clock tree     -117.4    -19,481   +9.2 FF    -         -    61,936 cells
top, run 15b     d5b4752  global route   -135.5    -50,627   -3.9 FF    0         -    62,179 cells
top, run 15b     8218fa8  routed         -132.6    -35,533   -3.7 FF    -         0    five passes
top, run 15b     8b34105  final          -81.9     -3,484    +1.0 FF    -         1    62,715 cells
top, run 15b     8b34105  sign-off       -221.0    -         +4.0       -         1    20 checks pass
tile, ninth      839a921  sign-off       0.0       0         +5.0 FF    -         0    28 checks pass
top, run 16      e65baf2  placement      +1.5      0         -          -         -    53,753 cells
top, run 16      e65baf2  clock tree     -135.7    -4,816    +9.5 FF    -         -    62,919 cells
top, run 16      e65baf2  global route   -185.0    -24,519   -3.8 FF    0         -    63,184 cells
top, run 16      e65baf2  routed         -127.9    -15,559   -5.6 FF    -         0    ten passes
top, run 16      e65baf2  final          -120.4    -4,652    +3.7 FF    -         0    63,750 cells
top, run 16      5a27883  sign-off       -120.4    -         +3.7       -         0    24 checks pass
top, run 17      8329292  clock tree     -88.0     -1,716    +9.5 FF    -         -    62,932 cells
top, run 17      8329292  global route   -135.6    -17,996   -6.0 FF    0         -    63,201 cells
tile, tenth      8cd0cfb  routed         +23.1     0         +11.3 FF   -         0    37,526 cells
tile, tenth      8cd0cfb  sign-off       0.0       0         +11.9 FF   -         0    27 checks pass
top, run 18      1653dc8  clock tree     -88.2     -398      +9.0 FF    -         -    63,145 cells
top, run 18      1653dc8  global route   -173.5    -29,767   -5.4 FF    0         -    63,345 cells
top, run 19      ac1fa16  placement      +2.5      0         -          -         -    -
top, run 19      ac1fa16  clock tree     -33.8     -428      +8.8 FF    -         -    62,070 cells
top, run 19      ac1fa16  global route   -148.6    -31,613   -5.2 FF    0         -    62,318 cells
top, run 19      ac1fa16  routed         -112.5    -28,925   -12.0 FF   -         0    four passes
top, run 19      ec12126  ECO round 1    -85.8     -3,320    -2.2 FF    -         0    62,936 cells
top, run 19      ec12126  final          -29.5     -598      +1.6 FF    -         0    63,023 cells
top, run 19      ec12126  sign-off       -29.5     -563      +2.6       -         0    26 checks pass
top, run 19      03c0165  final          +4.9      0         -1.9 FF    -         0    7,427 LVT
top, run 19      03c0165  sign-off       +4.9      0         +2.6       -         0    28 checks pass
top, run 19b     a019fb6  ECO round 2    -27.8     -453      +7.4 FF    -         0    63,311 cells
top, run 19b     a019fb6  final          +10.0     0         +6.8 FF    -         0    7,523 LVT
top, run 19b     a019fb6  sign-off       +10.0     0         +5.3       -         0    26 checks pass
top, run 20      a019fb6  placement      -0.8      -1.7      -          -         -    54,040 cells
top, run 20      a019fb6  clock tree     -38.2     -387      +8.8 FF    -         -    64,099 cells
top, run 20      a019fb6  global route   -98.6     -31,719   +3.6 FF    0         -    64,099 cells
top, run 20      a019fb6  routed         -83.7     -24,779   -16.1 FF   -         0    five passes
top, run 20      9c356f0  ECO round 1    -48.1     -811      -115.4 SS  -         0    65,015 cells
top, run 20      9c356f0  ECO round 2    -19.1     -240      +6.9 FF    -         0    65,213 cells
top, run 20      9c356f0  final          +8.6      0         +5.0 FF    -         0    7,672 LVT
tile, run 21     71283db  clock tree     +24.2     0         +9.7 FF    -         -    60.5% util
tile, run 21     71283db  final          +12.3     0         +11.9 FF   -         0    36,666 cells
tile, run 21     19cd69b  sign-off       0.0       0         +11.9 FF   -         0    27 checks pass
top, run 21      71283db  clock tree     -282.1    -         -          -         -    stopped (g)
top, run 21      2ce6953  placement      -2.0      -2.7      -          -         -    53,999 cells
top, run 21      2ce6953  clock tree     -83.7     -1,191    +8.9 FF    -         -    63,067 cells
top, run 21      2ce6953  global route   -226.8    -28,518   -11.0 FF   0         -    63,331 cells
top, run 21      2ce6953  routed         -171.0    -26,543   -15.0 FF   -         0    seven passes
top, run 21      ea4da3e  ECO round 1    -90.4     -3,026    -55.0 SS   -         0    64,013 cells
top, run 21      007ac28  ECO round 2    -92.1     -         -0.8 SS    -         0    first attempt
top, run 21      007ac28  swaps          -63.5     -         -0.8 SS    -         0    64,211 cells
top, run 21      7de59d5  ECO round 2    -54.9     -1,116    -4.1 SS    -         0    64,549 cells
top, run 21      c4542f0  final          -17.6     -35       -3.9 SS    -         0    64,549 cells (h)
tile, run 21     7cd7a7f  sign-off       0.0       0         +11.9 FF   -         0    28 checks pass
top, run 21      7cd7a7f  sign-off       -5.2      -5        -3.9 SS    -         0    27 checks pass
tile, run 22     1c48236  final          +12.3     0         +11.9 FF   -         0    36,666 cells (i)
top, run 22      1c48236  swaps          -17.6     -35       -3.9 SS    -         0    64,549 cells (i)
top, run 22      86efea4  last repair    +10.2     0         +2.4 FF    -         -    64,552 cells
top, run 22      86efea4  final          +10.2     0         +1.7 FF    -         0    30 SLVT
tile, run 22     acf02e8  sign-off       0.0       0         +11.9 FF   -         0    28 checks pass
top, run 22      acf02e8  sign-off       +9.5      0         +1.7 FF    -         0    28 checks pass (j)
===============  =======  =============  ========  ========  =========  ========  ===  ============

(a) Setup before repair on placement run 6; hold repair stopped at its buffer
limit. (b) Global route of the placed database, two overflow passes. (c) Global
route of the placed database, ten overflow passes; run 12's overflow lies
almost all in grid cells of zero capacity at the entry pins of four tiles
(top_run12.rst). (d) 9,368 violations after two search passes, the route
capped there. (e) 23,952 violations after the first search pass, 82 after
the fourth and 2 after the fifth to the sixteenth, on the restarted route
(the first attempt was ended by the kernel for want of memory in its fifth
pass; top_run14.rst). (f) gatesim failed on the claim_covered assertion from
random starts before the reset proper and after shift; with the assertion
waiting for three reset edges after each shift it passes 24 of 24 run
alone. (g) Before repair, at ``scan_en`` into
``u_clk_ctrl.tile_enable[0]``, the first attempt with the port free in the
flow; the port was then registered (top_run21.rst). (h) The flow's final
report, which adds 60 ps of uncertainty at the tile pins (``u_tile4/rst_n``);
its sign-off run reads -5.2 ps, at bank 7's address. Tile rows give the
flops' setup; the lockup latches read 0.0 ps, since they borrow time. (i) Every stage of
run 22 from synthesis to the threshold swaps gave run 21's figures, on a
new machine. (j) Every check passes but macros, open on its ``tool:`` row
(top_run22.rst).

The records:

- Sustained throughput in the RTL bench (bench_throughput.rst)
- Tile core sized from the placed area (tile_floorplan_size.rst)
- First top placement and the RTL timing fixes (top_place_first.rst)
- Mutants on the first passing bench (mutants_first.rst)
- Tile clock tree and global route on the resized L (tile_cts_grt.rst)
- Tile first pass to GDS and the first whole sign-off run (tile_first_pass.rst)
- Top floorplan for the resized tile and its placement (top_place_resized.rst)
- Tile second pass from the floorplan to sign-off (tile_second_pass.rst)
- Top clock tree structure, global route trials and the wider spine (top_clock_route.rst)
- Top first full pass, run 8 (top_first_pass.rst)
- Top run 12 on the 52 um spine, the first pass through detailed route (top_run12.rst)
- Top run 14 with registered gate enables, single-cut rail stacks and the balanced tree (top_run14.rst)
- Top sign-off classes of run 12 and their fixes (top_signoff_classes.rst)
- Top run 15 and 15b, the frozen RTL with the current tree and grid (top_run15.rst)
- Top run 16, the result merge rewritten and the classes of run 15b (top_run16.rst)
- IR drop of both workloads on the final layout (ir_workloads.rst)
- Top runs 17 to 19, judged at the clock tree and global route (top_run17.rst)
- Tile tenth pass, the result outputs' budget for the result merge (tile_tenth_pass.rst)
- Top run 19 to the final layout, the ECO stage in two rounds (top_run19.rst)
- Top run 19b, the second ECO round again with margins at the tile inputs (top_run19b.rst)
- Top run 20, the build from one commit, with the ECO rounds' tile input buffers (top_run20.rst)
- Run 21, both levels on the mended sources to sign-off, with the port register of scan_en (top_run21.rst)
- Run 22, both levels rebuilt, the top's last repair stage and its timing met (top_run22.rst)
