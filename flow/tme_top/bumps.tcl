# ============================================================================
# bumps.tcl                     Bump array as feed points for sign-off
# ============================================================================

source flow/tme_top/config.tcl
set odb_file    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/pdn/tme_top.odb"}]
set output_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/power/bumps.toml"}]
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------------

# Bumps at 50 um pitch, centred on the die, VDD and VSS in a checkerboard.
# Each one feeds the M9 straps of its rail that run under its 16 um pad, at
# three points along each strap.
set pitch     50.0
set pad       16.0
set along     {-5.0 0.0 5.0}
set columns   [expr {int($die_w / $pitch)}]
set rows      [expr {int($die_h / $pitch)}]
set first_x   [expr {($die_w - ($columns - 1) * $pitch) / 2}]
set first_y   [expr {($die_h - ($rows - 1) * $pitch) / 2}]

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------

set m9 [[[ord::get_db] getTech] findLayer M9]
foreach rail {VDD VSS} {
    set straps($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lappend straps($rail) [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps($rail)]} { error "no M9 straps on $rail in $odb_file" }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

foreach rail {VDD VSS} { set points($rail) {} }
set bumps 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        set fed 0
        foreach strap $straps($rail) {
            lassign $strap strap_x bottom top
            if {abs($strap_x - $x) > $pad / 2} continue
            foreach offset $along {
                set point_y [expr {$y + $offset}]
                if {$point_y < $bottom || $point_y > $top} continue
                lappend points($rail) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                incr fed
            }
        }
        if {!$fed} { error [format "bump at %.1f %.1f has no $rail strap under its pad" $x $y] }
        incr bumps
    }
}

file mkdir [file dirname $output_file]
set out [open $output_file w]
puts $out "# ============================================================================"
puts $out [format "# %-29s Bump feed points, written by bumps.tcl" [file tail $output_file]]
puts $out "# ============================================================================"
puts $out ""
puts $out [format "# %d bumps at %.0f um pitch, pads of %.0f um, from %s" $bumps $pitch $pad $odb_file]
puts $out "\[power\]"
foreach rail {VDD VSS} {
    puts $out "sources.$rail = \["
    puts $out "    [join $points($rail) ",\n    "]"
    puts $out "\]"
}
close $out
puts [format "bumps: %d (%d x %d), %d VDD and %d VSS feed points in %s" $bumps $columns $rows \
    [llength $points(VDD)] [llength $points(VSS)] $output_file]
