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
===============  =======  =============  ========  ========  =========  ========  ===  ============

The records:

- Sustained throughput in the RTL bench (bench_throughput.rst)
- Tile core sized from the placed area (tile_floorplan_size.rst)
- First top placement and the RTL timing fixes (top_place_first.rst)
- Mutants on the first passing bench (mutants_first.rst)
- Tile clock tree and global route on the resized L (tile_cts_grt.rst)
