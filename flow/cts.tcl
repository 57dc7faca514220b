source flow/common.tcl
source flow/post_place.tcl
source flow/sram_hold.tcl
source flow/long_nets.tcl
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

# unit clock gates cloned by placement
# One gate for a unit put 4,009 intake and 5,142 inverse transform registers
# four buffer levels below their gate, and the builder then delayed every
# other branch to match (design review C3). A gate with more than 700
# registers gets copies, on the same CLK, ENA and SE nets, each placed at the
# centre of its share of the registers; the shares come from halving the
# registers along their wider spread until none holds more than 700. On the
# stitched placement of run 19, with SS placement parasitics and the builder
# alone, the registers went from 333.0-407.4 ps to 311.9-367.2 ps (18 copies);
# a cap of 1,100 gave 386.6 ps and one of 500 gave 374.0 ps at the latest
# register.
set gate_register_cap 700

proc split_by_spread {sinks cap} {
    if {[llength $sinks] <= $cap} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide_x ? 1 : 2}] $sinks]
    set count [llength $sorted]
    set groups [expr {int(ceil(double($count) / $cap))}]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [split_by_spread [lrange $sorted 0 [expr {$cut - 1}]] $cap] \
                   [split_by_spread [lrange $sorted $cut end] $cap]]
}

set gate_copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $gate_register_cap} continue
    set index 0
    foreach group [split_by_spread $sinks $gate_register_cap] {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master "[$inst getName]_copy_$index"]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "GCLK" || [$iterm getNet] eq "NULL"} continue
                [$gate findITerm $pin] connect [$iterm getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $gate setPlacementStatus PLACED
        puts [format "clock gate %s: %d registers" [$gate getName] [llength $group]]
        incr index
    }
}
puts "clock gates: $gate_copies copies"
legalize

# tree
# SLVT buffers and clusters of up to 30 sinks. On the stitched placement of
# commit 45dcf3f this took the port registers from 421-517 ps to 355-408 ps
# at SS, against 341-520 ps for all sinks with BUFx12 LVT and the default
# clusters. The SLVT buffers are about 1% of the cells.
# The unit clock gates and their copies are the builder's macro sinks. Left
# to itself it drove them in clusters of four up to 168 um across; in pairs
# at most 60 um across, the registers of run 33's stitched placement went
# from 346.9-395.7 ps to 330.3-379.2 ps at SS after the pads, and the first
# pad round found 89 leaves to pad instead of 432.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# unit clock gates in SLVT
# Every gated register sees its clock through one gate, and the builder
# delays the free-running branches to match the gated ones. From run 34's
# stitched placement, SLVT gates (ICGx2_ASAP7_75t_SL, the same cell in the
# SLVT library) took the latest register from 392.7 to 376.1 ps at SS after
# the pads, on this stage's estimate, and hold repair from 4,241 to 2,344
# buffers.
set icg_swaps 0
foreach inst [$block getInsts] {
    if {![regexp {^(ICG.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr icg_swaps
}
puts "clock gates in SLVT: $icg_swaps"
unset_dont_use $clock_buffers
unset_dont_use BUFx24_ASAP7_75t_SL
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -balance_levels -distance_between_buffers 80 -dont_use_dummy_load -repair_clock_nets \
    -macro_clustering_size 2 -macro_clustering_max_diameter 60
set_dont_use $dont_use_cells
report_cts -out_file $reports/cts.txt

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# short leaves padded
# The builder balances the unit gates' subtrees to about 75 ps at SS, and the
# insertion and skew check also counts the SRAM clock pins. Each leaf whose
# registers see the clock more than 45 ps before the latest register gets a
# copy of its driver in front of those registers, in up to three rounds. On
# the stitched placement of run 19 a window of 60 ps took the registers from
# 333.0-407.4 ps to 347.4-407.4 ps at SS with 95 buffers. The window follows
# the skew budget of design review C2: 80 ps at SS for the register window
# and the SRAM clock lead together, where the SRAM pins are meant to lead
# their launching registers by about 30 ps at FF and so by about 35 ps at SS.
set ::clock_tree_built 1
read_sdc constraints/mip_lane_func.sdc
set pad_window 45.0
unset_dont_use $clock_buffers

proc register_clock_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}

# balancing delay buffers trimmed
# The builder puts delay buffers (delaybuf_*) in front of the shallower
# branches to match the deepest one. Where the latest register still hangs
# below such a buffer, the branch was delayed past the others, so the
# buffer closest to the register on that path is taken out, up to eight
# times, until the latest register's path holds none. With SLVT gates on
# run 34's stitched placement, two came out (delaybuf_5 and _6) and the
# latest register after the pads went from 376.1 to 372.8 ps at SS.
proc clock_path_insts {pin_name} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    set net [[$inst findITerm CLK] getNet]
    set path {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        lappend path $source
        set input [$source findITerm A]
        if {$input eq "NULL"} { set input [$source findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}
set trimmed 0
for {set trim 0} {$trim < 8} {incr trim} {
    estimate_parasitics -placement
    set arrivals [register_clock_arrivals]
    set latest_pin ""
    set latest -inf
    dict for {name arrival} $arrivals {
        if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
    }
    set delay_buffer ""
    foreach inst [clock_path_insts $latest_pin] {
        if {[string match delaybuf_* [$inst getName]]} { set delay_buffer $inst; break }
    }
    puts [format "delay buffer trim %d: latest %s at %.1f ps at SS, %s" $trim $latest_pin $latest \
        [expr {$delay_buffer eq "" ? "no delay buffer on its path" : "removing [$delay_buffer getName]"}]]
    if {$delay_buffer eq ""} break
    set in_net [[$delay_buffer findITerm A] getNet]
    set out_net [[$delay_buffer findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $delay_buffer} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    foreach bterm [$out_net getBTerms] { error "delay buffer trim: [$out_net getName] drives a port" }
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $out_net
    incr trimmed
}
puts "delay buffers trimmed: $trimmed"

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_clock_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early_pins {}
    dict for {name arrival} $arrivals {
        if {$arrival < $latest - $pad_window} {
            dict lappend early_pins [get_full_name [get_nets -of_objects [get_pins $name]]] $name
        }
    }
    puts [format "clock pads round %d: %d registers, %.1f to %.1f ps at SS, %d leaves to pad" $round \
        [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] $latest [dict size $early_pins]]
    if {[dict size $early_pins] == 0} break
    set count 0
    dict for {net_name names} $early_pins {
        set net [$block findNet $net_name]
        set driver [driver_of $net]
        if {$driver eq ""} { error "clock pads: no driver on $net_name" }
        set master [[[$driver getInst] getMaster] getName]
        if {$master ni $clock_buffers} { set master BUFx12f_ASAP7_75t_SL }
        lassign [[$driver getInst] getLocation] x y
        incr count
        insert_buffer -net $net_name -load_pins [get_pins $names] -buffer_cell $master \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_pad_${round}_$count -net_name clock_pad_net_${round}_$count
    }
    legalize
}
estimate_parasitics -placement
set arrivals [register_clock_arrivals]
puts [format "clock pads: registers at %.1f to %.1f ps at SS" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
set_dont_use $dont_use_cells

# SRAM clock pins onto the tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# free-running net whose arrival at FF lands the SRAM about 30 ps ahead of
# the earliest core_clk register that drives its inputs. Hung on the nearest
# leaf of the free-running register tree instead, an SRAM was clocked up to
# 90 ps after the gated registers that write it at FF, and hold repair put a
# dozen buffers on each of its inputs (run 12). Arrivals are in ps, as
# get_property gives them, and the estimate allows 0.25 ps/um of wire and
# 12 ps for the buffer at FF.
set ::clock_tree_built 1
estimate_parasitics -placement
# The SDC's port budgets take their reference pin from the clock arrivals
# when it is read, so it is read once the parasitics are in (runs/24).
read_sdc constraints/mip_lane_func.sdc
report_worst_slack -max

# root net, through clock buffers and, with gates 1, through clock gates
proc tree_root {net gates} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {!$gates} { return $net }
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
    return $net
}

# registers within a few logic levels ahead of an instance's inputs
proc launch_registers {inst} {
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen {}
    set registers {}
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                lappend registers $source
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return $registers
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tree_buffers [concat $clock_buffers BUFx24_ASAP7_75t_SL]
set candidates {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_min_rise]
    if {![string is double -strict $arrival]} continue
    lappend candidates [list $net [[tree_root $net 0] getName] $arrival {*}[centre [[$driver getInst] getBBox]]]
}

dict for {name root} $sram_clock {
    set inst [$block findInst $name]
    set launch inf
    foreach register [launch_registers $inst] {
        set clock_iterm [$register findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        if {[[tree_root [$clock_iterm getNet] 1] getName] ne $root} continue
        set arrival [get_property [get_pins [$register getName]/CLK] arrival_min_rise]
        if {[string is double -strict $arrival] && $arrival < $launch} { set launch $arrival }
    }
    if {$launch == inf} { error "no core_clk register drives $name" }
    set target [expr {$launch - 30.0}]

    lassign [centre [[$inst findITerm clk] getBBox]] x y
    # Drivers near the pin come first. The search widens until the estimate
    # is within 15 ps of the target, since the leaves beside the candidate
    # store's SRAM arrive 40 ps after it, which cost thousands of hold buffers
    # at its inputs (run 19).
    set best ""
    foreach reach {40 80 160 1000} {
        set best_score inf
        foreach candidate $candidates {
            lassign $candidate net net_root arrival net_x net_y
            if {$net_root ne $root} continue
            set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
            if {$distance > $reach} continue
            set estimate [expr {$arrival + 0.25 * $distance + 12.0}]
            set score [expr {abs($estimate - $target)}]
            if {$score < $best_score} {
                set best $candidate
                set best_score $score
            }
        }
        if {$best ne "" && $best_score <= 15.0} break
    }
    if {$best eq ""} { error "no free-running clock net of $root for $name" }
    lassign $best net net_root arrival net_x net_y
    # The buffer stands 3 um from the pin, towards the core, and is legalized
    # with the repair buffers.
    set wrapper [sram_wrapper $inst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${wrapper}_clock_buffer]
    set branch [odb::dbNet_create $block ${wrapper}_clock]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    [$inst findITerm clk] connect $branch
    set offset [expr {[$inst getOrient] eq "MY" ? 3 : -3}]
    $buffer setLocation [expr {$x + [ord::microns_to_dbu $offset]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk from %s through %s_clock_buffer, driver arrival %.1f ps at FF for a target of %.1f ps, %.1f um away" \
        $name [$net getName] $wrapper $arrival $target \
        [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]]
}

# constraints with the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/mip_lane_func.sdc
# scan_en is left free during repair so that the shift paths (QN to SI)
# get their hold repair too. Shift mode holds every clock gate open, which
# OpenSTA would not time, and hold does not depend on the period.
unset_case_analysis [get_ports scan_en]
report_corners $reports pre_repair $corners

# repair at SS and FF
# SLVT is allowed from here on, for the cells that repair picks.
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
# Nets over max_wire_length get buffers here, before hold repair loads them.
repair_design -max_wire_length $::max_wire_length
# Setup repair works on the worst 5% of the failing endpoints. The placed
# netlist misses by more than a period in the transform units, which no
# repair at this stage closes, and a full pass would run for hours.
repair_timing -setup -setup_margin 0 -repair_tns 5 -verbose
set_clock_uncertainty -hold 20 [sram_clock_pins]
repair_timing -hold -hold_margin 15 -verbose
unset_clock_uncertainty -hold [sram_clock_pins]
legalize
optimize_mirroring
check_placement -verbose
global_connect
puts [slvt_share]
write_db [stage_db cts]

# timing with the SDC as written
estimate_parasitics -placement
read_sdc constraints/mip_lane_func.sdc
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
