source flow/common.tcl
source flow/post_place.tcl
# The views are of the ECO's database. VIEW_STAGE=final writes them from
# the routed database before the ECO.
set source_stage eco
if {[info exists ::env(VIEW_STAGE)]} {
    set source_stage $::env(VIEW_STAGE)
}
read_db [stage_db $source_stage]
set ::clock_tree_built 1
set view $::env(VIEW)

if {$view eq "common"} {
    # abstract, netlist and SDC
    load_corners func slow
    write_abstract_lef -bloat_occupied_layers build/views/mip_lane.lef
    lappend physical_only FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    write_verilog -remove_cells $physical_only build/views/mip_lane.v
    write_sdc build/views/mip_lane.sdc
} else {
    # Liberty and SPEF of one corner
    # The model is read without the input drivers, which the SoC's own
    # drivers replace. Each corner has a session of its own, since with
    # several loaded every model takes the slow clock-to-output.
    set ::port_drivers 0
    set code [dict get {slow SS typical TT fast FF} $view]
    load_corners func $view
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef build/views/mip_lane_$code.spef
    read_spef build/views/mip_lane_$code.spef
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name mip_lane_$code build/views/mip_lane_$code.lib
    report_worst_slack -max
    report_worst_slack -min
}
