# ============================================================================
# route_global.tcl              Top global route and repair
# ============================================================================

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
read_db $build_dir/cts/tme_top.odb
read_flow_constraints
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/reports/grt
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree's root nets carry a double-spacing rule. With overflow, the
# router drops the rule one net at a time and restarts its overflow passes
# for each, which ran for 48 minutes without an end, so the rules are taken
# off ahead of the route.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# With 100 overflow passes and no overflow allowed, run 8's route had not
# left its first maze passes after 41 minutes. In run 12, 30 passes took
# 18.5 minutes and ended at 2,729 overflow, of which the congestion report
# puts 2,011 in grid cells of zero capacity at the entry pins of tiles 0, 2,
# 4 and 6 (runs/top_run12.rst), which no pass can remove. 10 passes are
# allowed to end with overflow, which the stage report counts, and the
# detailed router's own passes see what is left. Every later call allows it
# too: each call of global_route sets the option anew, and without it the
# incremental route of run 12 searched the nets near those cells for over
# 25 minutes.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_top_stage grt_before_repair

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_design.rpt

# Setup is left to the tree stage's repair here, because the remaining
# misses lie in the logic and a repair pass at this size takes longer than
# the route. Hold is left to the tree stage's repair too: on the routed
# wires every hold buffer reroutes its nets through the global router, and
# in run 12 the first pass had not ended after 17 minutes (-28.8 ps at
# u_bank5.u_ram/addr_in[6], TNS -2.0 ns before it). The stage reports what
# hold is left.
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_top_stage grt

file mkdir $build_dir/route
write_db $build_dir/route/grt.odb
