# Clock leaves split by placement
# A leaf whose registers spread over tens of microns meets its slew on the
# placement estimate and misses it once routed on M2 and M3 (run 19: five
# leaves, 58 pins over 60 ps at TT, worst 99.9 ps against 33.6 ps estimated
# at placement and 107.8 ps at global route). Such a leaf gets a second
# driver of its own master, fed from the same net and placed at the centre
# of its far sinks, so that no level is added and both halves keep about
# the old arrival.

# A leaf drives clock pins, and may also drive the input of a tree buffer
# that the clock tree stage put in front of some of its registers (a pad).
# Run 24's worst clock pins (66.1 ps at TT) hung on such a leaf, which was
# at 68.5 ps at SS on the global route estimate and was never split.
proc clock_leaf_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string toupper [[$iterm getMTerm] getName]] ne "CLK" && ![clock_buffer_input $iterm]} {
            return ""
        }
    }
    if {[$net getBTerms] ne {}} { return "" }
    return $driver
}

# the input of a buffer whose output net is a clock net
proc clock_buffer_input {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# two-means on the sinks, seeded with the sinks nearest and farthest from the driver
proc far_sinks {driver sinks} {
    lassign [iterm_location $driver] dx dy
    set near_seed ""
    set far_seed ""
    foreach sink $sinks {
        lassign [iterm_location $sink] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$near_seed eq "" || $distance < $near_distance} { set near_seed $sink; set near_distance $distance }
        if {$far_seed eq "" || $distance > $far_distance} { set far_seed $sink; set far_distance $distance }
    }
    lassign [iterm_location $near_seed] nx ny
    lassign [iterm_location $far_seed] fx fy
    for {set pass 0} {$pass < 10} {incr pass} {
        set far {}
        set near {}
        foreach sink $sinks {
            lassign [iterm_location $sink] x y
            if {abs($x - $fx) + abs($y - $fy) < abs($x - $nx) + abs($y - $ny)} {
                lappend far $sink
            } else {
                lappend near $sink
            }
        }
        if {$far eq {} || $near eq {}} break
        lassign [centroid $near] nx ny
        lassign [centroid $far] fx fy
    }
    return $far
}

proc centroid {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $iterms]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Inserts the copy after the driver and returns it with the net that the
# copy's input must move to, or an empty list.
proc split_clock_leaf {net name} {
    set driver [clock_leaf_driver $net]
    if {$driver eq ""} { return {} }
    # Tree buffers on the leaf stay on its driver. On run 33 a second round
    # found one such buffer alone among the far sinks, so its copy drove only
    # that buffer and added a level, and the two registers below it became
    # the latest sinks (354.4 ps at SS against 350).
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && ![clock_buffer_input $iterm]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 2} { return {} }
    set far [far_sinks $driver $sinks]
    if {$far eq {} || [llength $far] == [llength $sinks]} { return {} }

    set driver_inst [$driver getInst]
    set input ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { error "clock leaves: no input net on [$driver_inst getName]" }

    lassign [centroid $far] x y
    set pins {}
    foreach sink $far {
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell [[$driver_inst getMaster] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    set branch [[lindex $far 0] getNet]
    set copy_output [clock_leaf_driver $branch]
    if {$branch eq $net || $copy_output eq ""} { error "clock leaves: no copy inserted on [$net getName]" }
    $branch setSigType CLOCK
    return [list [$copy_output getInst] [[$input getMTerm] getName] [$input getNet]]
}

# One round: every leaf with a register over the limit is split. The copy
# comes from insert_buffer, one level below the driver, and its input then
# moves to the driver's own input net. insert_buffer also ends the
# estimator's tracking of edits, which repair would otherwise refuse
# (EST-0104), so the rewiring and legalization are routed incrementally
# here. Returns the number of new drivers.
# A copy that cannot join its parent net stays one level below the leaf
# driver, which puts its registers 25 to 35 ps later at SS. On run 33's
# routed database such copies held the 16 latest sinks (343 to 354 ps at SS,
# against 350 ps), so a leaf whose parent is full is split only over
# deep_limit_ps. Below 50 ps at SS on global route a pin stays under sign-off's
# 60 ps at TT once routed (run 33: 57.3 ps at SS here, 48.6 ps at TT at most).
proc split_slow_clock_leaves {limit_ps tag {deep_limit_ps 50}} {
    set block [ord::get_db_block]
    set slow {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit_ps} continue
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $slow $net_name] || $slew > [dict get $slow $net_name]} { dict set slow $net_name $slew }
    }
    set copies {}
    set unsplit {}
    set held {}
    set parent_loads {}
    dict for {net_name slew} $slow {
        set net [$block findNet $net_name]
        set driver [clock_leaf_driver $net]
        if {$driver ne ""} {
            set parent ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
            }
            if {$parent ne ""} {
                if {![dict exists $parent_loads [$parent getName]]} {
                    dict set parent_loads [$parent getName] [llength [$parent getITerms]]
                }
                if {[dict get $parent_loads [$parent getName]] > 12 && $slew <= $deep_limit_ps} {
                    lappend held [format "%s (%.1f ps)" $net_name $slew]
                    continue
                }
            }
        }
        set copy [split_clock_leaf $net clock_leaf_${tag}_[llength $copies]]
        if {$copy ne {}} {
            lappend copies $copy
            dict incr parent_loads [[lindex $copy 2] getName]
        } else {
            lappend unsplit $net_name
        }
    }
    puts [format "clock leaves %s: %d leaves over %.0f ps, %d split, %d left whole below %.0f ps with a full parent" \
        $tag [dict size $slow] $limit_ps [llength $copies] [llength $held] $deep_limit_ps]
    if {$held ne {}} {
        puts "clock leaves $tag: left whole: [join $held {, }]"
    }
    if {$unsplit ne {}} {
        puts "clock leaves $tag: not split: [join $unsplit {, }]"
    }
    if {$copies eq {}} { return 0 }

    # A parent net takes copies only up to 12 loads. In run 20 one parent went
    # from 11 to 16 loads, its slew from 51.8 to 76.3 ps, and the registers
    # below it came 30 ps later at SS, which broke setup at the stream clock
    # gate. A copy over the cap stays where insert_buffer put it, one level
    # below the leaf driver, which meets the leaf's slew and delays only its
    # far sinks.
    global_route -start_incremental
    set kept 0
    foreach copy $copies {
        lassign $copy inst pin parent
        if {[llength [$parent getITerms]] > 12} {
            incr kept
            continue
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $parent
    }
    puts [format "clock leaves %s: %d copies below their leaf driver, parent net at 12 loads" $tag $kept]
    legalize
    global_route -end_incremental
    estimate_parasitics -global_routing
    return [llength $copies]
}
