# ============================================================================
# repair.tcl                    Design repair steps shared by the top's stages
# ============================================================================

# The flow constraints hold scan_en and the synchronized scan_mode, and a
# held net gets no slew, so repair_design passed over both. In run 15b's
# sign-off, which judges slew on every net, the scan_mode register (a
# DFFHQNx1) drove its three loads, 200 um apart, with 495.9 ps of slew at SS
# against 320. The two are let free for the design repair and held again
# after it; timing repair still sees them held.
proc repair_design_free {args} {
    set held [list [get_pins {scan_mode$_DFF_P_/QN}] 1 [get_ports scan_en] 0]
    foreach {object value} $held { unset_case_analysis $object }
    repair_design {*}$args
    foreach {object value} $held { set_case_analysis $value $object }
}
