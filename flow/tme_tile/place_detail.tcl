# ============================================================================
# place_detail.tcl              Match tile repair and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
set_thread_count $threads

read_db $placed_gpl
source $root/flow/common/corners.tcl
read_sdc $flow_sdc
source $kit_dir/setRC.tcl
set_dont_use $kit_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $reports

# Lockup latches borrow time and show up as zero-slack paths, so flop
# endpoints are reported on their own.
set flops [all_registers -edge_triggered -data_pins]
set latches [all_registers -level_sensitive -data_pins]
set summary [open $reports/place_wns.txt w]
foreach {label corner endpoints delay} [list \
    "setup, all"     SS {}       max \
    "setup, flops"   SS $flops   max \
    "setup, latches" SS $latches max \
    "hold, flops"    FF $flops   min \
    "hold, latches"  FF $latches min] {
    set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$to] 0]
    puts $summary [format "%-16s %s %8.1f ps  %s" $label $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $summary
report_tns -max >> $reports/place_wns.txt

report_checks -path_delay max -corner SS -to $flops -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input fanout} > $reports/place_setup.txt
report_checks -path_delay min -corner FF -to $flops -group_path_count 10 -endpoint_path_count 1 \
    > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

file mkdir [file dirname $placed]
write_db $placed
write_def [file rootname $placed].def
