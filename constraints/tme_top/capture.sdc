# ============================================================================
# capture.sdc                   Capture mode constraints of the top
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axil_clk is clk / 2 from the same generator, rising with every other rising
# edge of clk, so the two are timed together. tck is asynchronous to both.
create_clock -name clk      -period 888.889  [get_ports clk]
create_clock -name axil_clk -period 1777.778 [get_ports axil_clk]
create_clock -name tck      -period 20000    [get_ports tap_tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: scan_mode is high, so every gate passes clk and the register
# domain keeps axil_clk. The scan enable port is left free, because the
# tester starts each change into shift from this mode, so its path into its
# register is timed against the port's budget, and that register's paths
# into se, the quiet-window counter and the gate enable registers in one
# cycle.

# scan_mode, the SCAN_CFG bit after its synchronizer in clk_ctrl, is high.
# Case analysis on the TAP register would not pass the synchronizer flops,
# so the value is set on the synchronized register's inverted output.
set_case_analysis 0 [get_pins {scan_mode$_DFF_P_/QN}]

# The register clock switch settles on axil_clk while se is low: a_on high,
# b_on low. Its select flops hold these values outside the quiet window,
# which case analysis on se cannot pass.
set_case_analysis 1 [get_pins -of_objects [get_nets u_clk_ctrl.u_axil_switch.a_on] -filter "direction == output"]
set_case_analysis 0 [get_pins -of_objects [get_nets u_clk_ctrl.u_axil_switch.b_on] -filter "direction == output"]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bank has only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Streams and scan enable (clk)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set stream_in  [get_ports -filter "direction == input"  {s_hdr_* s_ent_* m_res_*}]
set stream_out [get_ports -filter "direction == output" {s_hdr_* s_ent_* m_res_*}]

set_input_delay  {*}$outside -max 445 $stream_in
set_input_delay  {*}$outside -min 0   $stream_in
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0   $stream_out

set_input_delay  {*}$outside -max 445 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan enable distribution (clk)
# ----------------------------------------------------------------------------

# se, the registered scan_en and scan_mode, is free in this mode. It changes
# only with every gate closed for the 8-cycle quiet window, which the
# quiet_window assertion of clk_ctrl checks in every testbench run, so its
# fanout to the scan enables and the banks' chip enables is a multicycle
# path. Hold stays on the launch edge. Both counts are in cycles of clk, the
# launching clock, also toward the register domain's flops on axil_clk.
set se_register [get_cells {se$_SDFF_PN0_}]
set_multicycle_path -setup -start 8 -from $se_register
set_multicycle_path -hold -start 7 -from $se_register

# The register clock switch samples se in a two-flop synchronizer on each
# of its clocks, whose output is gated off for the quiet window, so the
# first stages are held to one clk period like the other synchronizer
# inputs, and hold is not checked on them.
set switch_inputs [get_pins {u_clk_ctrl.u_axil_switch.a_meta*/D u_clk_ctrl.u_axil_switch.b_meta*/D}]
set_max_delay 888.889 -ignore_clock_latency -to $switch_inputs
set_false_path -hold -to $switch_inputs

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------

# Chains carry no function here. The tester holds scan_in steady and reads
# scan_out only in shift, so the chain ports get a token outside delay of
# 100 ps. Paths through them are still bounded by the cycle, which keeps
# the wires from the east edge to tiles 0 and 4 buffered.
set_input_delay  {*}$outside -max 100 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# AXI4-Lite (axil_clk)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival axil_clk]
set axil_in  [get_ports -filter "direction == input"  s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$outside -max 800 $axil_in
set_input_delay  {*}$outside -min 0   $axil_in
set_output_delay {*}$outside -max 800 $axil_out
set_output_delay {*}$outside -min 0   $axil_out

# ----------------------------------------------------------------------------
# TAP (tck)
# ----------------------------------------------------------------------------

# 40% of the TCK period both ways. tap_tdo and tap_tdo_en change on the
# falling edge of tck.
set outside [at_mean_arrival tck]

set_input_delay  {*}$outside -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$outside -min 0    [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max 8000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$outside -min 0    [get_ports {tap_tdo tap_tdo_en}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and axil_rst_n are asynchronous and each enters a two-flop
# synchronizer, so only a bound within one period of its clock is kept.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1777.778 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# tap_trst_n clears the TAP asynchronously and is released while tck is
# quiet, so it is bounded like a TAP input.
set_max_delay 8000 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# ----------------------------------------------------------------------------
# Crossings between tck and clk
# ----------------------------------------------------------------------------

# SCAN_CFG enters clk through two-flop synchronizers in clk_ctrl, and the
# STATUS fields enter tck through the TAP's own. Each bit is held to one clk
# period so that a field's bits arrive within one sampling cycle, and hold
# is not checked between the unrelated clocks.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
