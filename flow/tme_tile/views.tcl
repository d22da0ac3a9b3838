# ============================================================================
# views.tcl                     Match tile abstract and timing views
# ============================================================================

source [file dirname [info script]]/setup.tcl
set_thread_count $threads

# lef, or one corner (SS, TT, FF)
set view $::env(VIEW)
set source_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : $final_db}]
set views $build/views
file mkdir $views

if {$view eq "lef"} {
    read_db $source_db
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set unit [$block getDbUnitsPerMicron]

    # The abstract blocks the L on every tile layer, where the tile's own
    # wires will run, and leaves the notch open for the top's bank and wires.
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    lassign [lmap value [lrange $die_outline 4 5] {expr {round($value * $unit)}}] right top
    set arm [expr {round($arm_edge_x * $unit)}]
    set notch_top [expr {round($notch_top_y * $unit)}]
    foreach name $tile_layers {
        set layer [$tech findLayer $name]
        odb::dbObstruction_create $block $layer 0 0 $arm $notch_top
        odb::dbObstruction_create $block $layer 0 $notch_top $right $top
    }
    write_abstract_lef $views/$design.lef
    exit
}

# one corner a session, so the fast view keeps its own clock-to-output
set session_corners [list $view]
set tile_views 1
read_db $source_db
source $root/flow/common/corners.tcl
source $kit_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $views/${design}_$view.spef
write_spef $spef
read_spef $spef

# The constraints pick their port reference register from the extracted
# arrivals, and the parasitics are read again for the loads that they set.
set clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

# The model's checks at the input pins are scalars, made with no driver on
# the pins, and the tile's own clock and data paths behind them carry no
# derate. In run 19's final layout, own flat timing read three paths into
# tiles 55 ps worse than their views at 61 ps of slew on the tile pin, and
# 81 and 83 ps worse at 179 and 207 ps (u_tile3/res_ready, u_tile0/rst_n and
# u_tile7/res_ready). Each data input therefore carries a slew limit, which
# the top's design repair meets, and the top keeps a setup margin at the
# tiles' clock pins (the top's flow constraints).
set view_input_slew 60.0

proc limit_input_slew {lib slew} {
    set stream [open $lib]
    set lines [split [read $stream] \n]
    close $stream
    set out {}
    set pin ""
    set limited 0
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
            if {$pin ne "clk"} {
                lappend out "${indent}max_transition : $slew;"
                incr limited
            }
            set pin ""
        }
    }
    if {!$limited} { error "views: no input pin found in $lib" }
    set stream [open $lib w]
    puts -nonewline $stream [join $out \n]
    close $stream
    puts "views: max_transition $slew ps on $limited input pins of $lib"
}
limit_input_slew $views/${design}_$view.lib $view_input_slew
