# Kit views, libraries and stage paths shared by the flow's stages.

set design mip_lane
set kit $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256}

set lef_files [list \
    $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach sram $srams {
    lappend lef_files $kit/lef/$sram.lef
}

# SS views, LVT first
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram $srams {
    lappend slow_libs $kit/lib/NLDM/$sram.lib
}

# Cells kept from placement and repair. DFFHQx4 has no scan twin, and SLVT
# waits for timing repair after the clock tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}

set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L

proc stage_db {stage} {
    return build/$stage/mip_lane.odb
}

proc read_slow_libs {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc find_srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# wrapper name (u_line0) of an SRAM instance found by query
proc sram_wrapper {inst} {
    if {![regexp {(u_(weights[01]|line[01]|ctu|cand))[./]u_macro$} [$inst getName] -> wrapper]} {
        error "SRAM [$inst getName] matches no planned wrapper"
    }
    return $wrapper
}

proc load_timing {mode} {
    read_slow_libs
    source $::kit/setRC.tcl
    # The platform's clock wire estimate is 51 ohm/um. The tree will be
    # routed on M5 at about 19, as the clock plan says.
    set_wire_rc -clock -layer M5
    read_sdc constraints/mip_lane_$mode.sdc
}
