# ============================================================================
# clock.tcl                     Top clock trees, bank clocks and timing repair
# ============================================================================

source flow/tme_top/setup.tcl
source flow/tme_top/report.tcl
read_db $build_dir/place/tme_top.odb
read_sdc constraints/tme_top/flow.sdc
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set reports $build_dir/reports/cts
file mkdir $reports

# ----------------------------------------------------------------------------
# Banks off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the banks on a macro tree of their own and clock
# them well ahead of or behind their controllers. Their clock pins are taken
# off top_clk here and given a branch of their own once the tree is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set clock_pin [$inst findITerm clk]
    dict set banks [$inst getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
}
puts "clock: [dict size $banks] bank clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Root domain off the tree
# ----------------------------------------------------------------------------

# The flops on the ungated clk (clk_ctrl's phase counter, enables and
# synchronizers, the core reset and the scan enable registers) feed every
# other flop, so they must see the edge with the gated trees' flops, not
# with the gates. They are taken off clk here and hung on a delay chain of
# their own once the trees are built. The gates and the register clock
# switch stay on clk.
set root_net [$block findNet clk]
set root_domain {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match u_clk_ctrl.u_top_gate $name] || [string match u_clk_ctrl.g_tile_gate* $name]} continue
    if {[string match u_clk_ctrl.u_axil_switch* $name]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    lappend root_domain "$name/[[$iterm getMTerm] getName]"
    $iterm disconnect
}
puts "clock: [llength $root_domain] root-domain clock pins taken off clk"

# ----------------------------------------------------------------------------
# Gate enable registers
# ----------------------------------------------------------------------------

# The gates of clk_ctrl stand where placement put them, near their trees,
# and their enable registers with clk_ctrl at the spine's east end. An
# enable then crossed 530 ps of wire and buffers to a gate that sees the
# edge one tree depth before the register. Each enable register is moved
# beside its gate with the inverters between them, and the buffers on its
# enable are taken out.
proc enable_register {gate} {
    global enable_buffers enable_inverters
    set enable_buffers {}
    set enable_inverters {}
    set net [[$gate findITerm ENA] getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm CLK] ne "NULL"} { return $driver }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
        if {[string match BUF* [[$driver getMaster] getName]]} { lappend enable_buffers [$driver getName] }
        if {[string match INV* [[$driver getMaster] getName]]} { lappend enable_inverters [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}


set gate_names {u_clk_ctrl.u_top_gate}
foreach inst [$block getInsts] {
    if {[string match u_clk_ctrl.g_tile_gate* [$inst getName]]} { lappend gate_names [$inst getName] }
}
set dbu [$block getDbUnitsPerMicron]
set moved {}
foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    set register [enable_register $gate]
    if {$register eq "" || [dict exists $moved [$register getName]]} continue
    if {[llength $enable_buffers]} { remove_buffers {*}$enable_buffers }
    set location [$gate getLocation]
    foreach name [concat [list [$register getName]] $enable_inverters] {
        place_inst -name $name -location [list [expr {[lindex $location 0] / double($dbu)}] \
            [expr {[lindex $location 1] / double($dbu)}]]
    }
    dict set moved [$register getName] $gate_name
    puts "clock: [$register getName] beside $gate_name with [llength $enable_inverters] inverters,\
        [llength $enable_buffers] buffers taken out"
}
detailed_placement

# The RTL units' gates get a leaf copy for each group of their flops.
source flow/tme_top/gate_split.tcl
detailed_placement

# An enable register that also drives a gate elsewhere, such as the register
# domain's, is buffered again toward it, and the gates' enables toward their
# leaf copies.
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree from clk through the clock gates of clk_ctrl: the top group gate
# (the top's flops) and the eight tile gates, whose
# outputs carry the shift phase clocks in shift. The AXI4-Lite domain gets
# its own tree behind its clock switch, and tck one for the TAP. The
# builder reads each tile's insertion delay from its view and pads the
# shallower branches to the deepest, about 1,050 ps at SS.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The top gate drives the roots of the register tree and the unit gates'
# tree. As an ICGx1 it gave them 140 ps of slew and 88 ps of delay in a
# trial, on the deepest group, so it is swapped for an ICGx4. The swap
# leaves the estimate stale for the insert_buffer calls below (EST-0104).
[$block findInst u_clk_ctrl.u_top_gate] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
estimate_parasitics -placement

# An ICGx1 tile gate drove its tile's clock pin (14.4 fF) across the spine
# without a buffer, which gave 530 ps of slew at the pin. Each tile pin is
# driven by a buffer beside its gate and a root buffer just outside the pin
# on the spine side. With the first alone, the pins of tiles 3 and 7 saw
# 144 and 151 ps of slew against 45 ps at tile 1 (run 13), and the tile's
# own tree turns such a difference into skew between the phase groups.
set die_middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach index {0 1 2 3 4 5 6 7} {
    set location [[$block findInst "u_clk_ctrl.g_tile_gate\\\[$index\\\].u_gate"] getLocation]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins u_tile$index/clk] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name tile_clock_$index -net_name tile_clock_$index

    set pin_box [[[$block findInst u_tile$index] findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set pin_y [expr {$pin_y + ($pin_y * $dbu < $die_middle_y ? 2.0 : -2.0)}]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins u_tile$index/clk] \
        -location [list $pin_x $pin_y] -buffer_name tile_pin_$index -net_name tile_pin_$index
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Builder's padding out
# ----------------------------------------------------------------------------

# The builder pads every branch to its own estimate of the deepest, which
# left the top group 800 ps below its gate and the gate's enable register
# 500 ps too late. Its delay buffers in a gate's own buffer tree, ahead of
# flops only, are taken out here. Those ahead of a further gate balance the
# gated branches among themselves and stay. The branches are brought
# together ahead of their gates below, where the padding does not widen the
# gap between an enable register and its gate.
proc bypass_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Buffers below a clock net, through buffers only, and whether a gate lies
# below each.
proc buffers_below {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend buffers $inst
        lappend buffers {*}[buffers_below [[$inst findITerm Y] getNet]]
    }
    return $buffers
}

proc gate_below {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {[string match BUF* $master] && [gate_below [[$inst findITerm Y] getNet]]} { return 1 }
    }
    return 0
}

set padding {}
foreach inst [$block getInsts] {
    if {![string match u_clk_ctrl.* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} continue
    foreach buffer [buffers_below [[$inst findITerm GCLK] getNet]] {
        if {![string match delaybuf_* [$buffer getName]]} continue
        if {[gate_below [[$buffer findITerm Y] getNet]]} continue
        lappend padding [$buffer getName]
    }
}
set padding [lsort -unique $padding]
foreach name $padding { bypass_buffer [$block findInst $name] }
puts "clock: [llength $padding] delay buffers of the builder below the gates taken out"

# Above the gates the builder pads each gate and the clock switch to its own
# estimate of the tree below them. In run 13 this put four buffers ahead of
# the top gate and 30 ahead of the switch's clk input, which then saw the
# edge at 1,280 ps against 235 ps on its axil_clk input. All of that padding
# is taken out, and the groups are brought together by measured delay below.
set padding {}
foreach clock_name {clk axil_clk} {
    set port [get_full_name [get_property [get_clocks $clock_name] sources]]
    foreach buffer [buffers_below [[$block findBTerm $port] getNet]] {
        if {[string match delaybuf_* [$buffer getName]]} { lappend padding [$buffer getName] }
    }
}
foreach name [lsort -unique $padding] { bypass_buffer [$block findInst $name] }
puts "clock: [llength [lsort -unique $padding]] delay buffers of the builder above the gates taken out"

# Below each unit gate copy the builder puts a root buffer ahead of its two
# leaf buffers, one stage more than 16 flops need. The root buffer is taken
# out, and the copy drives the leaf buffers itself.
set roots {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clk_ctrl.* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
    set leaves 0
    set others 0
    foreach iterm [[[[lindex $loads 0] findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr leaves } else { incr others }
    }
    if {$leaves && !$others} { lappend roots [lindex $loads 0] }
}
foreach buffer $roots { bypass_buffer $buffer }
estimate_parasitics -placement
puts "clock: [llength $roots] root buffers below unit gate copies taken out"

# ----------------------------------------------------------------------------
# Latency of the top groups against the tiles
# ----------------------------------------------------------------------------

# Clock pins of flops and banks below a net, through clock buffers and gates.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
        }
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] in {A CLK} && $output ne ""} {
                lappend sinks {*}[clock_sinks $output]
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins {property arrival_max_rise}} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] $property]}] }
    return [expr {$sum / [llength $pins]}]
}

proc register_pins {pins} {
    global block
    lmap pin $pins {expr {[[[$block findInst [file dirname $pin]] getMaster] isBlock] ? [continue] : $pin}}
}

# The tile's flops see the edge at its clock pin plus the view's insertion
# delay, taken here as the middle of its minimum and maximum at SS.
set channel [open [dict get $tile_libs SS]]
set text [read $channel]
close $channel
set tree_paths {}
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
            $text -> value]} {
        error "no ${kind}_clock_tree_path in the SS tile view"
    }
    lappend tree_paths $value
}
set tile_insertion [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]

set tile_pins [lmap index {0 1 2 3 4 5 6 7} {set index u_tile$index/clk}]
set top_pins  [clock_sinks [[[$block findInst u_clk_ctrl.u_top_gate] findITerm GCLK] getNet]]
set axil_pins [clock_sinks [[[$block findInst u_clk_ctrl.u_axil_gate] findITerm GCLK] getNet]]
set top_pins  [register_pins $top_pins]
set tile_mean [expr {[mean_arrival $tile_pins] + $tile_insertion}]
puts [format "clock: tile flops %.1f ps (insertion %.1f), top group %.1f ps, register domain %.1f ps at SS" \
    $tile_mean $tile_insertion [mean_arrival $top_pins] [mean_arrival $axil_pins]]

# Every group is brought to the latest mean: the top group, each tile's
# flops (its pin plus the view's insertion delay) and the register domain,
# which samples the core registers directly. The tile ports are budgeted for
# 30 ps between the top's tree and the tile's. The delay goes ahead of each
# group's gate. All pins of one step are delayed together, with one
# parasitic estimate a round, since an estimate of the top takes most of a
# minute. The first round adds one buffer to each pin to measure its delay
# per buffer, and later rounds add whole buffers for 85% of what is left,
# until every mean is within its tolerance (15 ps unless given) of the goal.
# A long chain placed in one round grew by more than its measured step once
# legalized, and the root domain overshot by up to 157 ps in a trial.
# A pin that starts within its tolerance gets no buffer in a later round: in
# run 16, tile 6's pin started 9 ps inside its tolerance, moved out of it by
# the load of its neighbours' new buffers, and a buffer took it 14.5 ps past
# the goal.
proc delay_clock_pins {goals} {
    global clock_delay_buffer
    set added {}
    set start {}
    set step {}
    dict for {pin goal} $goals {
        lassign $goal sinks target tolerance property
        if {$tolerance eq ""} { set tolerance 15.0 }
        if {$property eq ""} { set property arrival_max_rise }
        dict set start $pin [mean_arrival $sinks $property]
        dict set added $pin 0
        dict set step $pin 0.0
        if {[dict get $start $pin] >= $target - $tolerance} { dict set added $pin -1 }
    }
    for {set round 0} {$round < 5} {incr round} {
        set changed 0
        dict for {pin goal} $goals {
            lassign $goal sinks target tolerance property
            if {$tolerance eq ""} { set tolerance 15.0 }
            if {$property eq ""} { set property arrival_max_rise }
            if {[dict get $added $pin] < 0} continue
            set mean [mean_arrival $sinks $property]
            if {$mean >= $target - $tolerance} continue
            set count 1
            if {[dict get $step $pin] > 5.0} {
                set count [expr {max(1, int(floor((0.85 * ($target - $mean) + 10.0) / [dict get $step $pin])))}]
            }
            set name [regsub -all {[^A-Za-z0-9]} $pin _]
            for {set i 0} {$i < $count} {incr i} {
                dict incr added $pin
                insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pin] \
                    -buffer_name clock_delay_${name}_[dict get $added $pin] -net_name clock_delay_${name}_[dict get $added $pin]
            }
            set changed 1
        }
        if {!$changed} break
        estimate_parasitics -placement
        dict for {pin goal} $goals {
            lassign $goal sinks target tolerance property
            if {$property eq ""} { set property arrival_max_rise }
            if {[dict get $added $pin] > 0} {
                set shown [expr {([mean_arrival $sinks $property] - [dict get $start $pin]) / [dict get $added $pin]}]
                if {$shown > 5.0} { dict set step $pin $shown }
            }
        }
    }
    dict for {pin goal} $goals {
        lassign $goal sinks target tolerance property
        if {$property eq ""} { set property arrival_max_rise }
        puts [format "clock: %2d delay buffers ahead of %s, sinks from %.1f to %.1f ps against %.1f" \
            [expr {max(0, [dict get $added $pin])}] $pin [dict get $start $pin] [mean_arrival $sinks $property] $target]
    }
}

# Branches below the top and register domain gates, such as the builder's
# register and macro trees. The builder's padding between them is gone, so
# the shallower branch is brought to the deeper one here.
proc balance_branches {gate} {
    global block
    set net [[[$block findInst $gate] findITerm GCLK] getNet]
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
        }
        if {$output eq ""} continue
        set sinks [register_pins [clock_sinks $output]]
        if {[llength $sinks]} { dict set branches "[$inst getName]/[[$iterm getMTerm] getName]" $sinks }
    }
    set deepest 0.0
    dict for {pin sinks} $branches { set deepest [expr {max($deepest, [mean_arrival $sinks])}] }
    set goals {}
    dict for {pin sinks} $branches { dict set goals $pin [list $sinks $deepest] }
    return $goals
}
delay_clock_pins [dict merge [balance_branches u_clk_ctrl.u_top_gate] [balance_branches u_clk_ctrl.u_axil_gate]]

# Unit gates whose flops see the edge well before the top group's mean are
# delayed to it. In run 13 the bank lanes' copies reached their flops at
# 942 ps against a mean of 1,026 ps, and those flops hold port registers,
# whose clocks must stay near the mean. A later gate also leaves more of
# the cycle to its enable.
set top_mean [mean_arrival $top_pins]
set gate_goals {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clk_ctrl.* [$inst getName]]} continue
    set sinks [register_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]
    if {[llength $sinks] && [mean_arrival $sinks] < $top_mean - 20.0} {
        dict set gate_goals [$inst getName]/CLK [list $sinks $top_mean 10.0]
    }
}
delay_clock_pins $gate_goals

# The register domain's clock passes the switch on axil_clk in func and
# capture and on clk in shift. The switch's two clock inputs are brought to
# the same arrival, so the delay ahead of the domain's gate serves both
# modes. In run 13 the clk input saw the edge 1,045 ps after the axil_clk
# input, and every chain into the domain missed shift hold by about that.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set switch_cell [clock_driver [[[$block findInst u_clk_ctrl.u_axil_gate] findITerm CLK] getNet]]
while {[string match BUF* [[$switch_cell getMaster] getName]]} {
    set switch_cell [clock_driver [[$switch_cell findITerm A] getNet]]
}
set switch_inputs {}
foreach iterm [$switch_cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin "[$switch_cell getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { dict set switch_inputs $pin $arrival }
}
if {[dict size $switch_inputs] != 2} {
    error "clock switch [$switch_cell getName] has clock inputs {[dict keys $switch_inputs]}, not two"
}
lassign [lsort -real -stride 2 -index 1 $switch_inputs] early_pin early late_pin late
delay_clock_pins [dict create $early_pin [list [list $early_pin] $late 5.0]]

set target [mean_arrival $top_pins]
foreach index {0 1 2 3 4 5 6 7} {
    set target [expr {max($target, [mean_arrival [list u_tile$index/clk]] + $tile_insertion)}]
}
puts [format "clock: groups brought to %.1f ps at SS" $target]
# The tile pins take half a delay buffer's step as their tolerance here too,
# since the step below brings every pin to the latest one: in run 18 a
# tolerance of 10 ps sent tile 5 from 14.6 ps below the goal to 30.8 ps above
# it, the other pins followed it, and the tiles' flops saw the edge 34 ps
# after the top group's.
set goals [dict create u_clk_ctrl.u_top_gate/CLK [list $top_pins $target]]
foreach index {0 1 2 3 4 5 6 7} {
    dict set goals "u_clk_ctrl.g_tile_gate\\\[$index\\\].u_gate/CLK" [list [list u_tile$index/clk] \
        [expr {$target - $tile_insertion}] 22.0]
}
dict set goals u_clk_ctrl.u_axil_gate/CLK [list $axil_pins $target]
delay_clock_pins $goals
detailed_placement
estimate_parasitics -placement

# The tile goals above leave each pin anywhere from 10 ps ahead of the goal
# to as late as its own path, and in run 15b tiles 0, 1, 4 and 5 saw the edge
# 34 to 38 ps before tiles 2, 3 and 7. The skew between phase groups is the
# skew between their tile pins, and groups 3 to 0 ended 697.5 ps apart at SS
# against 700. Each pin is therefore brought to the latest tile pin, within
# about half a delay buffer's step, so that no pin overshoots it by more.
# One buffer moved a tile pin by 42.8 and 43.8 ps in run 16, where a
# tolerance of 18 ps sent tiles 3 and 7 from 20 ps below the latest pin to
# 22 ps above it; they then launched the worst paths into the result merge.
# The tolerance is half that step.
set latest_tile 0.0
foreach index {0 1 2 3 4 5 6 7} {
    set latest_tile [expr {max($latest_tile, [mean_arrival [list u_tile$index/clk]])}]
}
set tile_goals {}
foreach index {0 1 2 3 4 5 6 7} {
    dict set tile_goals "u_clk_ctrl.g_tile_gate\\\[$index\\\].u_gate/CLK" [list [list u_tile$index/clk] $latest_tile 22.0]
}
puts [format "clock: tile pins brought to the latest, %.1f ps at SS" $latest_tile]
delay_clock_pins $tile_goals
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root domain
# ----------------------------------------------------------------------------

# The root-domain flops stand at the reset port, in clk_ctrl and beside each
# gate (its enable register). They are cut by location into groups of at
# most 30 um, each behind a buffer of its own. A single buffer for each half
# of the die drove enable registers up to 280 um apart at 85.6 ps of
# clock-pin slew at TT (run 12).
proc tree_above {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend nets {*}[tree_above [[$inst findITerm Y] getNet]]
    }
    return $nets
}

proc net_arrival {net {property arrival_max_rise}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
        }
    }
    return 0.0
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [$bterm getFirstPinLocation] 1 2]
    }
    return {0 0}
}

proc split_by_span {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || max($span_x, $span_y) <= $span} { return [list $sinks] }
    set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_by_span [lrange $sorted $half end] $span]]
}

set root_sinks {}
foreach pin $root_domain {
    lassign [[$block findInst [file dirname $pin]] getLocation] x y
    lappend root_sinks [list $pin $x $y]
}

# Groups within 80 um of each other share one delay chain, which ends in a
# buffer that drives their group buffers. The chains hang on the builder's
# tree, never on another group's delay chain, whose goal they would upset.
set root_tree {}
foreach net [tree_above $root_net] {
    set driver [clock_driver $net]
    if {$driver ne "NULL" && [regexp {^(clock_delay|tile_)} [$driver getName]]} continue
    lappend root_tree $net
}

proc centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1] / double([llength $sinks])}]
        set y [expr {$y + [lindex $sink 2] / double([llength $sinks])}]
    }
    return [list $x $y]
}

set groups {}
foreach group [split_by_span $root_sinks [expr {30 * $dbu}]] {
    lappend groups [list $group {*}[centroid $group]]
}
set regions [split_by_span $groups [expr {80 * $dbu}]]

foreach region $regions {
    lassign [centroid $region] x y
    set source $root_net
    set best 1e12
    foreach net $root_tree {
        if {[net_arrival $net] > $target - 200.0} continue
        set location [driver_location $net]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set source $net
        }
    }
    foreach group $region {
        foreach sink [lindex $group 0] {
            regexp {^(.*)/([^/]+)$} [lindex $sink 0] -> inst_name term_name
            [[$block findInst $inst_name] findITerm $term_name] connect $source
        }
    }
    puts "clock: [llength $region] root-domain groups near ([expr {round($x / $dbu)}], [expr {round($y / $dbu)}]) um\
        from [$source getName]"
}

# Pins joined to a net by hand leave the estimate stale, and insert_buffer
# then stops with EST-0104, so the estimate is made between the two steps.
estimate_parasitics -placement

# insert_buffer appends a number to each name, so every buffer is found as
# the driver of its first sink.
set root_goals {}
set number 0
foreach region $regions {
    set group_buffers {}
    set flops {}
    foreach group $region {
        lassign $group sinks x y
        set pins [lmap sink $sinks {lindex $sink 0}]
        insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap pin $pins {get_pins $pin}] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name clock_root_$number -net_name clock_root_$number
        incr number
        regexp {^(.*)/([^/]+)$} [lindex $pins 0] -> inst_name term_name
        lappend group_buffers [[clock_driver [[[$block findInst $inst_name] findITerm $term_name] getNet]] getName]/A
        foreach pin $pins {
            if {![string match ICG* [[[$block findInst [file dirname $pin]] getMaster] getName]]} { lappend flops $pin }
        }
    }
    lassign [centroid $region] x y
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap pin $group_buffers {get_pins $pin}] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_root_$number -net_name clock_root_$number
    incr number
    set head [clock_driver [[[$block findInst [file dirname [lindex $group_buffers 0]]] findITerm A] getNet]]
    if {[llength $flops]} { dict set root_goals [$head getName]/A [list $flops $target] }
}
estimate_parasitics -placement
delay_clock_pins $root_goals
detailed_placement

# ----------------------------------------------------------------------------
# Leaf skew
# ----------------------------------------------------------------------------

# Each leaf below the top and register gates whose flops see the edge more
# than 20 ps ahead of the groups' goal is delayed to it. In run 15b no leaf
# was, and the early capture edge at the result merge came from the derate
# on the unshared clock paths. A net that drives buffers or gates beside its
# flops is left, since its delay would move the leaves below it too.
proc leaf_nets {net} {
    set leaves {}
    set flops 0
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[[$iterm getMTerm] getName] in {A CLK} && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
                set branches 1
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
            set flops 1
        }
    }
    if {$flops && !$branches} { lappend leaves $net }
    return $leaves
}

set leaf_goals {}
foreach gate {u_clk_ctrl.u_top_gate u_clk_ctrl.u_axil_gate} {
    foreach net [leaf_nets [[[$block findInst $gate] findITerm GCLK] getNet]] {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || [string match u_clk_ctrl.* [$driver getName]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend sinks [$inst getName]/CLK
            }
        }
        if {[mean_arrival $sinks] < $target - 20.0} {
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            dict set leaf_goals [$driver getName]/$input [list $sinks $target 10.0]
        }
    }
}
puts "clock: [dict size $leaf_goals] leaves more than 20 ps ahead of [format %.1f $target] ps"
delay_clock_pins $leaf_goals
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------

# The builder's clusters are at most $cluster_diameter um across, but a leaf
# can still collect far flops: in run 15b clknet_leaf_214_top_clk_regs drove
# 12 flops over 130 um, and three of them saw 78.2 ps of clock-pin slew at TT
# against 60 in sign-off. The flops of a leaf wider than 60 um are cut by
# location into groups of at most 30 um. The group nearest the leaf's driver
# stays on it, and every other group gets a copy of the driver at its centre,
# driven from the driver's own input net, so that its flops keep the leaf's
# depth. The copy's net takes a name of its own, since a Verilog netlist
# cannot hold a net and a cell of one name (run 16's final netlist stopped
# every yosys reader). A leaf whose driver hangs on a clock gate is left: a trial on run
# 15b's placement that cut all 37 leaves wider than 30 um, those below unit
# gates among them, gave a worst hold of -185.7 ps before repair against
# -94.3 ps, and its worst hold path ran through a unit gate's copy that now
# drove more buffers.
set leaf_copies 0
foreach gate {u_clk_ctrl.u_top_gate u_clk_ctrl.u_axil_gate} {
    foreach net [leaf_nets [[[$block findInst $gate] findITerm GCLK] getNet]] {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set feeder [clock_driver [[$driver findITerm A] getNet]]
        if {$feeder eq "NULL" || ![string match BUF* [[$feeder getMaster] getName]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {[llength [split_by_span $sinks [expr {60 * $dbu}]]] < 2} continue
        set groups [split_by_span $sinks [expr {30 * $dbu}]]
        lassign [$driver getLocation] driver_x driver_y
        set nearest 0
        set best 1e18
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [centroid [lindex $groups $i]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $i
            }
        }
        set input [[$driver findITerm A] getNet]
        for {set i 0} {$i < [llength $groups]} {incr i} {
            if {$i == $nearest} continue
            set group [lindex $groups $i]
            lassign [centroid $group] x y
            set name clock_leaf_copy_$leaf_copies
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            set output [odb::dbNet_create $block ${name}_clock]
            $output setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $output
            foreach sink $group { [lindex $sink 0] connect $output }
            $copy setLocation [expr {round($x)}] [expr {round($y)}]
            $copy setPlacementStatus PLACED
            incr leaf_copies
        }
        puts "clock: [$net getName] cut into [llength $groups] groups of flops"
    }
}
puts "clock: $leaf_copies copies of leaf drivers for far flops"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------

# A bank's clock pin lies at its far end, about 90 um from the spine. The
# banks get a branch of their own below the top gate: a root buffer beside
# the gate drives one buffer for each bank at the spine's edge below its
# pin. Delay buffers ahead of each bank's buffer bring the bank 55 to 75 ps
# ahead of the earliest flop that drives its inputs at SS, which is the
# bank's 50 ps hold with its 10% derate. The wire to the pin barely scales
# with the corner, so the lead at FF is smaller, and hold repair covers what
# the controller's clock-to-output leaves. A lead of 65 ps at FF became
# 130 to 230 ps at SS in a trial and cost the address inputs up to 200 ps of
# setup. Hung on a shared leaf net, bank 0 saw the edge 74 ps after its
# flops at FF with 368 ps of slew (run 13), and hung on nets of the flops'
# own tree, the banks' long wires slowed the top group by 75 ps.

# Flops whose outputs reach a net through at most a few gates.
proc fanin_flops {net depth} {
    global fanin_seen
    if {[dict exists $fanin_seen [$net getName]]} { return {} }
    dict set fanin_seen [$net getName] 1
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            lappend flops $inst
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend flops {*}[fanin_flops [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $flops
}

set top_clock [[[$block findInst u_clk_ctrl.u_top_gate] findITerm GCLK] getNet]

set upper_foot [[$block getDieArea] yMax]
set lower_top  [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    if {[$box yMin] > $die_middle_y} { set upper_foot [expr {min($upper_foot, [$box yMin])}] }
    if {[$box yMax] < $die_middle_y} { set lower_top  [expr {max($lower_top, [$box yMax])}] }
}

set bank_lead   55.0
set bank_goals  {}
set bank_flops  {}
set bank_places {}
dict for {name old_net} $banks {
    set bank [$block findInst $name]
    set fanin_seen {}
    set drivers {}
    foreach iterm [$bank getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend drivers {*}[fanin_flops [$iterm getNet] 6]
    }
    set flop_pins {}
    foreach inst [lsort -unique $drivers] {
        if {[[$inst findITerm CLK] getNet] ne "NULL"} { lappend flop_pins [$inst getName]/CLK }
    }
    if {![llength $flop_pins]} { error "no clocked flop drives $name" }
    dict set bank_flops $name $flop_pins
    set goal [expr {[tcl::mathfunc::min {*}[lmap pin $flop_pins {get_property [get_pins $pin] arrival_max_rise}]] \
        - $bank_lead - 10.0}]

    set pin_box [[$bank findITerm clk] getBBox]
    set x [expr {[$pin_box xMin] - 4 * $dbu}]
    set y [expr {[$pin_box yMin] > $die_middle_y ? $upper_foot - 3 * $dbu : $lower_top + 2 * $dbu}]
    dict set bank_places $name [list $x $y $goal]
}

# The goals are all read before any bank joins the gate's net, whose load
# would otherwise move the flops that the later goals are read from.
dict for {name place} $bank_places { [[$block findInst $name] findITerm clk] connect $top_clock }
estimate_parasitics -placement
dict for {name place} $bank_places {
    lassign $place x y goal
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name bank_clock -net_name bank_clock
}

# The bank branch fans out through a buffer for each half of the die and one
# for each column of two banks at the spine's middle. A single root buffer
# driving all eight banks' buffers over 527 um of wire gave 372 ps of slew at
# the far banks once routed (run 14).
proc bank_fanout {inputs name} {
    global block clock_root_buffer
    set xs {}
    set ys {}
    foreach pin $inputs {
        lassign [[$block findInst [file dirname $pin]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}]
    set y [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap pin $inputs {get_pins $pin}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name
    return [[clock_driver [[[$block findInst [file dirname [lindex $inputs 0]]] findITerm A] getNet]] getName]/A
}

set die_middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set columns {}
dict for {name place} $bank_places {
    set buffer [clock_driver [[[$block findInst $name] findITerm clk] getNet]]
    dict lappend columns [lindex $place 0] [$buffer getName]/A
}
set halves {}
dict for {x inputs} $columns {
    dict lappend halves [expr {$x < $die_middle_x}] [bank_fanout $inputs bank_column]
}
set half_inputs [lmap {side inputs} $halves {bank_fanout $inputs bank_half}]
lassign [[$block findInst u_clk_ctrl.u_top_gate] getLocation] x y
insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap pin $half_inputs {get_pins $pin}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name bank_root -net_name bank_root
estimate_parasitics -placement

dict for {name place} $bank_places {
    set buffer [clock_driver [[[$block findInst $name] findITerm clk] getNet]]
    dict set bank_goals [$buffer getName]/A [list [list $name/clk] [lindex $place 2] 10.0]
}
delay_clock_pins $bank_goals
detailed_placement
estimate_parasitics -placement

set bank_report [open $reports/bank_clocks.txt w]
puts $bank_report [format "%-16s %10s %10s %10s %10s %10s" bank "bank SS" "flops SS" "bank FF" "flops FF" "slew SS"]
dict for {name flop_pins} $bank_flops {
    set bank_pin [get_pins $name/clk]
    puts $bank_report [format "%-16s %10.1f %10.1f %10.1f %10.1f %10.1f" $name \
        [get_property $bank_pin arrival_max_rise] \
        [tcl::mathfunc::min {*}[lmap pin $flop_pins {get_property [get_pins $pin] arrival_max_rise}]] \
        [get_property $bank_pin arrival_min_rise] \
        [tcl::mathfunc::min {*}[lmap pin $flop_pins {get_property [get_pins $pin] arrival_min_rise}]] \
        [get_property $bank_pin slew_max]]
}
close $bank_report

check_placement -verbose

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# constraints read only once the tree exists.
read_flow_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------

set gate_report [open $reports/gate_enables.txt w]
puts $gate_report [format "%-36s %-40s %10s %10s" gate register "gate SS" "reg SS"]
foreach inst [$block getInsts] {
    if {![string match u_clk_ctrl.* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} continue
    set register [enable_register $inst]
    if {$register eq ""} continue
    puts $gate_report [format "%-36s %-40s %10.1f %10.1f" [$inst getName] [$register getName] \
        [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] \
        [get_property [get_pins [$register getName]/CLK] arrival_max_rise]]
}
close $gate_report

# ----------------------------------------------------------------------------
# Tile clocks and phase groups
# ----------------------------------------------------------------------------

# Tile t shifts in phase t mod 4 and the top's own flops in phase 0. The
# same tile master gives every copy the same insertion delay, so the skew
# between adjacent phase groups is the skew between their tile pins.
set tile_report [open $reports/tile_clocks.txt w]
puts $tile_report [format "%-16s %6s %12s %12s" pin phase "SS (ps)" "FF (ps)"]
foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_tile$index/clk]
    set arrival_ss($index) [get_property $pin arrival_max_rise]
    set arrival_ff($index) [get_property $pin arrival_min_rise]
    puts $tile_report [format "%-16s %6d %12.1f %12.1f" u_tile$index/clk [expr {$index % 4}] \
        $arrival_ss($index) $arrival_ff($index)]
}
puts $tile_report ""
puts $tile_report [format "tile insertion at SS    %8.1f ps" $tile_insertion]
puts $tile_report [format "tile flops, mean at SS  %8.1f ps" [expr {[mean_arrival $tile_pins] + $tile_insertion}]]
puts $tile_report [format "top group, mean at SS   %8.1f ps (%d pins)" [mean_arrival $top_pins] [llength $top_pins]]
puts $tile_report [format "register domain at SS   %8.1f ps (%d pins)" [mean_arrival $axil_pins] [llength $axil_pins]]

# Each tile pin of a phase group against each of the next group's, the
# later pin less the earlier. What falls below zero comes off the stagger.
foreach corner {ss ff} {
    set least ""
    foreach {earlier later} {0 1 1 2 2 3 3 0} {
        foreach first [list $earlier [expr {$earlier + 4}]] {
            foreach second [list $later [expr {$later + 4}]] {
                set lead [expr {[set arrival_${corner}($second)] - [set arrival_${corner}($first)]}]
                if {$least eq "" || $lead < [lindex $least 0]} { set least [list $lead $first $second] }
            }
        }
    }
    puts $tile_report [format "adjacent groups at %s   %8.1f ps, tile %d to tile %d" [string toupper $corner] {*}$least]
}
close $tile_report

# The balanced tree is kept, and the worst paths ahead of repair are
# reported, since repair can take longer than the tree.
file mkdir $build_dir/cts
write_db $build_dir/cts/balanced.odb
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/setup_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Where the tree leaves more than a thousand endpoints short, the misses lie
# in its structure (gate enables that see the edge early), and a full repair
# ran for over an hour without closing them. Repair then works on the worst
# path of each endpoint only.
set short_endpoints [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1001 -endpoint_path_count 1]]
set tns_share [expr {$short_endpoints > 1000 ? 0 : 100}]
puts "clock: $short_endpoints or more endpoints short before repair, TNS share $tns_share%"
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer" -repair_tns $tns_share
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_top_stage cts
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt

file mkdir $build_dir/cts
write_db $build_dir/cts/tme_top.odb
