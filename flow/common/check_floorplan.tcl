# ============================================================================
# check_floorplan.tcl           Placed level against floorplan and scan rules
# ============================================================================

# the level's settings and its placed database
source $::env(CHECK_SETUP)
source [file dirname [info script]]/area.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc layer_above {name limit} {
    set tech [ord::get_db_tech]
    return [expr {[[$tech findLayer $name] getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]}]
}

set notch [lmap value $notch_box {expr {round($value * $unit)}}]
set top_layer [lindex $tile_layers end]

# ----------------------------------------------------------------------------
# Utilization of the L core
# ----------------------------------------------------------------------------

foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} {
        fail "row [$row getName] enters the notch"
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    } elseif {[overlaps [$inst getBBox] $notch]} {
        fail "[$inst getName] lies in the notch"
    }
}
set areas [core_areas]
set rows_area [dict get $areas rows]
set cells_area [dict get $areas cells]
set utilization [expr {100 * $cells_area / $rows_area}]
lassign $utilization_pct low high
puts [format "check_floorplan: L core %.1f um2, cells %.1f um2, utilization %.1f%%" \
    $rows_area $cells_area $utilization]
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro [$inst getName] is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unjoined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type || ![llength [$net getSWires]]} {
            incr unjoined
            if {$unjoined <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type grid"
            }
        }
    }
}
if {$unjoined > 10} {
    fail "[expr {$unjoined - 10}] more supply pins are not on their grid"
}

# ----------------------------------------------------------------------------
# Wires and layers
# ----------------------------------------------------------------------------

foreach layer_range [list $signal_layers $clock_layers] {
    if {[layer_above [lindex [split $layer_range -] end] $top_layer]} {
        fail "routing layers $layer_range reach above $top_layer"
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[overlaps $box $notch]} {
                fail "supply wire of [$net getName] on [[$box getTechLayer] getName] in the notch"
            }
            if {[layer_above [[$box getTechLayer] getName] $top_layer]} {
                fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [$wire getGeometry] {
        if {[$box isVia]} continue
        if {[overlaps $box $notch]} {
            fail "wire of [$net getName] in the notch"
        }
        if {[layer_above [[$box getTechLayer] getName] $top_layer]} {
            fail "wire of [$net getName] on [[$box getTechLayer] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "pin $name is not placed"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_layer || [overlaps $box $notch]} {
                    fail "supply pin $name on [[$box getTechLayer] getName] at [$box xMin] [$box yMin]"
                }
            }
        }
        continue
    }
    foreach {pattern layer axis position from to} $pin_edges {
        if {[string match $pattern $name]} break
    }
    set edge [expr {round($position * $unit)}]
    set from [expr {round($from * $unit)}]
    set to [expr {round($to * $unit)}]
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} {
                fail "pin $name on [[$box getTechLayer] getName], not $layer"
            }
            if {$axis eq "x"} {
                set touches [expr {[$box xMin] == $edge || [$box xMax] == $edge}]
                set inside [expr {[$box yMin] >= $from && [$box yMax] <= $to}]
            } else {
                set touches [expr {[$box yMin] == $edge || [$box yMax] == $edge}]
                set inside [expr {[$box xMin] >= $from && [$box xMax] <= $to}]
            }
            if {!$touches || !$inside} {
                fail "pin $name at [$box xMin] [$box yMin] is off its edge ($axis = $position)"
            }
            if {[overlaps $box $notch]} {
                fail "pin $name lies in the notch"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers and inverters.
proc loads_of {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# Driver of a net, looking back through buffers and inverters.
proc source_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
}

set lengths {}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain has no input"
        continue
    }
    set first [loads_of [$port getNet]]
    if {[llength $first] != 1 || [[[lindex $first 0] getInst] getMaster] ne [[ord::get_db] findMaster $kit_lockup]} {
        fail "chain $chain does not start with a $kit_lockup lockup latch"
        continue
    }
    set latch [[lindex $first 0] getInst]
    set clock [source_of [[$latch findITerm CLK] getNet]]
    if {$clock eq "" || [$clock getName] ne $scan_clock} {
        fail "lockup latch [$latch getName] is not on the $scan_clock clock"
    }

    set length 0
    set net [[$latch findITerm Q] getNet]
    set ended 0
    while {!$ended} {
        set next {}
        foreach load [loads_of $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$ended && ![llength $next]} break
        if {[llength $next] != 1 || $ended} {
            fail "chain $chain forks or breaks after $length flops"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained [$inst getName]]} {
            fail "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}

if {[llength $lengths] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "check_floorplan: $scan_chains chains of $shortest to $longest flops"
    if {$longest == 0 || $longest - $shortest > 0.05 * $longest} {
        fail "chain lengths $shortest to $longest differ by more than 5%"
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master] && ![dict exists $chained $name]} {
        fail "scan flop $name is in no chain"
    }
    if {[string match DFF* $master]} {
        set skipped 0
        foreach pattern $scan_skip {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {!$skipped} {
            fail "flop $name was not swapped for a scan flop"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
