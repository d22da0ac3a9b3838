# ============================================================================
# stage_report.tcl              Slack, clock and area summary of a stage
# ============================================================================

# Writes $reports/<stage>_summary.txt and the worst paths of the stage. The
# caller has estimated or extracted parasitics for every loaded corner.
proc report_stage {stage} {
    global reports session_corners
    file mkdir $reports

    # Lockup latches borrow time and show up as zero-slack paths, so flop
    # endpoints are reported on their own.
    set flops [all_registers -edge_triggered -data_pins]
    set latches [all_registers -level_sensitive -data_pins]
    set summary [open $reports/${stage}_summary.txt w]

    # ------------------------------------------------------------------------
    # Slack by corner
    # ------------------------------------------------------------------------

    foreach corner $session_corners {
        foreach {label endpoints delay} [list \
            "setup, all"     {}       max \
            "setup, flops"   $flops   max \
            "setup, latches" $latches max \
            "hold, all"      {}       min \
            "hold, flops"    $flops   min \
            "hold, latches"  $latches min] {
            set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$to] 0]
            if {$path eq ""} {
                puts $summary [format "%-16s %-3s %8s     %s" $label $corner - "no path"]
                continue
            }
            puts $summary [format "%-16s %-3s %8.1f ps  %s" $label $corner [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    puts $summary [format "%-16s     %8.1f ps" "setup TNS" [sta::total_negative_slack_cmd max]]
    puts $summary [format "%-16s     %8.1f ps" "hold TNS" [sta::total_negative_slack_cmd min]]

    # ------------------------------------------------------------------------
    # Clock pins, slowest corner loaded
    # ------------------------------------------------------------------------

    set clock_pins [all_registers -clock_pins]
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $summary [format "%-16s     %8.1f ps  %s" "clock pin slew" $worst_slew $worst_pin]

    # ------------------------------------------------------------------------
    # Cells and thresholds
    # ------------------------------------------------------------------------

    set block [ord::get_db_block]
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
        incr cells
    }
    set areas [core_areas]
    puts $summary [format "%-16s     %8d  R %d, L %d, SL %d (SLVT %.1f%%)" cells $cells \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
    puts $summary [format "%-16s     %8.1f%%  %.1f um2 of %.1f um2" utilization \
        [expr {100 * [dict get $areas cells] / [dict get $areas rows]}] \
        [dict get $areas cells] [dict get $areas rows]]
    close $summary

    # ------------------------------------------------------------------------
    # Paths
    # ------------------------------------------------------------------------

    set slow [lindex $session_corners 0]
    set fast [lindex $session_corners end]
    report_checks -path_delay max -corner $slow -to $flops -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input fanout} > $reports/${stage}_setup.txt
    report_checks -path_delay min -corner $fast -to $flops -group_path_count 10 -endpoint_path_count 1 \
        > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
