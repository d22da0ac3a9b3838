# ============================================================================
# place_detail.tcl              Port buffers, repair and legal placement
# ============================================================================

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
read_db $build_dir/place/global.odb
read_sdc constraints/tme_top/flow.sdc
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports/place
file mkdir $reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_top_stage place

write_db $build_dir/place/tme_top.odb
write_verilog $build_dir/place/tme_top.v
write_def $build_dir/place/tme_top.def
