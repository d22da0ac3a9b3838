# ============================================================================
# final.tcl                     Top filler, final database, netlist and SPEF
# ============================================================================

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
source flow/tme_top/slvt.tcl
read_db $build_dir/route/eco_last.odb
read_slvt_views

set reports $build_dir/reports/final
set final   $build_dir/final
file mkdir $reports $final
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets without wires
# ----------------------------------------------------------------------------

# The ECO rounds make the far clock sinks' copies of leaf drivers before
# their incremental global route starts, so that route gives a copy's net a
# guide only where the legalization moved one of its cells. In run 21 the
# net of clock_far_copy_1, whose flop and driver lie 0.5 um apart and did
# not move, had no guide and no wire after both rounds; the detailed router
# routes guides, so it reported no violation, and the sign-off command's
# LVS found the flop's clock pin open. Each net with two or more pins and
# no wire gets guides on M1 to M3 over its pins' box, widened by one global
# routing cell on each side, and the detailed router routes it, while the
# other nets keep their wires. The nets that the last repair stage's delay
# buffers split come the same way, with its global route's guides. A net
# still without a wire stops the stage.
proc grid_below {values value} {
    set best [lindex $values 0]
    foreach v $values { if {$v <= $value} { set best $v } }
    return $best
}
proc grid_above {values value} {
    foreach v $values { if {$v > $value} { return $v } }
    return [lindex $values end]
}

proc route_unwired_nets {} {
    global reports signal_layers clock_layers
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set unwired {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend unwired $net
    }
    puts "final: [llength $unwired] nets with two or more pins and no wire: [lmap net $unwired {$net getName}]"
    if {![llength $unwired]} return
    set grid [$block getGCellGrid]
    set xs [lsort -integer [$grid getGridX]]
    set ys [lsort -integer [$grid getGridY]]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set m3 [$tech findLayer M3]
    foreach net $unwired {
        set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
        set x0 [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
        set x0 [grid_below $xs [expr {[grid_below $xs $x0] - 1}]]
        set y0 [grid_below $ys [expr {[grid_below $ys $y0] - 1}]]
        set x1 [grid_above $xs [grid_above $xs $x1]]
        set y1 [grid_above $ys [grid_above $ys $y1]]
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        [odb::dbGuide_create $net $m1 $m2 $box 0] setIsConnectedToTerm 1
        odb::dbGuide_create $net $m2 $m3 $box 0
        odb::dbGuide_create $net $m3 $m3 $box 0
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports/unwired_drc.rpt -verbose 1
    foreach net $unwired {
        if {[$net getWire] eq "NULL"} { error "final: net [$net getName] has no wire after the detailed route" }
        puts "final: net [$net getName] routed"
    }
}
route_unwired_nets

# ----------------------------------------------------------------------------
# Nets named as an instance
# ----------------------------------------------------------------------------

# The clock tree's delay buffers and their nets take their numbers from two
# counters, so a net can carry the name of another buffer: in run 21 the
# net clock_delay_u_clk_ctrl_g_tile_gate__5___u_gate_CLK_116128 and the
# buffer of that name, and the same for tile gate 6. Verilog gives nets and
# instances one name space, so the sign-off command's gate-level reading of
# the netlist stopped on it, and the SPEF's name map lost those nets'
# parasitics. Such a net takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        error "final: net $name named as an instance, and $new is taken"
    }
    $net rename $new
    puts "final: net $name named as an instance, renamed $new"
    incr renamed
}
puts "final: $renamed nets named as an instance renamed"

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
