# ============================================================================
# place_detail.tcl              Port buffers, repair and legal placement
# ============================================================================

source flow/tme_top/setup.tcl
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
repair_timing -setup -setup_margin 0 -max_passes 8 -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $reports/wns.txt
report_tns >> $reports/wns.txt
report_worst_slack -min >> $reports/wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

set vt_count [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    if {[string match TAPCELL* $master]} continue
    dict incr vt_count $vt
    incr cells
}
set vt_line "cells $cells:"
dict for {vt count} $vt_count { append vt_line [format " %s %.1f%%" $vt [expr {100.0 * $count / $cells}]] }
puts $vt_line
exec echo $vt_line >> $reports/area.txt

write_db $build_dir/place/tme_top.odb
write_verilog $build_dir/place/tme_top.v
write_def $build_dir/place/tme_top.def
