# ============================================================================
# shift.sdc                     Match tile timing in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The tile's clock gate passes one core clock pulse in every four, so the
# shift clock is high for half a core period (444.4 ps) of its 3555.6 ps.
create_clock -name shift_clk -period 3555.556 -waveform {0 444.444} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# ----------------------------------------------------------------------------
# Mode and variation
# ----------------------------------------------------------------------------

# Scan enable is high in shift, so every scan flop takes SI and every clock
# gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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
# Functional ports keep their functional budgets. The top's own flops shift
# in phase 0, which is never later than the tile's phase.
#
# Chains step up one phase (888.9 ps) or more at each tile, so the chain
# input settles at least 888.9 - 270 = 619 ps before the tile's edge opens the
# lockup latch. It is still given the ordinary 270 ps after the edge, which
# the latch absorbs by borrowing within its 444.4 ps pulse.
#
# The chain output feeds the next tile's lockup latch, which closes 888.9 +
# 444.4 = 1333.3 ps after this tile's edge at the earliest. Less 150 ps of
# wire, 30 ps of skew and 30 ps of latch setup, the output must settle by
# 1123 ps, an output delay of 3555.6 - 1123 = 2432 ps.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan chains
set_input_delay {*}$outside -max 270 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2432 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset and scan enable
set_input_delay {*}$outside -max 270 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]

# header interface
set header_in [get_ports {hdr_valid hdr_key[*] hdr_seq[*] hdr_horizon[*]}]
set_input_delay {*}$outside -max 270 $header_in
set_input_delay {*}$outside -min 0 $header_in
set_output_delay {*}$outside -max 330 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# result interface: the result merge takes 600 ps outside the tile (see
# the budget table of the functional constraints)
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
