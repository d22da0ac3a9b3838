# ============================================================================
# setup.tcl                     Match tile settings by stage
# ============================================================================

set design  tme_tile
set root    [file normalize [file dirname [info script]]/../..]
set build   [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "$root/build/tme_tile"}]
set threads [expr {[info exists ::env(TILE_THREADS)] ? $::env(TILE_THREADS) : 6}]
set reports $build/reports

# RVT for flops and ties, LVT where synthesis needs speed, no SLVT
set kit_vts {R L}
source $root/flow/common/kit.tcl

set netlist    $build/synth/$design.v
set floorplan  $build/floorplan/2_floorplan.odb
set placed_gpl $build/place/3_1_gpl.odb
set placed     $build/place/3_place.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set flow_sdc  $root/constraints/tme_tile/flow.sdc
set views_sdc $root/constraints/tme_tile/func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_outline   {0 0 89 0 89 130 0 130}
set core_outline  {0.216 0.27 46.98 0.27 46.98 92.07 88.992 92.07 88.992 129.87 0.216 129.87}
set notch_box     {46.98 0 89 92.07}
set arm_edge_x    46.98
set notch_top_y   92.07
set bank_origin_y 4.032
set tile_layers   {M1 M2 M3 M4 M5 M6}
set tap_distance  25

# pin edges: ports, layer, edge axis and position, extent along the edge (um)
set pin_edges {
    ent_*    M4  x  46.98   0.27  92.07
    claim_*  M5  y  92.07  46.98  88.992
    *        M5  y   0      0.216 46.98
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The tile has no synchronizer, so every flop is scanned.
set scan_enable scan_en
set scan_clock  clk
set scan_chains 16
set scan_skip   {}
set scan_report $reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M6
set clock_layers    M4-M6
set density_margin  0.08
set utilization_pct {50 56}
