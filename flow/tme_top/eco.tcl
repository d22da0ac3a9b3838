# ============================================================================
# eco.tcl                       Top repair on the routed database
# ============================================================================

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
source flow/tme_top/repair.tcl
read_db $build_dir/route/tme_top.odb
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/reports/eco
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
report_top_stage eco_before
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/eco_before_hold.txt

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
repair_design_free -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -repair_tns 100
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
set route_markers $build_dir/reports/route/drc.rpt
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
set log_file $build_dir/logs/eco.log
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
write_db $build_dir/route/eco.odb
