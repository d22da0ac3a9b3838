# ============================================================================
# flow.sdc                      Placement and repair constraints of the top
# ============================================================================

source constraints/tme_top/func.sdc

# The flow times and buffers the scan enable distribution, so the registered
# se is left free here. Held by case analysis, se would reach every scan flop
# unbuffered, and its slew would spoil the paths beside it.
unset_case_analysis [get_pins {se$_SDFF_PN0_/QN}]

# scan_en and the synchronized scan_mode are free as in capture, so the
# port's register and its paths into se, the quiet-window counter and the
# gate enable registers are repaired as sign-off times them, and the
# scan_mode register's loads get their slew repaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {scan_mode$_DFF_P_/QN}]

# The tiles' pins carry no slew limit, so long nets to them, such as the
# scan inputs from the east edge to tiles 0 and 4, would stay unbuffered.
set_max_transition 250 [current_design]

# The tiles' views time each input against a scalar check, made with no
# driver on the pin, and leave out the 5% derate of the tile's own clock and
# data paths behind it. Own flat timing on run 19's final layout read paths
# into tiles 55 to 83 ps worse than the views did (u_tile3/res_ready,
# u_tile0/rst_n, u_tile7/res_ready). The views limit the inputs' slew to
# 60 ps, and the flow keeps 60 ps of setup margin at the tiles' clock pins,
# the capture pins of every check at a tile input, above the mode
# constraints' 27 ps.
set_clock_uncertainty -setup [expr {27 + 60}] [get_pins u_tile*/clk]
