source flow/common.tcl
source flow/post_place.tcl
read_db [stage_db pdn]
load_timing func
set_dont_use $dont_use_cells
set reports build/place/reports
set_routing_layers -signal M2-M6 -clock M2-M6

# stream forward register
# The port copy of the stream (u_stream.u_forward, 113 flip-flops) is held in
# a box in the north band, level with the stream pins, so that the 178 um from
# the west input pins to the east output pins is split between the input and
# the output half, each with 330 ps in the port budget. The detailed placer
# keeps every other cell out of the box, so it starts 12 um east of the
# middle, clear of the north pins' port buffers (x 70.6 to 97.3 um). Centred
# on the middle in run 33, it pushed 22 control port buffers more than 5 um
# from their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set forward_box [list [expr {$centre_x + 12 * $dbu}] [expr {[$core yMax] - 13 * $dbu}] \
    [expr {$centre_x + 32 * $dbu}] [$core yMax]]
set region [odb::dbRegion_create $block stream_forward]
odb::dbBox_create $region {*}$forward_box
set group [odb::dbGroup_create $region stream_forward]
foreach inst [$block getInsts] {
    if {[string match u_stream.u_forward/* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
    }
}
if {[llength [$group getInsts]] != 113} {
    error "stream forward register: [llength [$group getInsts]] flip-flops found, 113 expected"
}
puts [format "stream forward register: 113 flip-flops in %.1f %.1f %.1f %.1f" \
    {*}[lmap value $forward_box {expr {double($value) / $dbu}}]]

# global placement
# Timing-driven placement rebuffers the whole netlist at each of its iterations, which took about 45 minutes an
# iteration at 148,000 instances, so setup is repaired after the clock tree instead.
global_placement -density 0.62 -pad_left 1 -pad_right 1
global_connect
write_db build/place/global.odb
report_design_area

# The scan chains are stitched here in a later stage, by location and from
# the plan in build/scan/chain_plan.tsv, before the electrical repair.

# tie cells
# Synthesis keeps the carry-save trees as modules, so their constant inputs
# reach them through ports and one tie cell can drive over a thousand pins.
# Repair skips constant nets, so each load gets a tie cell of its own here.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# electrical repair and legalisation
estimate_parasitics -placement
repair_design

# setup repair with ideal clocks
# Synthesis leaves weak drivers on wide fanouts (a scan flip-flop's QN, INVx1
# and BUFx2 trees), which the electrical repair does not resize.
# Repair may resize a port buffer that the floorplan fixed at its pin, so
# legalize frees those buffers and fixes them again.
repair_timing -setup -setup_margin 0 -repair_tns 100
legalize
optimize_mirroring
check_placement -verbose
# buffers from the placer and from repair join the supply nets
global_connect
write_db [stage_db place]

# timing at SS, mode func
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/whs.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt
set worst [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $worst $tns [sta::worst_slack -min]]
