# ============================================================================
# views.tcl                     Top abstract, timing models and mode SDC
# ============================================================================

source flow/tme_top/config.tcl
set_thread_count $thread_count

# lef, a corner (SS, TT, FF) or a mode (func, shift, capture)
set view  $::env(VIEW)
set final $build_dir/final
set views $build_dir/views
file mkdir $views
read_db $final/tme_top.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Signals use M1 to M7 over the whole die and the mesh fills M8 and M9, so
# every layer is blocked and only the pins stay open. The obstructions are
# drawn to the die's edge, since the shapes alone leave a 1 um strip open
# along the north and south edges.
if {$view eq "lef"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/tme_top.lef
    exit
}

# ----------------------------------------------------------------------------
# Libraries and parasitics of one corner
# ----------------------------------------------------------------------------

# One corner a session, so the fast model keeps its own clock-to-output. The
# mode constraints are written from the slow corner.
set modes {func shift capture}
set corner [expr {$view in $modes ? "SS" : $view}]
set session_corners [list $corner]
# the last repair stage's SLVT cells (slvt.tcl)
set kit_vts {R L SL}
source flow/common/corners.tcl
suppress_message STA 1140
read_liberty -corner $corner $bank_lib
read_liberty -corner $corner $tile_views/tme_tile_$corner.lib

# ASAP7 has one set of extraction rules, so the final SPEF serves every corner.
set spef $final/tme_top.spef
read_spef $spef
set clock_tree_built 1

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The port delays come out against the reference registers that the sign-off
# command's SDC procedures pick on this layout, so the written file stands
# without them.
if {$view in $modes} {
    read_sdc constraints/tme_top/$view.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/tme_top_$view.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc, so
# the functional constraints are read without their set_driving_cell line.
set source [open constraints/tme_top/func.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $build_dir/logs/views_func_$corner.sdc
file mkdir [file dirname $model_sdc]
set target [open $model_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target

read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The constraints set port loads, which the parasitics then need again.
read_spef $spef
write_timing_model -library_name tme_top_$corner -cell_name tme_top $views/tme_top_$corner.lib
