# ============================================================================
# route_global.tcl              Match tile global route and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $root/flow/common/area.tcl
source $root/flow/common/stage_report.tcl
set_thread_count $threads

read_db $clocked
source $root/flow/common/corners.tcl
set clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $kit_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt_before_repair

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt

file mkdir [file dirname $routed_gr]
write_db $routed_gr
