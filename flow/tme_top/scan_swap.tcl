# ============================================================================
# scan_swap.tcl                 Scan flops and test enables of the top
# ============================================================================

# Only flops behind the top group gate or the register domain gate shift, on
# shift_clk0. The gates of clk_ctrl keep their tied test enable, since their
# functional enables make the shift phases, and every other gate behind them
# passes the clock while se is high.
set block [ord::get_db_block]
set enable_net [$block findNet $scan_enable_net]
if {$enable_net eq "NULL"} { error "no scan enable net $scan_enable_net" }

# The gate or port at the root of a clock pin, through inferred gates.
proc clock_root {inst} {
    global scan_clock_roots
    while 1 {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
        if {[$driver getName] in $scan_clock_roots || [$driver findITerm GCLK] eq "NULL"} {
            return [$driver getName]
        }
        set inst $driver
    }
}

proc excluded {name} {
    global scan_exclude
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# DFFHQN and SDFH differ in their pins, so each flop is rebuilt under its own
# name. Both give QN = !D in function, so only SI and SE are new.
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    if {[clock_root $inst] ni $scan_clock_roots || [excluded $name]} {
        incr plain
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block \
        [[ord::get_db] findMaster [dict get $kit_scan_map $drive]_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set opened 0
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [$inst getName] in $scan_clock_roots} continue
    if {[clock_root $inst] ni $scan_clock_roots} continue
    set test [$inst findITerm SE]
    $test disconnect
    $test connect $enable_net
    incr opened
}

puts "scan swap: $swapped flops swapped, $plain left plain, $opened gates opened by $scan_enable_net"
if {$swapped == 0} { error "no flop was swapped for a scan flop" }
