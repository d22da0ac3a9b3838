# ============================================================================
# eco_last.tcl                  Top last repairs on the routed database
# ============================================================================

# The threshold swaps left run 21's routed top three endpoints short of
# sign-off: setup -5.2 ps at SS into u_bank7.u_ram/addr_in[7], behind
# twelve cells that were LVT already, hold -3.9 ps at SS into
# u_hdr_ingress.u_skid.entry[43] and hold -0.2 ps at FF into
# u_bank7.u_ram/wd_in[85]. The ECO rounds' repairs work on estimates and
# route every net again afterwards, and each round's route moved such
# endpoints by a few picoseconds. This stage works on the routed wires of
# the threshold swap stage (which changes no wire and whose extraction it
# reads), in three steps:
#
#   - setup: each cell that drives a pin of the worst path to an endpoint
#     below the setup margin, and that endpoint's register, goes one
#     threshold down (RVT to LVT, LVT to SLVT); the twins' layouts differ
#     only in the threshold layers, so no wire changes;
#   - hold: each cell on the worst path to an endpoint below the hold
#     margin, the capturing register aside, goes one threshold up (SLVT to
#     LVT, LVT to RVT), as long as the setup slack at its pins stays above
#     the setup margin or does not fall; an endpoint still below the margin
#     then takes delay buffers at its pin, one after another, while its
#     setup slack pays for them;
#   - setup again, for what the hold step took.
#
# A swap that takes a pin's hold slack below the hold floor, where it was
# above it, is taken back. The delay buffers are legalized with every other
# cell locked, the nets that they split lose their wires and get new guides
# from the incremental global route, and the final stage routes them,
# keeping every other wire (its route of nets without wires).
source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
source flow/tme_top/slvt.tcl
set reports $build_dir/reports/eco_last
file mkdir $reports

set last_setup_margin   3.0
set last_hold_margin    3.0
set last_hold_floor     5.0
set last_hold_buffer    BUFx2_ASAP7_75t_R
set last_hold_most      3
# setup slack that one delay buffer and its wire take at SS, with room
set last_hold_setup_cost 25.0

read_db $build_dir/route/eco_vt.odb
read_slvt_views
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The threshold swap stage extracted these wires and changed none of them.
set spef $build_dir/reports/eco_vt/routed.spef
if {![file exists $spef]} { error "eco_last: no extracted wires at $spef" }
# new nets take estimates, every other net its extracted parasitics
estimate_parasitics -placement
foreach corner $session_corners {
    read_spef -corner $corner $spef
}
read_flow_constraints
foreach corner $session_corners {
    read_spef -corner $corner $spef
}
report_top_stage eco_last_before

# ----------------------------------------------------------------------------
# Database before the edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [$inst getPlacementStatus]
}

# Nets with two or more pins and no wire (the final stage routes them).
proc unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }
    return $names
}
set unwired_before [unwired_nets]

# ----------------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------------

set vt_order {R L SL}
set swaps_down 0
set swaps_up 0
set swaps_undone 0
set swap_log [open $reports/eco_last_swaps.txt w]
puts $swap_log "# eco_last.tcl threshold swaps and delay buffers, in order (generated)"

# The twin of a cell one threshold faster (step 1) or slower (step -1), or
# "" where it has none: macros, clock gates and lockup latches keep theirs.
proc vt_twin {inst step} {
    global vt_order
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return "" }
    if {[string match ICG* $base] || [string match DHL* $base]} { return "" }
    set index [expr {[lsearch $vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} { return "" }
    set cells [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $vt_order $index]]
    if {![llength $cells]} { return "" }
    return [lindex $cells 0]
}

proc inst_slack {inst property} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Swaps a cell one threshold (step 1 down, -1 up) and keeps the swap unless
# the slack of its pins under property (slack_min or slack_max) falls below
# floor where it was above; returns 1 for a kept swap.
proc swap_checked {inst step property floor label} {
    global swaps_undone swap_log
    set cell [vt_twin $inst $step]
    if {$cell eq ""} { return 0 }
    set master [get_property $inst ref_name]
    set before [inst_slack $inst $property]
    replace_cell $inst $cell
    set after [inst_slack $inst $property]
    if {$after < $floor && $after < $before} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        incr swaps_undone
        return 0
    }
    puts $swap_log "$label [get_full_name $inst] $master [get_property $inst ref_name]"
    return 1
}

# ----------------------------------------------------------------------------
# Setup: one threshold down
# ----------------------------------------------------------------------------

proc swap_setup_down {label} {
    global last_setup_margin last_hold_floor swaps_down
    for {set round 0} {$round < 4} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $last_setup_margin -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} break
        # The paths are read whole before any swap, since a swap leaves them
        # stale.
        set names {}
        set ends {}
        foreach path $paths {
            lappend ends [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
            if {[llength $inst]} { dict set names [get_full_name $inst] $inst }
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [get_cells -of_objects $pin]
                dict set names [get_full_name $inst] $inst
            }
        }
        set paths {}
        set swapped 0
        dict for {name inst} $names {
            incr swapped [swap_checked $inst 1 slack_min $last_hold_floor "$label down"]
        }
        incr swaps_down $swapped
        set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set worst [expr {$worst eq "" ? "no path" : [format "%.1f ps" [get_property $worst slack]]}]
        puts [format "eco_last: %s round %d, %d endpoints below %.1f ps (%s), %d cells one threshold down, worst setup %s" \
            $label $round [llength $ends] $last_setup_margin [join [lrange $ends 0 4] ", "] $swapped $worst]
        if {!$swapped} break
    }
}

# ----------------------------------------------------------------------------
# Hold: one threshold up, then delay buffers
# ----------------------------------------------------------------------------

set hold_buffers {}

proc pin_location_um {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The worst hold path of each endpoint below the margin: its endpoint, slack
# and cells, the capturing register aside, nearest the endpoint first.
proc hold_ends {} {
    global last_hold_margin
    set paths [find_timing_paths -path_delay min -slack_max $last_hold_margin -group_path_count 500 \
        -endpoint_path_count 1 -sort_by_slack]
    set ends {}
    foreach path $paths {
        set end [get_property $path endpoint]
        set capture [get_cells -quiet -of_objects $end]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            if {[llength $capture] && [get_full_name $inst] eq [get_full_name $capture]} continue
            set cells [linsert $cells 0 [get_full_name $inst]]
        }
        lappend ends [list [get_full_name $end] [get_property $path slack] $cells]
    }
    return $ends
}

# Flat instance names hold brackets, so the instance part of a name is
# escaped; the pin part is not, so that a macro's bus bit (wd_in[85]) is read
# as a bus subscript. A name without an instance is a port.
proc find_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} { return [get_ports $name] }
    set inst [string range $name 0 [expr {$slash - 1}]]
    set port [string range $name [expr {$slash + 1}] end]
    return [get_pins "[string map {[ \\[ ] \\]} $inst]/$port"]
}

proc swap_hold_up {} {
    global last_setup_margin last_hold_margin swaps_up
    set ends [hold_ends]
    puts "eco_last: [llength $ends] endpoints below $last_hold_margin ps of hold"
    foreach entry $ends {
        lassign $entry name slack cells
        set pin [find_pin $name]
        set swapped 0
        foreach cell_name $cells {
            if {[get_property $pin slack_min] >= $last_hold_margin} break
            set inst [get_cells [string map {[ \\[ ] \\]} $cell_name]]
            incr swapped [swap_checked $inst -1 slack_max $last_setup_margin "hold up"]
        }
        incr swaps_up $swapped
        puts [format "eco_last: hold at %s %.1f -> %.1f ps, %d cells one threshold up" \
            $name $slack [get_property $pin slack_min] $swapped]
    }
}

proc buffer_hold_ends {} {
    global last_setup_margin last_hold_margin last_hold_buffer last_hold_most last_hold_setup_cost
    global swap_log hold_buffers
    foreach entry [hold_ends] {
        lassign $entry name slack cells
        set pin [find_pin $name]
        set count 0
        while {[get_property $pin slack_min] < $last_hold_margin && $count < $last_hold_most} {
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup < $last_setup_margin + $last_hold_setup_cost} {
                puts [format "eco_last: %s keeps %.1f ps of setup, too little for a delay buffer" $name $setup]
                break
            }
            set buffer last_hold_buffer_[llength $hold_buffers]
            insert_buffer -buffer_cell $last_hold_buffer -load_pins $pin -location [pin_location_um $pin] \
                -buffer_name $buffer -net_name ${buffer}_net
            lappend hold_buffers $buffer
            puts $swap_log "hold buffer $name $buffer"
            incr count
        }
        puts [format "eco_last: hold at %s %.1f -> %.1f ps (setup %.1f ps), %d delay buffers" \
            $name $slack [get_property $pin slack_min] [get_property $pin slack_max] $count]
    }
}

# replace_cell leaves the parasitic estimator out of step with the netlist,
# and the next insert_buffer then stops (EST-0104), so the parasitics are
# made again, as at the start, before the buffers go in.
proc read_parasitics {} {
    global session_corners spef
    estimate_parasitics -placement
    foreach corner $session_corners {
        read_spef -corner $corner $spef
    }
}

# The incremental global route is open only around the delay buffers: it
# takes the wires of every net that it holds as changed, and a swap changes
# the cell on a net, not its wire, so swaps run outside it.
swap_setup_down setup
swap_hold_up
read_parasitics
global_route -start_incremental -allow_congestion
buffer_hold_ends

# ----------------------------------------------------------------------------
# Legalization and guides of the delay buffers
# ----------------------------------------------------------------------------

# Every cell that was there before is locked, so that only the new buffers
# move; the swaps keep their cells' footprints.
set touched {}
if {[llength $hold_buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} continue
        if {[dict get $cells_before [$inst getName]] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    # insert_buffer may number the names that it is given, so the new cells
    # are those that were not there before.
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]]} continue
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
        }
    }
    if {$added != [llength $hold_buffers]} {
        error "eco_last: [llength $hold_buffers] delay buffers inserted, $added new cells found"
    }
    set touched [lsort -unique $touched]
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental -allow_congestion
puts "eco_last: [llength $touched] nets without wires for the final stage: [lrange $touched 0 19]"

read_parasitics
swap_setup_down setup_after_hold
close $swap_log
puts "eco_last: $swaps_down cells one threshold down, $swaps_up one up, $swaps_undone swaps taken back,\
 [llength $hold_buffers] delay buffers"

# Every net keeps its wire but those that the delay buffers split.
set lost {}
foreach name [unwired_nets] {
    if {$name in $unwired_before || $name in $touched} continue
    lappend lost $name
}
if {[llength $lost]} {
    error "eco_last: [llength $lost] nets lost their wires: [lrange $lost 0 19]"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_top_stage eco_last_after
write_db $build_dir/route/eco_last.odb
