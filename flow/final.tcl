source flow/common.tcl
source flow/post_place.tcl
source flow/pictures.tcl
read_db [stage_db route]
set ::clock_tree_built 1
set corners {slow fast}
load_corners func $corners
set reports build/final/reports

# database, DEF and netlists
# These are written ahead of extraction, which drops the router's patches.
global_connect
write_db [stage_db final]
write_def build/final/mip_lane.def
lappend physical_only FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
write_verilog -remove_cells $physical_only build/final/mip_lane.v
write_verilog -include_pwr_gnd build/final/mip_lane_power.v
save_pictures $reports/final

# extraction
# The kit has one set of rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef build/final/mip_lane.spef
foreach corner $corners {
    read_spef -corner $corner build/final/mip_lane.spef
}

# timing at SS and FF
report_corners $reports final $corners
report_clock_latency -clocks {core_clk cfg_clk} > $reports/clock_latency.txt
report_clock_skew -setup > $reports/clock_skew.txt
report_clock_skew -hold >> $reports/clock_skew.txt
report_design_area
puts [slvt_share]
