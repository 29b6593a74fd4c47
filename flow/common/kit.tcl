# ASAP7 kit files

if {[info exists ::env(PLATFORM_DIR)]} {
    set kit_dir $::env(PLATFORM_DIR)
} else {
    set kit_dir $::env(FLOW_HOME)/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Liberty by corner
# LVT comes first: it sets the units, and it carries every flop and clock
# buffer. SLVT adds only combinational cells and buffers for speed.
proc kit_liberty {corner} {
    global kit_lib_dir
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        if {$vt eq "LVT"} {
            lappend files $kit_lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
        }
    }
    return $files
}

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
    $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Macros
# The RAM views are typical only and serve every corner.
proc kit_macro_liberty {names} {
    global kit_lib_dir
    lmap name $names { file join $kit_lib_dir $name.lib }
}
proc kit_macro_lef {names} {
    global kit_lef_dir
    lmap name $names { file join $kit_lef_dir $name.lef }
}

# Cells kept out of the netlist
# Fractional drives crowd the pins. Only DFFHQNx1 to x3 stay as flops, since
# each has an SDFH twin with the same QN output for the scan swap.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFL* DFFASR* DHL* DLL*
}

# Named cells
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set kit_hold_buffer BUFx2_ASAP7_75t_L
# Fill comes in both flavors, because a gap beside SLVT cells takes SLVT fill.
set kit_fill_cells {}
foreach vt {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend kit_fill_cells ${name}_ASAP7_75t_$vt
    }
}
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules

# Spare cells
# A cluster holds two scan flops of the design's own kind, the gates that a
# small logic change needs, two buffer strengths and a hold delay cell, all
# LVT. The scan flop stands in for a flop with reset too, since no kit scan
# flop has a reset pin and the design resets its registers through logic at D.
set kit_spare_cells {
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    inv INVx1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    oa22 OA22x2_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    xnor2 XNOR2x1_ASAP7_75t_L
    buf2 BUFx2_ASAP7_75t_L
    buf4 BUFx4_ASAP7_75t_L
    delay HB1xp67_ASAP7_75t_L
}
set spare_tie_fanout 16
