# ============================================================================
# place_global.tcl              Global placement and scan stitching of the top
# ============================================================================

source flow/tme_top/setup.tcl
read_db $build_dir/pdn/tme_top.odb
read_sdc constraints/tme_top/flow.sdc
set_parasitic_estimates
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Bank stand-ins
# ----------------------------------------------------------------------------

# Each bank lies inside its tile's box, and the placer adds both boxes to the
# fixed area, which then exceeds the core and gives a negative density. For
# global placement every bank takes a one-site copy of its views, with the
# same pins at the same offsets and the same arcs, so that its nets still
# pull from the notch. The copies are written here at run time.
set bank_cell [$db findMaster $bank_master]
set stub_name ${bank_master}_stub
set stub_lef  $build_dir/place/$stub_name.lef
set stub_lib  $build_dir/place/$stub_name.lib
file mkdir $build_dir/place

set channel [open $bank_lef]
set text [read $channel]
close $channel
regsub -all -line "^(MACRO|END) $bank_master\$" $text "\\1 $stub_name" text
regsub -line {^  SIZE .*$} $text "  SIZE 0.054 BY 0.270 ;" text
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
regsub {PROPERTYDEFINITIONS\n.*?END PROPERTYDEFINITIONS\n} $text "" text
regsub -all -line {^\s*PROPERTY .*$} $text "" text
set channel [open $stub_lef w]
puts $channel $text
close $channel

set channel [open $bank_lib]
set text [read $channel]
close $channel
regsub -all -line "^(library|cell)\\($bank_master\\)" $text "\\1($stub_name)" text
set channel [open $stub_lib w]
puts $channel $text
close $channel

read_lef $stub_lef
foreach corner $session_corners { read_liberty -corner $corner $stub_lib }
set stub_cell [$db findMaster $stub_name]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lassign [$inst getLocation] x y
    dict set banks [$inst getName] [list $x $y [$inst getOrient]]
    $inst setPlacementStatus PLACED
    $inst swapMaster $stub_cell
    if {[$inst getOrient] eq "MX"} {
        set y [expr {$y + [$bank_cell getHeight] - [$stub_cell getHeight]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Pins are already fixed at the spine ends, so placement starts with them.
set_placement_padding -global -left 1 -right 1
global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density

dict for {name place} $banks {
    lassign $place x y orient
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    $inst swapMaster $bank_cell
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/tme_top/scan_stitch.tcl

file mkdir $build_dir/place
write_db $build_dir/place/global.odb
