source flow/common.tcl
source flow/post_place.tcl
read_db [stage_db place]
load_timing func
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M2-M6

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $port_buffer]

# chain plan
set plan [open build/scan/chain_plan.tsv]
gets $plan
set members {}
while {[gets $plan line] >= 0} {
    lassign [split $line \t] chain clock scan_in scan_out name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain plan names $name, which is not in the design" }
    dict lappend members $chain $inst
}
close $plan

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first stage of a synchronizer (sync_cell's meta flop) never drives a
# scan output, so that the crossing check sees no port on a metastable node.
proc first_stage {inst} {
    # Flattened names join levels with '/' or '.', as synthesis left them.
    return [regexp {(^|[/.])u_[^/.]*sync[^/.]*[/.]meta\$} [$inst getName]]
}

# Flops on one clock net (one unit gate, or the free clock) stay together,
# so that a shift path crosses between gated subtrees only a few times per
# chain. Within a group the order is nearest neighbour, from the scan input
# pin onwards.
proc order_by_location {flops start end} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[centre $inst]]
    }
    lassign $start x y
    set ordered {}
    while {[dict size $groups]} {
        set best_group ""
        set best_distance inf
        dict for {group points} $groups {
            foreach point $points {
                set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best_group $group
                }
            }
        }
        set points [dict get $groups $best_group]
        dict unset groups $best_group
        while {[llength $points]} {
            set best_index 0
            set best_distance inf
            set index 0
            foreach point $points {
                set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best_index $index
                }
                incr index
            }
            lassign [lindex $points $best_index] inst x y
            lappend ordered $inst
            set points [lreplace $points $best_index $best_index]
        }
    }
    # The flip-flop nearest the scan output pin, never a synchronizer's first
    # stage, ends the chain. Left where the walk ends, the last flip-flop of
    # core chain 5 was far from its pin and scan_out[5] missed its func-mode
    # budget (runs/14).
    lassign $end x y
    set tail_index -1
    set best_distance inf
    set index 0
    foreach inst $ordered {
        if {![first_stage $inst]} {
            lassign [centre $inst] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set tail_index $index
            }
        }
        incr index
    }
    if {$tail_index < 0} { error "chain holds only synchronizer first stages" }
    set tail [lindex $ordered $tail_index]
    return [linsert [lreplace $ordered $tail_index $tail_index] end $tail]
}

# port buffer near a pin, legalized later
proc place_near_pin {inst bterm} {
    lassign [pin_centre $bterm] x y
    set core [[ord::get_db_block] getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitch
set order [open build/stitch/scan_chains.tsv w]
puts $order "chain\tposition\tinstance"
set ties {}
dict for {chain flops} $members {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set flops [order_by_location $flops [pin_centre $in_bterm] [pin_centre $out_bterm]]

    # scan_in[i] has no load in the RTL, so its buffer is added here
    set in_net [$in_bterm getNet]
    foreach iterm [$in_net getITerms] { $iterm disconnect }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_port_buffer$chain"]
    place_near_pin $in_buffer $in_bterm
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered$chain"]
    [$in_buffer findITerm Y] connect $previous

    set position 0
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $order "$chain\t$position\t[$inst getName]"
        incr position
    }

    # scan_out[i] is tied low through a buffer, which becomes its port buffer
    set out_buffer ""
    foreach iterm [[$out_bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
    }
    if {$out_buffer eq ""} { error "scan_out\[$chain\] has no driver" }
    set tie_net [[$out_buffer findITerm A] getNet]
    if {$tie_net ne "NULL"} { dict set ties [$tie_net getName] $tie_net }
    [$out_buffer findITerm A] disconnect
    $out_buffer swapMaster $buffer_master
    place_near_pin $out_buffer $out_bterm
    [$out_buffer findITerm A] connect $previous
    puts "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $order

# tie cells left without loads
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
        puts "removed tie net $name"
    }
}
global_connect

# legalize and repair the new nets
detailed_placement
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $port_buffer} { $inst setPlacementStatus FIRM }
    }
}
# Func mode holds scan_en at 0, which hides its net from repair_design, so
# the enable's buffer tree is built here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# scan enable leaves
# Run 33 routed one scan enable leaf of 88 loads inside 15 x 11 um of the
# inverse transform's transpose buffer. Its driver's slew was 30 ps, but the
# M2 wiring put the far pins at 0.326 ns at FF against 0.32 ns, which the
# placement and global route estimates did not show. Scan flip-flop enables
# on one net are split by halves of their spread into groups of at most 48,
# and each group gets a buffer at its centre. A limit of 32 put 878 buffers
# on 279 of the tree's leaves.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc enable_groups {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set located {}
    foreach pin $pins { lappend located [list {*}[pin_centre $pin] $pin] }
    set xs [lmap entry $located {lindex $entry 0}]
    set ys [lmap entry $located {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis $located] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [enable_groups [lrange $sorted $half end] $limit]]
}
set enable_nets {}
foreach net [$block getNets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] > 48} { lappend enable_nets [list [$net getName] $loads] }
}
set enable_buffers 0
foreach entry $enable_nets {
    lassign $entry net_name loads
    foreach group [enable_groups $loads 48] {
        set sx 0
        set sy 0
        foreach pin $group {
            lassign [pin_centre $pin] x y
            incr sx $x
            incr sy $y
        }
        set count [llength $group]
        set pins [lmap pin $group {get_pins [[$pin getInst] getName]/SE}]
        insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns [expr {$sx / $count}]] [ord::dbu_to_microns [expr {$sy / $count}]]] \
            -buffer_name scan_enable_$enable_buffers -net_name scan_enable_net_$enable_buffers
        incr enable_buffers
    }
}
puts "scan enable leaves: [llength $enable_nets] nets over 48 loads, $enable_buffers buffers"

legalize
check_placement -verbose
global_connect
write_db [stage_db stitch]

set reports build/stitch/reports
estimate_parasitics -placement
report_worst_slack -max > $reports/wns.txt
report_worst_slack -min > $reports/whs.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts [format "stitch: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
