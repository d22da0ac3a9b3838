# ============================================================================
# eco.tcl                       Top repair on the routed database
# ============================================================================

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
source flow/tme_top/repair.tcl

# Two rounds. The first repairs the routed database and routes it again; the
# second extracts those wires, trims the banks' clocks and repairs again. In
# run 19 the first round's repair ended at -4.3 ps on its estimates, and its
# routed wires gave -85.8 ps at SS at the banks' write data, since the nets
# of the buffers that the design repair added had no parasitics
# (EST-0027, wire load models) until they were routed.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_name  [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
if {$eco_round ni {1 2}} { error "eco: round $eco_round, only 1 and 2 are defined" }
set eco_input [expr {$eco_round == 1 ? "tme_top" : "eco"}]
read_db $build_dir/route/$eco_input.odb
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/reports/$eco_name
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The routed wires are extracted once, so that repair judges the same
# parasitics as the final stage. The constraints are read after the first
# SPEF for the loads they set, and the SPEF again after them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $reports/routed.spef
foreach corner $session_corners {
    read_spef -corner $corner $reports/routed.spef
}
read_flow_constraints
foreach corner $session_corners {
    read_spef -corner $corner $reports/routed.spef
}
report_top_stage ${eco_name}_before
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/${eco_name}_before_hold.txt

# ----------------------------------------------------------------------------
# Database before the edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_terms $net]
    }
}

global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Tile pin trim
# ----------------------------------------------------------------------------

# The tree brings the tile pins level in steps of one delay buffer (43 to
# 45 ps at SS), and the routed wires move them again: in run 19 the routed
# pins spread from 410.3 to 455.0 ps at SS, tile 5 one step above its goal,
# and phase groups 1 and 2 were 696.9 ps apart at SS against 700 ps. The
# last delay buffer ahead of each tile gate takes the cell of the trim list
# that brings its tile pin nearest the eight pins' mean at SS, ahead of the
# repair, which then sees the trimmed tree.
proc tile_pin_arrivals {} {
    lmap index {0 1 2 3 4 5 6 7} {get_property [get_pins u_tile$index/clk] arrival_max_rise}
}

proc trim_tile_pins {} {
    global clock_trim_cells
    set block [ord::get_db_block]
    set before [tile_pin_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$before] / 8.0}]
    foreach index {0 1 2 3 4 5 6 7} {
        set gate [$block findInst "u_clk_ctrl.g_tile_gate\\\[$index\\\].u_gate"]
        set driver ""
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
                set driver [[$iterm getInst] getName]
            }
        }
        set pin [get_pins u_tile$index/clk]
        set start [get_property $pin arrival_max_rise]
        if {$driver eq ""} {
            puts [format "eco: tile %d pin at %.1f ps, no delay buffer ahead of its gate" $index $start]
            continue
        }
        set best [[[$block findInst $driver] getMaster] getName]
        set best_error [expr {abs($start - $mean)}]
        set first $best
        foreach cell $clock_trim_cells {
            replace_cell [get_cells $driver] [lindex [get_lib_cells */$cell] 0]
            set error [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
            if {$error < $best_error - 1.0} {
                set best $cell
                set best_error $error
            }
        }
        replace_cell [get_cells $driver] [lindex [get_lib_cells */$best] 0]
        puts [format "eco: tile %d pin from %.1f to %.1f ps against the mean %.1f ps, %s to %s" \
            $index $start [get_property $pin arrival_max_rise] $mean $first $best]
    }
    set after [tile_pin_arrivals]
    puts [format "eco: tile pins at SS from %.1f-%.1f ps to %.1f-%.1f ps" \
        [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}

# ----------------------------------------------------------------------------
# Bank clock trim
# ----------------------------------------------------------------------------

# The tree gives each bank's clock a lead of 55 ps at SS over the earliest
# flop that drives it, on estimated wires. The routed clock wires to the
# banks are faster than their estimates: in run 19 the banks' clock pins
# arrived 33 to 85 ps earlier at SS once routed than after the tree, so the
# leads grew to 80 to 160 ps, and the banks' inputs missed setup by up to
# 85.8 ps while their read data kept 200 to 313 ps. A bank whose inputs miss
# setup gets up to two delay buffers ahead of its clock buffer, each as slow
# as the last delay buffer already there, as far as its inputs' hold at FF
# keeps the hold margin and its read data keeps 100 ps.
proc pin_worst {pins property} {
    set worst 1e9
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "" && $value < $worst} { set worst $value }
    }
    return $worst
}

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc trim_bank_clocks {} {
    global clock_delay_buffer hold_margin
    set block [ord::get_db_block]
    foreach index {0 1 2 3 4 5 6 7} {
        set bank u_bank$index.u_ram
        set inputs [get_pins "$bank/wd_in* $bank/addr_in* $bank/we_in $bank/ce_in"]
        set reads  [get_pins $bank/rd_out*]
        set setup  [pin_worst $inputs slack_max]
        set hold   [pin_worst $inputs slack_min]
        set read   [pin_worst $reads slack_max]
        set clock_buffer [net_driver [[[$block findInst $bank] findITerm clk] getNet]]
        set delay_buffer ""
        if {$clock_buffer ne ""} {
            set delay_buffer [net_driver [[$clock_buffer findITerm A] getNet]]
        }
        if {$delay_buffer eq "" || ![string match clock_delay_* [$delay_buffer getName]]} {
            puts [format "eco: bank %d no delay buffer ahead of its clock buffer, inputs %.1f ps" $index $setup]
            continue
        }
        set name [$delay_buffer getName]
        set step_ss [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        set step_ff [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
        set count 0
        while {$count < 2 && $setup + $count * $step_ss < 0.0 \
                && $hold - ($count + 1) * $step_ff >= $hold_margin \
                && $read - ($count + 1) * $step_ss >= 100.0} {
            incr count
        }
        set pin [get_pins $bank/clk]
        set start [get_property $pin arrival_max_rise]
        set target [$clock_buffer getName]/A
        for {set i 1} {$i <= $count} {incr i} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $target] \
                -buffer_name clock_delay_eco_bank${index}_$i -net_name clock_delay_eco_bank${index}_$i
        }
        puts [format "eco: bank %d %d delay buffers (%.1f ps at SS, %.1f at FF each), clock %.1f -> %.1f ps at SS, inputs %.1f -> %.1f ps, hold %.1f -> %.1f ps, read data %.1f -> %.1f ps" \
            $index $count $step_ss $step_ff $start [get_property $pin arrival_max_rise] \
            $setup [pin_worst $inputs slack_max] $hold [pin_worst $inputs slack_min] \
            $read [pin_worst $reads slack_max]]
    }
}

if {$eco_round == 1} {
    trim_tile_pins
} else {
    trim_bank_clocks
}

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# Setup is repaired on the worst path of every violating endpoint, by sizing
# and swapping, since new buffers on long nets reroute them. With a TNS share
# of 0 the repair took the worst endpoint alone (run 16: RSZ-0099, 1 of 700
# endpoints), and the banks' write data, the result output and the register
# read data were left at -58.0, -8.8 and -0.1 ps. Hold buffers are
# capped at 10% of the cells; a round that reaches the cap keeps what it
# inserted (RSZ-0060). At 5%, run 14 stopped with 3,958 buffers and -36.3 ps
# left at the banks' write data.
# The setup margin is the flow's 10 ps: own flat timing read a path from a
# tile output 7.8 ps worse than the tile's view did (run 19's final layout,
# u_tile7/claim_pending into u_bank_ctrl7.scan_end[3], +4.9 ps in the view),
# since the view leaves out the derate of the tile's own clock path.
repair_design_free -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
    puts "eco: hold repair stopped: $message"
}

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] location master status
    if {[[$inst getMaster] getName] ne $master || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# A net gets a new guide when its pins changed or one of its cells was added,
# resized or moved. Every other net keeps its guide.
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 1] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
        lappend touched $name
    }
}

# Nets that the route stage left with a violation are routed again from
# their guides. In run 14 the stage ended on one such net, whose M6 access to
# a tile pin shorted the tile's supply rail through sixteen passes.
set route_markers [expr {$eco_round == 1 ? "$build_dir/reports/route/drc.rpt" : "$build_dir/reports/$eco_input/eco_drc.rpt"}]
if {[file exists $route_markers]} {
    set stream [open $route_markers]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
        set name [string map {\\ {}} $name]
        if {$name ni {VDD VSS}} { lappend touched $name }
    }
    close $stream
}
set touched [lsort -unique $touched]

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

puts "eco: $changed_cells cells added, resized or moved, [llength $touched] nets with new guides"
destroy_wires $touched
global_route -end_incremental -allow_congestion
global_connect

# The detailed router then routes every net again from its guide. Run 15b's
# incremental route, with the untouched nets keeping their wires, reported
# 2,248,201 violations after its first pass and stopped with a connectivity
# error on a net it had not been given (s_hdr_tdata[68]).
destroy_wires [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]

# The router can stop on a pin without access point on a net that the edits
# did not touch (DRT-1231). That net loses its wires too, and routing starts
# again.
set log_file $build_dir/logs/$eco_name.log
set attempt 1
while {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} error]} {
    set pins {}
    if {[file exists $log_file]} {
        set stream [open $log_file]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
        close $stream
    }
    set nets {}
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets] || $attempt == 3} {
        error "eco: detailed route stopped: $error"
    }
    puts "eco: detailed route stopped on [llength $nets] pins without access, their nets rerouted"
    destroy_wires $nets
    incr attempt
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The final stage extracts the repaired wires and reports their timing.
write_db $build_dir/route/$eco_name.odb
