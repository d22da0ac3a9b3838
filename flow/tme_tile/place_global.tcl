# ============================================================================
# place_global.tcl              Match tile global placement and scan chains
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $root/flow/common/area.tcl
set_thread_count $threads

read_db $floorplan
source $root/flow/common/corners.tcl
read_sdc $flow_sdc
source $kit_dir/setRC.tcl
set_dont_use $kit_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers are removed, since timing-driven placement and repair
# size and buffer the nets from their placed lengths.
remove_buffers

# The target density sits a little above the utilization, which keeps the
# local crowding low everywhere in the L.
set areas [core_areas]
set density [expr {min(0.95, [dict get $areas cells] / [dict get $areas rows] + $density_margin)}]
global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------

file mkdir $reports
source $root/flow/common/scan_stitch.tcl

buffer_ports -inputs -outputs

# New latches and port buffers sit on their pins until legalized, some of
# them over the notch edge.
detailed_placement
global_connect

file mkdir [file dirname $placed_gpl]
write_db $placed_gpl
