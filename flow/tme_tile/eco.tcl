# ============================================================================
# eco.tcl                       Match tile hold and clock leaf ECO
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $root/flow/common/area.tcl
source $root/flow/common/stage_report.tcl
set_thread_count $threads

read_db $routed
source $root/flow/common/corners.tcl
source $kit_dir/setRC.tcl
set_dont_use $kit_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The routed wires are extracted once, so that the edits are judged on the
# same parasitics as the final stage. The constraints follow the parasitics,
# which are read again for the loads that the constraints set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set eco_dir $build/eco
set eco_db  $eco_dir/5_3_eco.odb
file mkdir $eco_dir
write_spef $eco_dir/routed.spef
foreach corner $session_corners {
    read_spef -corner $corner $eco_dir/routed.spef
}
set clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
foreach corner $session_corners {
    read_spef -corner $corner $eco_dir/routed.spef
}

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

global_route -start_incremental

# Port nets keep their wires to the pins on the tile edge. The first ECO run
# put a hold buffer on one (ent_data[100]), and detailed routing then broke
# on it and crashed.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend port_nets [$net getName]
    }
}
set_dont_touch [get_nets $port_nets]

# ----------------------------------------------------------------------------
# Clock leaves over the slew bound
# ----------------------------------------------------------------------------

# A buffered leaf whose slowest pin still reads over the bound at SS on
# extracted wires is split as in the clock tree stage.
set leaves {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $leaf_slew_bound} {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {$name ni $leaves} {
            lappend leaves $name
        }
    }
}

foreach name [lsort $leaves] {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        puts "eco: leaf $name driven by [[$driver getMaster] getName], not split"
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver || ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set sinks [lsort -integer -index 0 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]

    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_eco]
    set copy_net [odb::dbNet_create $block ${name}_eco]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set x 0
    set y 0
    foreach entry $far {
        lassign $entry distance iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $copy_net
        incr x $sink_x
        incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts "eco: leaf $name split, [llength $far] of [llength $sinks] sinks moved"
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A round that reaches its buffer limit (RSZ-0060) keeps what it inserted.
unset_dont_use [get_lib_cells $hold_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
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

# A net loses its wires when its pins changed or one of its cells was added,
# resized or moved. Every other net keeps its wires.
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
set touched [lsort -unique $touched]

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set port_touched 0
foreach name $touched {
    if {$name in $port_nets} {
        incr port_touched
    }
}
puts "eco: $changed_cells cells added, resized or moved, [llength $touched] nets rerouted,\
    $port_touched of them port nets"
destroy_wires $touched
global_route -end_incremental
global_connect

# The detailed router then routes every net again from its guide. The tenth
# pass's incremental route, with the untouched nets keeping their wires,
# reported broken connectivity on nets it had not been given (ent_data[235])
# and crashed, as the top's had (run 15b).
destroy_wires [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]

# The router can stop on a pin without access point on a net that the edits
# did not touch (DRT-1231). That net loses its wires too, and routing starts
# again.
set log_file $build/logs/5_3_eco.log
set attempt 1
while {[catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 0} error]} {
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

write_db $eco_db
