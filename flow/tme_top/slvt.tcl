# ============================================================================
# slvt.tcl                      SLVT views of the last repair stage
# ============================================================================

# The top's stages up to the threshold swaps read RVT and LVT views only, so
# that no repair reaches for SLVT. The last repair stage (eco_last.tcl) swaps
# cells on the paths that still miss setup for their SLVT twins, and it and
# every later session that reads its database load the SLVT views: the cell
# abstracts once, into the database, and the Liberty of each session corner.
# Sourced after setup.tcl and read_db.
proc read_slvt_views {} {
    global kit_vts session_corners
    set lef [kit_cell_lefs SL]
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
    foreach corner $session_corners {
        foreach file [kit_libs $corner SL] {
            read_liberty -corner $corner $file
        }
    }
    if {"SL" ni $kit_vts} {
        lappend kit_vts SL
    }
}
