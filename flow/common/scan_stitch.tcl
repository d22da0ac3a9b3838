# ============================================================================
# scan_stitch.tcl               Scan chains by location, lockup latches
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $kit_lockup]
set buffer_master [$db findMaster [lindex $kit_buffer 0]]
set clock_net [[$block findBTerm $scan_clock] getNet]

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc port_location {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are taken in bands of ten rows, west to east and back, from the south
# edge up, and the run is cut into chains whose lengths differ by one at most.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set report [open $scan_report w]
puts $report [format "%-6s %6s %10s  %-40s %s" chain flops inverting first last]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lmap entry [lrange $flops $first $last] {lindex $entry 2}]

    # The lockup latch, transparent while the tile clock is high, sits at the
    # chain's input pin. Outside shift it still borrows from a long input
    # wire, and its output has a whole cycle to reach the first flop.
    set input_name "scan_in\[$chain\]"
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    $latch setLocation {*}[port_location [$block findBTerm $input_name]]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect [port_net $block $input_name]
    [$latch findITerm CLK] connect $clock_net
    set link [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $link

    # flop to flop, QN into SI
    foreach inst $members {
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
    }

    # output through a port buffer
    set name "scan_out\[$chain\]"
    set out_net [port_net $block $name]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [[$driver getInst] getMaster] eq $buffer_master} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $link
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        $buffer setLocation {*}[port_location [$block findBTerm $name]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $link
        [$buffer findITerm Y] connect $out_net
    }

    set length [llength $members]
    puts $report [format "%-6d %6d %10s  %-40s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Ties left without loads
# ----------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set used 1
        } else {
            odb::dbNet_destroy $net
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

puts "scan stitch: $count flops in $scan_chains chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}], $removed idle ties removed"
