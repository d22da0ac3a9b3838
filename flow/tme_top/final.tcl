# ============================================================================
# final.tcl                     Top filler, final database, netlist and SPEF
# ============================================================================

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
read_db $build_dir/route/eco_vt.odb

set reports $build_dir/reports/final
set final   $build_dir/final
file mkdir $reports $final

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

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
write_db $final/tme_top.odb
write_def $final/tme_top.def
write_verilog $final/tme_top.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

read_flow_constraints
set_parasitic_estimates

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final/tme_top.spef
foreach corner $session_corners {
    read_spef -corner $corner $final/tme_top.spef
}

# The constraints pick each port's reference register from the clock
# arrivals, so they are read again on the extracted wires, and the SPEF once
# more for the loads that they set, as in the ECO stages and the sign-off
# command. Read before the SPEF, they timed in_key[45] from arrivals on
# estimated wires, and on run 19's final layout the report read its hold at
# FF as -1.9 ps, against +6.1 ps with the constraints read on the extracted
# wires; the worst hold at FF is then +5.1 ps, as in the sign-off command's
# func mode.
read_flow_constraints
foreach corner $session_corners {
    read_spef -corner $corner $final/tme_top.spef
}
report_top_stage final
