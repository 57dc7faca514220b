source flow/common.tcl
source flow/post_place.tcl
source flow/sram_hold.tcl
source flow/long_nets.tcl
source flow/clock_leaves.tcl
source flow/pictures.tcl
read_db [stage_db cts]
set ::clock_tree_built 1
set corners {slow fast}
load_corners func $corners
set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]
set reports build/groute/reports

# The legalizer is set up once here, on the legal placement of the clock
# tree stage, because insert_buffer asks it for a legal site and crashes
# (SIGFPE in dpl) when nothing has started it in the session.
legalize

# layers
# Signals stay on M2 to M6, and M1 carries only the cells' own pins. The
# clock starts at M4, as its wire estimate assumes M5.
set_routing_layers -signal M2-M6 -clock M4-M6

set_global_routing_layer_adjustment M2-M6 0.25

# global route
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose} message]} {
    write_db build/groute/global_failed.odb
    save_pictures $reports/global_failed 1
    error "global route: $message"
}
write_db build/groute/global.odb
save_pictures $reports/global 1

# Detailed routing takes hours at this size, so it starts only from a
# global route that is close to closing (5% of the core period). Repair on
# global route parasitics is slow and moves little, so it is only tried
# within 10%.
estimate_parasitics -global_routing
# The SDC is not read again before the repair. Read here, after the
# estimate, its port budgets took as reference the register nearest the
# mean arrival, and the first hold round put in 219 buffers instead of 157.
# 64 nets made by the repair ran through the north-west corner, where the
# clock tree stage had already put about 570 hold buffers on the stream
# inputs, and the incremental pass after the repair stopped on congestion
# there (runs/26). Without this read the stage passed on the same
# clock tree database (run 29b, runs/29). The clock tree stage reads the SDC
# after its estimate and repairs the port paths against that reference.
report_corners $reports global $corners
set period [get_property [get_clocks core_clk] period]
set worst [sta::worst_slack -max]
if {$worst < -0.10 * $period} {
    error [format "route: setup WNS %.1f ps at global route, detailed routing not started" $worst]
}

# clock leaves
# Two rounds at 45 ps on run 19's global route took the clock pins over
# sign-off's 60 ps at TT from 69 (worst 107.8 ps) to none (45.4 ps), and
# left the latest register where it was.
for {set round 1} {$round <= 2} {incr round} {
    if {[split_slow_clock_leaves 45 $round] == 0} break
}
# Routed with sign-off's SPEF at TT, run 24's 797 leaves came out at most
# 1.094 times their slew here at SS, so a pin over 50 ps here may end over
# sign-off's 60 ps at TT. Such pins are listed. The stage stops only on a pin
# over 60 ps, which no routing brings back under the limit. On run 33 two
# leaves kept 17 pins at 50.4 to 56.3 ps after both rounds, and swapping
# their drivers for BUFx24 moved them by under 1 ps, so their slew is set by
# the leaf wires, and a stop there left no routed database for sign-off to
# judge.
set slow_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 50} {
        puts [format "clock leaves: %s at %.1f ps, over 50 ps" [get_full_name $pin] $slew]
        if {$slew > 60} { lappend slow_pins [get_full_name $pin] }
    }
}
if {$slow_pins ne {}} {
    error "clock leaves: [llength $slow_pins] clock pins over 60 ps at SS after the splits, first [lindex $slow_pins 0]"
}

# repair on global route parasitics
# Repair may move or resize a port buffer that the floorplan fixed at its
# pin (ODB-0359 on a FIRM instance), so the port buffers are released for
# repair and legalization and fixed again after.
set port_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    lappend port_buffers [$inst getName]
}
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::max_wire_length
# The worst 5% of the failing endpoints, as after the clock tree.
repair_timing -setup -setup_margin 0 -repair_tns 5
set_clock_uncertainty -hold 20 [sram_clock_pins]
repair_timing -hold -hold_margin 10
unset_clock_uncertainty -hold [sram_clock_pins]

# shift hops across clock leaves
# Six QN to SI hops in the forward transform missed hold at FF by up to
# 2.5 ps at sign-off on run 22, after this repair had left them 10 ps. Their
# flip-flops hang on different clock leaves, whose routed arrivals drift
# apart from this estimate. A scan flip-flop whose SI comes from a flip-flop
# on another leaf gets 10 ps more hold uncertainty (18 ps against the SDC's
# 8 ps) for a second round of hold repair.
proc scan_source {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set cross_leaf_pins {}
set scan_hops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} continue
    set source [scan_source $si_net]
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
    incr scan_hops
    if {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        lappend cross_leaf_pins [get_pins [$inst getName]/CLK]
    }
}
puts "shift hops: [llength $cross_leaf_pins] of $scan_hops cross clock leaves"
if {$scan_hops == 0} { error "shift hops: no scan flip-flop found" }
set_clock_uncertainty -hold 18 $cross_leaf_pins
repair_timing -hold -hold_margin 10
unset_clock_uncertainty -hold $cross_leaf_pins

# slew after hold repair
# Hold buffers load the scan chains' QN nets, and routing adds up to a
# quarter to the slew that global route estimates (run 19: 22 pins over at
# the end of this stage, 14 at SS after routing, worst 0.406 ns), so slew is
# repaired once more with margin. With 20% run 20 still ended with 17 scan
# enable pins in the forward transform at 0.335 ns at FF against 0.32 ns,
# so the margin is 30%.
repair_design -slew_margin 30 -max_wire_length $::max_wire_length
global_route -start_incremental
legalize
foreach name $port_buffers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus FIRM }
}
# Runs 25 and 26 stopped here on congestion (GRT-0232), so a failed pass
# keeps its database and pictures for the diagnosis.
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt} message]} {
    write_db build/groute/repair_failed.odb
    save_pictures $reports/repair_failed 1
    error "global route after repair: $message"
}
estimate_parasitics -global_routing

# hold on the repaired global route
# The hold rounds above run on estimates of the nets that the clock leaf
# splits and the repairs made, and the slew repair after them resizes and
# rebuffers. On run 32 the second round ended at +10.0 ps at FF and the
# stage ended at -13.0 ps, on QN to SI hops whose capture flip-flop hangs on
# a clock pad buffer, and those misses reached sign-off. A last round runs
# here on the global routes of every net, with the same uncertainties, and
# its changes are routed incrementally.
report_corners $reports global_rerouted $corners
global_route -start_incremental
set_clock_uncertainty -hold 20 [sram_clock_pins]
set_clock_uncertainty -hold 18 $cross_leaf_pins
repair_timing -hold -hold_margin 10
unset_clock_uncertainty -hold [sram_clock_pins]
unset_clock_uncertainty -hold $cross_leaf_pins
legalize
foreach name $port_buffers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus FIRM }
}
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt} message]} {
    write_db build/groute/hold_failed.odb
    save_pictures $reports/hold_failed 1
    error "global route after the last hold round: $message"
}
estimate_parasitics -global_routing
read_sdc constraints/mip_lane_func.sdc
report_corners $reports global_repaired $corners

# long nets
# Every signal net over max_wire_length (100 um) went through repair above.
# A load more than 120 um from its driver (pin centres) is one that the
# repair left unbuffered, which routing can take over sign-off's 0.32 ns
# slew limit (run 34: 150 um, 0.3296 ns at SS). The stage stops on any, after
# writing the list and the database for the diagnosis.
set long [long_nets 120]
set listing [open $reports/long_nets.txt w]
foreach entry $long { puts $listing [format "%-50s %.1f um" {*}$entry] }
close $listing
puts "long nets: [llength $long] signal nets with a load over 120 um from the driver"
if {$long ne {}} {
    write_db build/groute/long_nets_failed.odb
    error "long nets: [llength $long] nets left unbuffered, first [lindex $long 0]"
}
puts [slvt_share]
write_db [stage_db groute]

set worst [sta::worst_slack -max]
if {$worst < -0.05 * $period} {
    error [format "route: setup WNS %.1f ps after global route, detailed routing not started" $worst]
}
