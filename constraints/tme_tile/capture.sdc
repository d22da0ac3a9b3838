# ============================================================================
# capture.sdc                   Match tile timing in scan capture
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode and variation
# ----------------------------------------------------------------------------

# Scan enable is low during capture, so every scan flop takes its D input and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# Timing views are written with tile_views set and no driver, since the
# model would count the driver's delay into every arc of the clock port.
if {![info exists tile_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# A path across the tile edge has 888.9 - 27 = 861.9 ps at SS. The top takes
# the part outside the tile:
#
#   top register clock-to-Q into a buffered net              90 ps
#   spine wire, up to 300 um of repeated M7 at 0.5 ps/um    150 ps
#   skew between the top's tree and the tile's               30 ps
#   input from a top register                               270 ps
#
#   bank clock-to-output                                    240 ps
#   bank pin to tile pin, under 10 um of M4                  20 ps
#   skew between the bank's clock and the tile's             30 ps
#   input from the bank (ent_data)                          290 ps
#
#   spine wire                                              150 ps
#   top logic ahead of its register (claim queue)           120 ps
#   top register setup                                       30 ps
#   skew                                                     30 ps
#   output into the top                                     330 ps
#
#   spine wire, farthest tile to the result merge           150 ps
#   round robin of eight tile valids, as mapped             310 ps
#   top register setup, uncertainty and derate              110 ps
#   skew                                                     30 ps
#   result output into the top                              600 ps
#
# The round robin took nine levels, 310 ps at SS, from a tile valid to the
# arbiter's registers in run 16 of the top, against 120 ps in the line above,
# while the tile's result outputs left 192 ps of their 330 ps unused.
#
# Minimum delays are 0, so the top keeps its own hold margin on every path
# that crosses the edge.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and scan enable
set_input_delay {*}$outside -max 270 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]

# header interface
set header_in [get_ports {hdr_valid hdr_key[*] hdr_seq[*] hdr_horizon[*]}]
set_input_delay {*}$outside -max 270 $header_in
set_input_delay {*}$outside -min 0 $header_in
set_output_delay {*}$outside -max 330 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# result interface: the result merge takes 600 ps outside the tile, as in
# func, because capture runs the same paths at the full clock
set result_outside 600
set result_out [get_ports {res_valid res_match res_slot[*] res_seq[*] res_horizon[*]}]
set_output_delay {*}$outside -max $result_outside $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 270 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# entry interface, bank data
set_input_delay {*}$outside -max 290 [get_ports {ent_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ent_data[*]}]

# entry interface, bank controller
set entry_in [get_ports {ent_valid ent_pos[*] ent_last ent_scan_ack}]
set_input_delay {*}$outside -max 270 $entry_in
set_input_delay {*}$outside -min 0 $entry_in
set entry_out [get_ports {ent_scan_req ent_scan_top[*] ent_last_ready}]
set_output_delay {*}$outside -max 330 $entry_out
set_output_delay {*}$outside -min 0 $entry_out

# claim interface
set claim_out [get_ports {claim_valid claim_slot[*] claim_pending}]
set_output_delay {*}$outside -max 330 $claim_out
set_output_delay {*}$outside -min 0 $claim_out
set_input_delay {*}$outside -max 270 [get_ports claim_ready]
set_input_delay {*}$outside -min 0 [get_ports claim_ready]

# scan chains, idle in this mode but still timed as top register paths
set_input_delay {*}$outside -max 270 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
