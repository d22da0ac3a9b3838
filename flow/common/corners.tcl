# ============================================================================
# corners.tcl                   Liberty corners of a session
# ============================================================================

# A session may name its own corners first. Timing views are written with
# one corner loaded, since with several the fast view takes the slow
# clock-to-output.
if {![info exists session_corners]} {
    set session_corners {SS FF}
}

# The kit's Liberty files give output pins timing groups, and a few of its
# XOR cells have arcs at FF that SS lacks. Both are reported once per cell.
suppress_message STA 1212
suppress_message STA 1111

define_corners {*}$session_corners
foreach corner $session_corners {
    foreach file [kit_libs $corner] {
        read_liberty -corner $corner $file
    }
}
