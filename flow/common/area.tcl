# ============================================================================
# area.tcl                      Row area and cell area of a level
# ============================================================================

# Areas in um2 as a dict: rows (the core, whatever its outline) and cells
# (every instance but fillers).
proc core_areas {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    set square [expr {double($unit) * $unit}]
    return [dict create rows [expr {$rows / $square}] cells [expr {$cells / $square}]]
}
