# ============================================================================
# eco.tcl                       Top repair on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Hold in shift, listed in a session of its own (second round)
# ----------------------------------------------------------------------------

# The flow's constraints are the func mode with se free, so every stage
# times the scan paths on the functional clocks. In shift the register
# domain takes clk through the register clock switch, where func gives it
# axil_clk, so a chain that crosses between the core domain and the
# register domain sees clock arrivals in shift that no repair has timed:
# run 20's sign-off read -1.3 ps of hold in shift at FF at the scan input of
# s_axil_rdata[20], whose chain comes from u_res_merge. The second round
# times the first round's routed wires in shift, with the FF corner alone
# (with several corners loaded, a generated clock's latency mixes them), and
# lists each scan input whose hold there is below the hold margin.
if {[info exists ::env(ECO_SHIFT_SPEF)]} {
    source flow/tme_top/config.tcl
    set_thread_count $thread_count
    set session_corners {FF}
    source flow/common/corners.tcl
    suppress_message STA 1140
    read_liberty -corner FF $bank_lib
    read_liberty -corner FF [dict get $tile_libs FF]
    read_db $build_dir/route/eco.odb
    set spef $::env(ECO_SHIFT_SPEF)
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/tme_top/shift.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set stream [open $::env(ECO_SHIFT_LIST) w]
    set listed 0
    set scanned 0
    foreach cell [get_cells -filter "ref_name =~ SDF*"] {
        foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"] {
            incr scanned
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack >= $hold_margin} continue
            puts $stream [format "%s %.1f" [get_full_name $pin] $slack]
            incr listed
        }
    }
    close $stream
    if {!$scanned} { error "eco: no scan input found in shift" }
    puts "eco: $listed of $scanned scan inputs below $hold_margin ps of hold in shift at FF"
    report_checks -path_delay min -group_path_count 10 -format end -digits 1
    exit
}

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl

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
# Pin locations
# ----------------------------------------------------------------------------

proc pin_location {object} {
    if {[catch {$object getAvgXY} xy] || ![lindex $xy 0]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange $xy 1 2]
}

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------

# The tree's clusters are at most 24 um across, but the placement can leave
# a flop far from its leaf: in run 19b u_hdr_ingress.u_skid.entry[119], on
# a leaf below a unit clock gate, lay 73.9 um from its BUFx12 and saw
# 63.5 ps of clock-pin slew at TT against 60 in sign-off (50.0 ps in run 19,
# on the same net routed otherwise). A flop more than $clock_sink_reach um
# from its leaf driver moves to a copy of that driver beside it, driven from
# the driver's own input net, so that it keeps the leaf's depth, as the
# tree's cut of wide leaves does. This is done on the routed wires before
# the estimates are made, so that the copies' nets get one, and the copies
# count as new cells for the legalization.
set clock_sink_reach 60.0

set clock_copies {}

proc copy_far_clock_leaves {} {
    global clock_sink_reach clock_copies
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set copies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [pin_location $driver] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            set sink_cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] || !([string match *DF* $sink_cell] || [string match D?L* $sink_cell])} continue
            lassign [pin_location $iterm] x y
            set reach [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
            if {$reach > $clock_sink_reach} { lappend far [list $iterm $x $y $reach] }
        }
        if {![llength $far]} continue
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]))}]
        set name clock_far_copy_$copies
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $output
        foreach sink $far {
            lassign $sink iterm sx sy reach
            $iterm connect $output
            puts [format "eco: %s %.1f um from %s, moved to its copy %s" \
                [[$iterm getInst] getName] $reach [$inst getName] $name]
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend clock_copies $name
        incr copies
    }
    puts "eco: $copies copies of leaf drivers for far clock sinks"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The routed wires are extracted once, so that repair judges the same
# parasitics as the final stage. The constraints are read after the first
# SPEF for the loads they set, and the SPEF again after them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $reports/routed.spef
if {$eco_round == 2} {
    exec env ECO_SHIFT_SPEF=$reports/routed.spef ECO_SHIFT_LIST=$reports/shift_hold.txt \
        openroad -exit -no_init -threads $thread_count [info script] >@ stdout 2>@ stderr
}
copy_far_clock_leaves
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
    if {[$inst getName] in $clock_copies} continue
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
# as the last delay buffer already there, as far as its read data keeps
# 100 ps and the hold repair that follows can restore its inputs' hold at
# FF: an input left below the hold margin needs hold buffers for what it
# lacks, which cost it about step_ss / step_ff times that in setup at SS, so
# its setup with the trim's gain must cover them and the setup margin, and
# at most $bank_trim_short inputs, half the write data, are left to the hold
# repair, whose buffers for a bank's inputs stand in the free rows beside
# its tile. In run 21 the earlier rule, that every input keep the hold
# margin by itself, gave banks 2, 3 and 7 no buffer (the least hold at FF
# 17.6, 9.7 and 21.4 ps against steps of 15.9 ps), and bank 7's inputs kept
# -90.4 ps of setup into the threshold swaps, which ended at -63.5 ps; two
# buffers there leave 119 of its inputs below the hold margin, with their
# setup at +29.1 ps or more, and one buffer on bank 3 would leave 226.
set bank_trim_short 128

proc bank_trim_fits {inputs count step_ss step_ff} {
    global hold_margin setup_margin bank_trim_short
    set short_inputs 0
    foreach pin $inputs {
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq ""} continue
        set short [expr {$hold_margin - ($hold - $count * $step_ff)}]
        if {$short <= 0.0} continue
        if {$setup + $count * $step_ss - $short * $step_ss / $step_ff < $setup_margin} { return 0 }
        incr short_inputs
    }
    return [expr {$short_inputs <= $bank_trim_short}]
}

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
                && [bank_trim_fits $inputs [expr {$count + 1}] $step_ss $step_ff] \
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
# Estimates for the nets that the repair adds
# ----------------------------------------------------------------------------

# Every net is given the placement estimate, which the SPEF then replaces on
# the routed nets, so that the nets that the repair adds or changes are timed
# on the estimate and not as wires of no length: without it the repair timed
# them with wire load models (EST-0027), which none of the kit's cell
# libraries defines, and run 19b's second round read +10.0 ps of setup on its
# estimates that became -27.8 ps once routed. This follows the trims, since
# a cell swapped by hand under the estimate leaves it inconsistent for the
# repair (EST-0104, in the first round of the run from one commit); the few
# nets that the bank trim split keep their routed parasitics from the SPEF.
estimate_parasitics -placement
foreach corner $session_corners {
    read_spef -corner $corner $reports/routed.spef
}

# ----------------------------------------------------------------------------
# Legalization of the edits
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
proc legalize_changes {} {
    global cells_before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# ----------------------------------------------------------------------------
# Tile input pins
# ----------------------------------------------------------------------------

# The tiles' data inputs allow 60 ps of slew. The design repair places its
# buffers on the net's Steiner tree, which crosses the tiles and banks, and
# the legalizer then moves them to the nearest free row: in run 19b's second
# round 16 of its 303 buffers moved 20 to 49 um, and a BUFx2 drove
# u_tile1/claim_ready over 84 um of wire with 105.8 ps of slew at SS, while
# the repair's estimate read 36.8 ps; the scan inputs of tiles 0 and 4,
# 43 to 48 um from their BUFx2 drivers, saw 53 to 99 ps, and inverters of
# one drive 4 to 10 um away 50 to 61 ps. After the legalization, each tile
# input whose driver lies more than $tile_pin_reach um from it gets a buffer
# just outside the tile's edge beside the pin, and each tile input whose
# driver reads more than $tile_pin_slew ps of slew at SS on the estimates
# gets the next drive up. A few inputs lie inside the tile's outline, about
# 49 um from the nearest free row (claim_ready, at the notch's inner
# corner); their buffer, still that far after the legalization, takes the
# strongest drive. New cells are legalized again.
set tile_pin_reach  25.0
set tile_pin_slew   45.0
set tile_pin_buffer     BUFx6f_ASAP7_75t_R
set tile_pin_far_buffer BUFx12f_ASAP7_75t_R
set tile_pin_sizes      {INVx1 INVx2 INVxp67 INVx2 INVxp33 INVx2 BUFx2 BUFx4f BUFx4f BUFx6f BUFx6f BUFx12f}
set tile_pin_buffers 0

proc buffer_far_tile_pins {} {
    global tile_pin_reach tile_pin_slew tile_pin_buffer tile_pin_far_buffer tile_pin_sizes tile_pin_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    set sized 0
    foreach index {0 1 2 3 4 5 6 7} {
        set tile [$block findInst u_tile$index]
        set box [$tile getBBox]
        foreach iterm [$tile getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set driver ""
            set port 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            foreach bterm [$net getBTerms] {
                set driver $bterm
                set port 1
            }
            if {$driver eq ""} continue
            set pin_name u_tile$index/[[$iterm getMTerm] getName]
            lassign [pin_location $iterm] px py
            lassign [pin_location $driver] dx dy
            set reach [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
            set cell [expr {$port ? "" : [[[$driver getInst] getMaster] getName]}]
            if {$reach > $tile_pin_reach && !$port && [string match tile_pin_buffer_* [[$driver getInst] getName]]} {
                # The pin lies inside the tile's outline, farther than the
                # reach from any free row.
                if {$cell ne $tile_pin_far_buffer} {
                    replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells */$tile_pin_far_buffer] 0]
                    puts [format "eco: %s %.1f um from the nearest free row, %s now %s" $pin_name $reach $cell $tile_pin_far_buffer]
                    incr sized
                }
                continue
            }
            if {$reach > $tile_pin_reach} {
                # Just outside the nearest edge of the tile's outline.
                set edges [list [list [expr {$px - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $px}] 1 0] \
                               [list [expr {$py - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $py}] 0 1]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] gap step_x step_y
                set x [expr {($px + $step_x * ($gap + $dbu)) / double($dbu)}]
                set y [expr {($py + $step_y * ($gap + $dbu)) / double($dbu)}]
                set name tile_pin_buffer_$tile_pin_buffers
                incr tile_pin_buffers
                insert_buffer -buffer_cell $tile_pin_buffer -load_pins [get_pins $pin_name] \
                    -location [list $x $y] -buffer_name $name -net_name ${name}_net
                puts [format "eco: %s %.1f um from its driver, %s placed at (%.1f, %.1f)" $pin_name $reach $tile_pin_buffer $x $y]
                incr buffered
                continue
            }
            if {$port} continue
            set slew [get_property [get_pins $pin_name] slew_max]
            set base [regsub {_ASAP7_75t_[A-Z]+$} $cell {}]
            if {$slew <= $tile_pin_slew || ![dict exists $tile_pin_sizes $base]} continue
            set bigger [string map [list $base [dict get $tile_pin_sizes $base]] $cell]
            replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells */$bigger] 0]
            puts [format "eco: %s %.1f ps of slew at SS from %s, now %s" $pin_name $slew $cell $bigger]
            incr sized
        }
    }
    puts "eco: $buffered tile inputs buffered beside the tile, $sized drivers of tile inputs sized up"
}

proc report_tile_pin_reach {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far 0
    set worst 0.0
    foreach index {0 1 2 3 4 5 6 7} {
        foreach iterm [[$block findInst u_tile$index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set drivers [$net getBTerms]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend drivers $other }
            }
            foreach other $drivers {
                lassign [pin_location $iterm] px py
                lassign [pin_location $other] dx dy
                set reach [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
                if {$reach > $::tile_pin_reach} { incr far }
                if {$reach > $worst} { set worst $reach }
            }
        }
    }
    puts [format "eco: %d tile inputs more than %.0f um from their drivers, the farthest %.1f um" $far $::tile_pin_reach $worst]
}

# ----------------------------------------------------------------------------
# Hold in shift (second round)
# ----------------------------------------------------------------------------

# Each scan input that the shift session listed gets delay buffers ahead of
# it, beside the pin, one for each $shift_hold_step ps that its hold in
# shift at FF lacks of the hold margin (a BUFx2 gave 11 to 14 ps at FF on
# the placement estimates of run 21's routed top), at most $shift_hold_most. They delay the chain alone: each
# shift clock opens one cycle in four, so a chain's setup in shift has
# several clk periods, and in func a scan input carries no function.
set shift_hold_buffer  BUFx2_ASAP7_75t_R
set shift_hold_step    10.0
set shift_hold_most    3
set shift_hold_buffers 0

proc buffer_shift_hold_pins {} {
    global reports hold_margin shift_hold_buffer shift_hold_step shift_hold_most shift_hold_buffers
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stream [open $reports/shift_hold.txt]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set pins 0
    foreach line $lines {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (-?[0-9]+\.[0-9])$} $line match name slack]} {
            error "eco: unparsed line in $reports/shift_hold.txt: $line"
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} { error "eco: scan input $name of the shift session not found" }
        set count [expr {min($shift_hold_most, int(ceil(($hold_margin - $slack) / $shift_hold_step)))}]
        lassign [pin_location [sta::sta_to_db_pin $pin]] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set i 0} {$i < $count} {incr i} {
            set buffer shift_hold_buffer_$shift_hold_buffers
            incr shift_hold_buffers
            insert_buffer -buffer_cell $shift_hold_buffer -load_pins $pin -location $location \
                -buffer_name $buffer -net_name ${buffer}_net
        }
        puts [format "eco: %s %.1f ps of hold in shift at FF, %d delay buffers" $name $slack $count]
        incr pins
    }
    puts "eco: $pins scan inputs below the hold margin in shift at FF, $shift_hold_buffers delay buffers"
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
repair_design -slew_margin 10 -cap_margin 10
legalize_changes
buffer_far_tile_pins
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
    puts "eco: hold repair stopped: $message"
}
if {$eco_round == 2} {
    buffer_shift_hold_pins
}

legalize_changes
buffer_far_tile_pins
legalize_changes
report_tile_pin_reach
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
