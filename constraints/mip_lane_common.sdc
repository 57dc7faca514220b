# Shared by mip_lane_func.sdc and mip_lane_shift.sdc, which set mode,
# core_period, cfg_period and the scan budget before sourcing this file.
# Times in ps, capacitance in fF.

if {![info exists ::port_drivers]} {
    set ::port_drivers 1
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
}

# test mode
# scan_en selects the scan path and opens every unit clock gate, so it is
# held to its mode's value rather than timed as data.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical-only, so their arcs carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port electrical
# The Liberty views are written with port_drivers 0, because a timing model
# would otherwise count the input driver into every arc.
if {$::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

set stream_in [get_ports {str_in_valid str_in_data[*]}]
set stream_out [get_ports {str_out_valid str_out_data[*]}]
set decision_in [get_ports {dec_abort dec_abort_tag[*] dec_credit}]
set decision_out [get_ports {dec_valid dec_tag[*] dec_mode[*] dec_cost[*]}]
set control_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set control_out [get_ports {cfg_ack cfg_rdata[*]}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$mode eq "func"} {
    # Each half of the abutted stream path gets the 330 ps that its neighbour
    # assumes, so 943 - 330 = 613 ps stands outside.
    set_input_delay {*}$core_outside -max 613 $stream_in
    set_input_delay {*}$core_outside -min 0 $stream_in
    set_output_delay {*}$core_outside -max 613 $stream_out
    set_output_delay {*}$core_outside -min 0 $stream_out

    set_input_delay {*}$core_outside -max 615 $decision_in
    set_input_delay {*}$core_outside -min 0 $decision_in
    set_output_delay {*}$core_outside -max 615 $decision_out
    set_output_delay {*}$core_outside -min 0 $decision_out

    set_input_delay {*}$cfg_outside -max 1800 $control_in
    set_input_delay {*}$cfg_outside -min 0 $control_in
    set_output_delay {*}$cfg_outside -max 1800 $control_out
    set_output_delay {*}$cfg_outside -min 0 $control_out
} else {
    # Shift mode times only the scan ports. The functional ports are held
    # by the tester, and their 1.06 GHz budgets are the func mode's.
    set_input_delay {*}$core_outside -max 1800 [concat $stream_in $decision_in]
    set_input_delay {*}$core_outside -min 0 [concat $stream_in $decision_in]
    set_output_delay {*}$core_outside -max 1800 [concat $stream_out $decision_out]
    set_output_delay {*}$core_outside -min 0 [concat $stream_out $decision_out]
    set_input_delay {*}$cfg_outside -max 1800 $control_in
    set_input_delay {*}$cfg_outside -min 0 $control_in
    set_output_delay {*}$cfg_outside -max 1800 $control_out
    set_output_delay {*}$cfg_outside -min 0 $control_out
}

# Chains 0 to 7 run on core_clk and chain 8 on cfg_clk.
set_input_delay {*}$core_outside -max $scan_budget $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max $scan_budget $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$cfg_outside -max 1800 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 1800 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# core_rst_n and cfg_rst_n are asynchronous to both clocks and each enters a
# two-flop synchronizer in its own domain. Hold has no meaning at the first
# stage, but the wire to it keeps a bound of one period of its clock. The
# zero input delay only starts the path, which OpenSTA otherwise leaves out.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# cfg_clk and core_clk are asynchronous. The control handshake is four-phase
# through two-flop synchronizers, and address and data stay stable while the
# request is up, so hold across the crossing is void. Setup keeps a bound of
# one core period each way to hold the skew between bits of the held words.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
