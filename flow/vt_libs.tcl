# RVT cells for the ECO's hold swaps
# No stage before the ECO uses RVT, so the stages' corner lists (corner_libs
# in flow/post_place.tcl) leave it out. The ECO, its second session and the
# views read the RVT LEF and Liberty with these procedures.

set rvt_lef $::kit/lef/asap7sc7p5t_28_R_1x_220121a.lef

proc rvt_libs {corner} {
    set code [dict get {slow SS typical TT fast FF} $corner]
    return [list \
        $::kit/lib/NLDM/asap7sc7p5t_AO_RVT_${code}_nldm_211120.lib.gz \
        $::kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz \
        $::kit/lib/NLDM/asap7sc7p5t_OA_RVT_${code}_nldm_211120.lib.gz \
        $::kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_${code}_nldm_211120.lib.gz \
        $::kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib]
}

# the RVT LEF, unless the database already holds it
proc read_rvt_lef {} {
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
        read_lef $::rvt_lef
    }
}

# RVT Liberty for each corner defined in the session
proc read_rvt_libs {corners} {
    foreach corner $corners {
        foreach lib [rvt_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}
