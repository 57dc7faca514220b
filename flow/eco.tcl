source flow/common.tcl
source flow/post_place.tcl
read_db [stage_db final]
set ::clock_tree_built 1
set corners {slow fast}
load_corners func $corners
set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set reports build/eco/reports

foreach corner $corners {
    read_spef -corner $corner build/final/mip_lane.spef
}
report_corners $reports before $corners

# A round only runs where the extracted layout misses setup or hold, or
# breaks a slew, capacitance or fanout limit.
set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 \
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] \
    || [sta::max_fanout_violation_count]}]
if {!$misses} {
    puts "eco: nothing to repair"
    write_db [stage_db eco]
    write_def build/eco/mip_lane.def
} else {
    # cells as they stand
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # repair on the extracted parasitics
    # Port buffers fixed at their pins are released for repair (ODB-0359
    # otherwise), and only those that repair resized stay free for the
    # legalizer.
    set port_buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "FIRM"} continue
        $inst setPlacementStatus PLACED
        lappend port_buffers [$inst getName]
    }
    remove_fillers
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
    read_sdc constraints/mip_lane_func.sdc

    # Only new and resized cells may move, so every other cell is locked for
    # the legalizer and released after it.
    set locked {}
    set released {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set resized [expr {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
        switch -- [$inst getPlacementStatus] {
            PLACED {
                if {!$resized} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            FIRM {
                if {$resized} {
                    $inst setPlacementStatus PLACED
                    lappend released $inst
                }
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $released {
        $inst setPlacementStatus FIRM
    }
    foreach name $port_buffers {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus FIRM }
    }

    # wires of every net on a new, resized or moved cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets rerouted"

    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    # One iteration routes the changed nets; the routing stage's iterations
    # are bounded for the same reason (flow/route.tcl).
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 1 -verbose 1
    puts "eco: [drt::detailed_route_num_drvs] violations after detailed route"
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
    write_db [stage_db eco]
    write_def build/eco/mip_lane.def

    # timing after the round
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef build/eco/mip_lane.spef
    foreach corner $corners {
        read_spef -corner $corner build/eco/mip_lane.spef
    }
    report_corners $reports after $corners
    puts [slvt_share]
}
