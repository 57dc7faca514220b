# Kit views of one corner, common to the timing checks

set kit $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256}

proc check_env {name check} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "$check: $name is not set"
        puts "$check: FAIL"
        exit 1
    }
    return $::env($name)
}

proc check_file {path check} {
    if {![file exists $path]} {
        puts "$check: missing $path"
        puts "$check: FAIL"
        exit 1
    }
    return $path
}

proc read_lefs {} {
    read_lef $::kit/lef/asap7_tech_1x_201209.lef
    read_lef $::kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $::kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $::kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
    foreach sram $::srams {
        read_lef $::kit/lef/$sram.lef
    }
}

# The SRAM views exist at one typical corner only, so every corner reads
# them and their figures are estimates.
proc read_corner_libs {corner} {
    if {$corner ni {SS TT FF}} {
        error "unknown corner '$corner', expected SS, TT or FF"
    }
    # RVT: the ECO's hold swaps
    foreach vt {LVT SLVT RVT} {
        read_liberty $::kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $::kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $::kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $::kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach sram $::srams {
        read_liberty $::kit/lib/NLDM/$sram.lib
    }
}

# extracted parasitics when a SPEF is given, else an estimate from placement
proc load_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
        return "SPEF [file tail $spef]"
    }
    source $::kit/setRC.tcl
    # The kit's clock wire estimate is 51 ohm/um, but the flow plans and
    # estimates the tree on M5 at about 19 ohm/um, so the check does too.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "estimated from placement"
}
