# ============================================================================
# final.tcl                     Match tile filler, final database and netlist
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $root/flow/common/area.tcl
source $root/flow/common/stage_report.tcl
set_thread_count $threads

read_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : $routed}]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Rows hold RVT and LVT cells, and the placer fills each implant with
# fillers of its own flavour.
set fillers {}
foreach vt $kit_vts {
    foreach cell $kit_fillers {
        lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
file mkdir [file dirname $final_db]
write_db $final_db
write_def [file rootname $final_db].def
write_verilog $final_v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

source $root/flow/common/corners.tcl
set clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final/$design.spef
foreach corner $session_corners {
    read_spef -corner $corner $build/final/$design.spef
}
report_stage final
