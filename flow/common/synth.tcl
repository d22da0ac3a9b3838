# ============================================================================
# synth.tcl                     Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import
source [file dirname [info script]]/kit.tcl

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

foreach file [kit_libs SS] {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

read_slang --top $top --ignore-assertions {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

synth -top $top -flatten -run :fine

# ----------------------------------------------------------------------------
# Generic mapping
# ----------------------------------------------------------------------------

# No adder map: ABC builds faster carry logic from gates than FAx1 and HAxp5.
synth -top $top -run fine: -noabc
opt -purge

# register names survive into the netlist
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The test enable is tied low here and joined to scan_en when the flops are
# swapped for scan flops, so that shift clocks every gated register.
clockgate -pos $kit_clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN)

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set dont_use {}
foreach pattern $kit_dont_use {
    lappend dont_use -dont_use $pattern
}

dfflibmap -liberty [kit_seq_lib SS $primary_vt] {*}$dont_use
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

set liberty {}
foreach file [kit_libs SS] {
    lappend liberty -liberty $file
}

set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $kit_port_driver 0]"
# four buffer inputs, as the kit's own flow assumes
puts $channel "set_load 3.898"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use \
    -D $::env(SYNTH_PERIOD) -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_hi -locell {*}$kit_tie_lo
insbuf -buf {*}$kit_buffer

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $reports/check.txt check
tee -o $reports/stat.txt stat {*}$liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
