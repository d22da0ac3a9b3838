# ============================================================================
# place_shift.tcl               Setup repair of the placed top in shift
# ============================================================================

# Every other stage times the top in func. In shift, se is high and the
# core reset reaches clk_ctrl's tile enable registers through their quiet
# window logic, a path that func holds constant: in run 15b's sign-off it
# missed setup by 221.0 ps at SS (core_rst_n through eight levels of the
# reset tree to u_clk_ctrl.tile_enable[4], 7 endpoints), and no stage had
# repaired it. This session repairs setup in shift on the placed top, with
# ideal clocks, and a margin for the tree: in run 15b the core reset
# register saw the edge 87 ps after the tile enable registers in shift.

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
read_db $build_dir/place/tme_top.odb
read_sdc constraints/tme_top/shift.sdc
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports/place
file mkdir $reports

set shift_margin 100.0

estimate_parasitics -placement
set short [find_timing_paths -path_delay max -slack_max [expr {$shift_margin / 1000.0}] \
    -group_path_count 10000 -endpoint_path_count 1]
puts "place_shift: [llength $short] endpoints within $shift_margin ps of setup in shift"
report_checks -path_delay max -group_path_count 10 -format full -digits 1 > $reports/shift_setup_before.txt

repair_timing -setup -setup_margin $shift_margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full -digits 1 > $reports/shift_setup_after.txt
report_top_stage place_shift

write_db $build_dir/place/tme_top.odb
write_verilog $build_dir/place/tme_top.v
write_def $build_dir/place/tme_top.def
