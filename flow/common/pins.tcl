# ============================================================================
# pins.tcl                      Ports by query and pins along an edge
# ============================================================================

# Port names that match the patterns, in pattern order, bus bits ascending.
proc ports_matching {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {![string match $pattern $name] || $name in $found} continue
            set index -1
            regexp {\[(\d+)\]$} $name -> index
            lappend group [list [regsub {\[\d+\]$} $name ""] $index $name]
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
            lappend found [lindex $entry 2]
        }
    }
    return $found
}

# Places the named pins on one layer along a straight edge of the tile, spread
# evenly over the free tracks between from and to (um along the edge). inside
# is the side of the edge that the tile lies on (up, down, left or right), and
# edge is the edge's x (left, right) or y (up, down) in um. Tracks that would
# touch a supply strap on the same layer are skipped.
proc place_pins_along {names layer_name inside edge from to {length 0.4}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set unit [$block getDbUnitsPerMicron]
    set width [$layer getWidth]
    set clearance [expr {$width / 2 + [$layer getSpacing]}]
    set depth [expr {round($length * $unit)}]
    set edge [expr {round($edge * $unit)}]
    set grid [$block findTrackGrid $layer]
    set across [expr {$inside in {up down}}]
    set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]

    # straps on this layer, as intervals along the edge
    if {$inside in {up right}} {
        set reach [list $edge [expr {$edge + $depth}]]
    } else {
        set reach [list [expr {$edge - $depth}] $edge]
    }
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$across} {
                    set span [list [$box xMin] [$box xMax]]
                    set depth_span [list [$box yMin] [$box yMax]]
                } else {
                    set span [list [$box yMin] [$box yMax]]
                    set depth_span [list [$box xMin] [$box xMax]]
                }
                if {[lindex $depth_span 1] < [lindex $reach 0] || [lindex $depth_span 0] > [lindex $reach 1]} continue
                lappend straps $span
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < round($from * $unit) || $track > round($to * $unit)} continue
        set blocked 0
        foreach span $straps {
            if {$track + $clearance > [lindex $span 0] && $track - $clearance < [lindex $span 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $track
        }
    }

    set count [llength $names]
    if {$count > [llength $free]} {
        error "[llength $free] free $layer_name tracks for $count pins between $from and $to um"
    }
    set spread [expr {$count > 1 ? double([llength $free] - 1) / ($count - 1) : 0}]
    set middle [expr {($inside in {up right} ? $edge + $depth / 2.0 : $edge - $depth / 2.0) / $unit}]
    set thickness [expr {double($width) / $unit}]
    for {set i 0} {$i < $count} {incr i} {
        set track [expr {double([lindex $free [expr {round($i * $spread)}]]) / $unit}]
        if {$across} {
            place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $track $middle] \
                -pin_size [list $thickness $length]
        } else {
            place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $middle $track] \
                -pin_size [list $length $thickness]
        }
    }
}
