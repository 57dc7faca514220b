source flow/common.tcl
source flow/post_place.tcl
read_db [stage_db stitch]
set corners {slow fast}
load_corners func $corners
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]
set reports build/cts/reports

# SRAM clock pins off the tree
# The builder would give the six SRAMs a macro tree of their own, clocked
# apart from the registers that talk to them. They are taken off here and
# hung on the nearest register leaf once the tree stands.
set sram_clock {}
foreach inst [find_srams] {
    set iterm [$inst findITerm clk]
    dict set sram_clock [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# tree
# SLVT buffers and clusters of up to 30 sinks. On the stitched placement of
# commit 45dcf3f this took the port registers from 421-517 ps to 355-408 ps
# at SS, against 341-520 ps for all sinks with BUFx12 LVT and the default
# clusters. The SLVT buffers are about 1% of the cells.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
unset_dont_use BUFx24_ASAP7_75t_SL
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -balance_levels -distance_between_buffers 80 -dont_use_dummy_load -repair_clock_nets
set_dont_use $dont_use_cells
report_cts -out_file $reports/cts.txt

# SRAM clock pins onto the register tree
# A leaf qualifies when it reaches the SRAM's old clock net through clock
# buffers alone, so never from behind a unit clock gate.
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return $net }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
    return $net
}

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential] || [string match ICG* [$master getName]]} {
                incr others
            }
        }
    }
    if {$driver eq "" || $others || [[$driver getMaster] getName] ni $clock_buffers} continue
    set box [$driver getBBox]
    lappend leaves [list $net [[tree_root $net] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {name root} $sram_clock {
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net leaf_root leaf_x leaf_y
        if {$leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf of $root for $name" }
    $iterm connect $best
    puts [format "%s/clk on %s, %.1f um from its driver" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# constraints with the tree
set ::clock_tree_built 1
read_sdc constraints/mip_lane_func.sdc
# scan_en is left free during repair so that the shift paths (QN to SI)
# get their hold repair too. Shift mode holds every clock gate open, which
# OpenSTA would not time, and hold does not depend on the period.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_corners $reports pre_repair $corners

# repair at SS and FF
# SLVT is allowed from here on, for the cells that repair picks.
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
repair_design
# Setup repair works on the worst 5% of the failing endpoints. The placed
# netlist misses by more than a period in the transform units, which no
# repair at this stage closes, and a full pass would run for hours.
repair_timing -setup -setup_margin 0 -repair_tns 5 -verbose
repair_timing -hold -hold_margin 15 -verbose
legalize
optimize_mirroring
check_placement -verbose
global_connect
puts [slvt_share]
write_db [stage_db cts]

# timing with the SDC as written
read_sdc constraints/mip_lane_func.sdc
estimate_parasitics -placement
report_corners $reports cts $corners
report_clock_latency -clocks {core_clk cfg_clk} > $reports/clock_latency.txt
report_clock_skew -setup > $reports/clock_skew.txt
report_clock_skew -hold >> $reports/clock_skew.txt

# insertion at the port registers, rising edge at SS
# A port register reaches its pin through at most a few buffers and
# inverters, the port buffer among them.
proc chain_to_registers {net port forward depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            dict set ::port_regs [$inst getName] $port
        } elseif {$depth < 4 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            set next [$inst findITerm [expr {$forward ? "Y" : "A"}]]
            chain_to_registers [$next getNet] $port $forward [expr {$depth + 1}]
        }
    }
}
proc port_registers {} {
    set ::port_regs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $name in {core_clk cfg_clk scan_en core_rst_n cfg_rst_n}} continue
        chain_to_registers [$bterm getNet] $name [expr {[$bterm getIoType] eq "INPUT"}] 0
    }
    return $::port_regs
}
set latencies {}
set listing [open $reports/port_register_latency.txt w]
dict for {reg port} [port_registers] {
    set vertex [lindex [[get_pins "$reg/CLK"] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex ^ max]
    if {$path eq "NULL" || $path eq ""} continue
    set latency [$path arrival]
    set clock [expr {[regexp {^cfg_|^scan_(in|out)\[8\]} $port] ? "cfg_clk" : "core_clk"}]
    dict lappend latencies $clock [sta::time_sta_ui $latency]
    puts $listing [format "%-8s %-24s %-40s %.1f" $clock $port $reg [sta::time_sta_ui $latency]]
}
close $listing
dict for {clock values} $latencies {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "port registers on %s at SS: %d, insertion %.1f to %.1f ps, spread %.1f ps" \
        $clock [llength $values] $low $high [expr {$high - $low}]]
}
