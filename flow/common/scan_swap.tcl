# ============================================================================
# scan_swap.tcl                 Plain flops to scan flops, test enables
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# DFFHQN and SDFH differ in their pins, so each flop is rebuilt under its own
# name rather than given a new master.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }

    set scan [$db findMaster [dict get $kit_scan_map $plain]_ASAP7_75t_$vt]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties SE low. In shift every gate must pass the clock whatever its
# functional enable, so SE follows the scan enable.
set gates 0
foreach inst [$block getInsts] {
    set test [$inst findITerm SE]
    if {$test eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
    $test disconnect
    $test connect $enable_net
    incr gates
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept, $gates clock gates on $scan_enable"
foreach name $kept {
    puts "scan swap: kept $name"
}
