# ============================================================================
# kit.tcl                       ASAP7 views, corners and cell classes
# ============================================================================

set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set kit_lib   $kit_dir/lib/NLDM
set kit_site  asap7sc7p5t
set tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef

# threshold flavours, primary first, unless the level names its own
if {![info exists kit_vts]} {
    set kit_vts {R L}
}

# ----------------------------------------------------------------------------
# Views by corner and flavour
# ----------------------------------------------------------------------------

proc kit_vt_name {vt} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
}

proc kit_libs {corner {vts ""}} {
    global kit_lib kit_vts
    if {$vts eq ""} {
        set vts $kit_vts
    }
    set files {}
    foreach vt $vts {
        set name [kit_vt_name $vt]
        foreach group {AO OA SIMPLE} {
            lappend files $kit_lib/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
        }
        lappend files $kit_lib/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
        lappend files $kit_lib/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    return $files
}

proc kit_seq_lib {corner vt} {
    global kit_lib
    return $kit_lib/asap7sc7p5t_SEQ_[kit_vt_name $vt]_${corner}_nldm_220123.lib
}

proc kit_cell_lefs {{vts ""}} {
    global kit_dir kit_vts
    if {$vts eq ""} {
        set vts $kit_vts
    }
    set files {}
    foreach vt $vts {
        lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

set primary_vt [lindex $kit_vts 0]

# DFFHQx4 is the only flop with Q, and it has no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Repair keeps the lockup latch at its own size and flavour.
set kit_repair_dont_use [concat $kit_dont_use {DHLx2_* DHLx3_* DHLx1_ASAP7_75t_L DHLx1_ASAP7_75t_SL}]

set kit_tie_hi      [list TIEHIx1_ASAP7_75t_$primary_vt H]
set kit_tie_lo      [list TIELOx1_ASAP7_75t_$primary_vt L]
set kit_buffer      [list BUFx2_ASAP7_75t_$primary_vt A Y]
set kit_tap         TAPCELL_ASAP7_75t_$primary_vt
set kit_clock_gate  ICGx1_ASAP7_75t_R
set kit_lockup      DHLx1_ASAP7_75t_R
set kit_port_driver BUFx2_ASAP7_75t_R
set kit_fillers     [lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    set cell ${cell}_ASAP7_75t_$primary_vt
}]

# plain flop and its scan replacement, by drive
set kit_scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
