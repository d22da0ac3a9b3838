# ============================================================================
# config.tcl                    Top-level flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

# Same threshold plan as the tile: RVT first, which gives the flops and the
# clock cells, then LVT. SLVT enters only in the last repair stage
# (eco_last.tcl), which swaps cells on the routed paths that still miss
# setup, and in the stages that read its database (slvt.tcl).
set kit_vts       {R L}
source flow/common/kit.tcl

set design_name   tme_top
set build_dir     [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/tme_top"}]
set tile_views    [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tme_tile/views"}]
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bank_master   fakeram7_256x256
set bank_lef      $kit_dir/lef/$bank_master.lef
set bank_lib      $kit_lib/$bank_master.lib
set tile_master   tme_tile
set tile_lef      $tile_views/tme_tile.lef
set tile_libs     [dict create \
    SS $tile_views/tme_tile_SS.lib \
    FF $tile_views/tme_tile_FF.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set tap_distance  25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Flops under these gates shift on shift_clk0. Synchronizer first stages
# (meta) stay plain, and so do the gates of clk_ctrl, whose enables make the
# shift phases.
set scan_enable_net    se
set scan_clock_roots   {u_clk_ctrl.u_top_gate u_clk_ctrl.u_axil_gate}
set scan_exclude       {*.meta*}
set tile_chains        16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60
set signal_layers M2-M7
set clock_layers  M4-M7
set max_layer     M7

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cluster_size       12
set cluster_diameter   24
set clock_delay_buffer BUFx4_ASAP7_75t_R
# Cells that the ECO stage may give the last delay buffer ahead of a tile
# gate, from about 27 ps less to 13 ps more delay than the delay buffer at SS
# at a tile gate's load (routed run 19).
set clock_trim_cells   {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
                        BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set setup_margin       10
set hold_margin        10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment 0.25
