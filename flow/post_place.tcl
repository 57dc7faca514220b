# Liberty sets by corner, reports and legalization for the stages after placement

proc corner_libs {corner} {
    set code [dict get {slow SS typical TT fast FF} $corner]
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs \
            $::kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $::kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $::kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $::kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    # The SRAMs have one typical view, which serves every corner under the
    # SDC's 10% derate.
    foreach sram $::srams {
        lappend libs $::kit/lib/NLDM/$sram.lib
    }
    return $libs
}

# Several corners in one session are for repair and reports only. Views are
# written with one corner loaded, or the fast view takes the slow arcs.
proc load_corners {mode corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    source $::kit/setRC.tcl
    set_wire_rc -clock -layer M5
    read_sdc constraints/mip_lane_$mode.sdc
}

proc report_corners {reports tag corners} {
    report_worst_slack -max > $reports/${tag}_wns.txt
    report_tns > $reports/${tag}_tns.txt
    report_worst_slack -min > $reports/${tag}_whs.txt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/${tag}_setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${tag}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.txt
    foreach corner $corners {
        puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $tag $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Repair may resize a port buffer that the floorplan fixed at its pin, so
# the legalizer gets those buffers free and fixes them again after.
proc legalize {} {
    set released {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "FIRM"} continue
        $inst setPlacementStatus PLACED
        lappend released $inst
    }
    detailed_placement
    foreach inst $released {
        $inst setPlacementStatus FIRM
    }
}

# taps and fill, left out of the logical netlist
set physical_only {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
