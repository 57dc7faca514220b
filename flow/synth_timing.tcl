# Setup at SS on a synthesized netlist, unplaced, with ideal clocks
source flow/common.tcl
foreach lef $lef_files { read_lef $lef }
read_slow_libs
read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/mip_lane_func.sdc
source $::kit/setRC.tcl
set_dont_use $dont_use_cells

proc setup_line {step} {
    puts [format "%s: %s, setup WNS %.1f ps, TNS %.1f ps at SS, unplaced, ideal clocks" \
        [file tail $::env(NETLIST)] $step [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Synthesis leaves fanouts of a hundred unbuffered, so the netlist is read as
# it stands, after repair_design and after repair_timing. With no placement
# the wires have no length, so every figure is optimistic.
setup_line "as synthesized"
repair_design
setup_line "after repair_design"
repair_timing -setup -setup_margin 0 -max_passes 200
setup_line "after repair_timing"
report_checks -path_delay max -fields {fanout} -digits 1
