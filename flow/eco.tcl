# ECO on the routed database, first half: choose LVT to SLVT swaps, with no
# new wire. flow/eco_apply.tcl makes them.

source flow/common.tcl
source flow/post_place.tcl
source flow/pictures.tcl
source flow/vt_libs.tcl
read_db [stage_db final]
set ::clock_tree_built 1
set corners {slow fast}
load_corners func $corners
set block [ord::get_db_block]
set db [ord::get_db]
set reports build/eco/reports
file mkdir $reports
file delete -force build/eco/swaps.tsv

foreach corner $corners {
    read_spef -corner $corner build/final/mip_lane.spef
}
# The SDC's port budgets take their reference pin from the clock arrivals
# when it is read, so it is read again on the extracted parasitics. Read
# before them, it put str_out_data[35] at +10.9 ps where sign-off found
# -2.4 ps (runs/24).
read_sdc constraints/mip_lane_func.sdc
report_corners $reports before $corners

# cells as they stand
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# pin shapes and wiring obstructions of a master, to compare twins
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # The twins' obstructions differ only in their implant layers.
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list OBS [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# the twin of an LVT master in another Vt (SL or R), if it has the same
# footprint and pins
proc vt_twin {master vt} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$vt" twin_name]} { return "" }
    set twin [$::db findMaster $twin_name]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    if {[master_shapes $twin] ne [master_shapes $master]} { return "" }
    return $twin
}
proc slvt_twin {master} { return [vt_twin $master SL] }
proc rvt_twin {master} { return [vt_twin $master R] }

proc misses {} {
    return [expr {[sta::worst_slack -corner slow -max] < 0 || [sta::max_slew_violation_count]}]
}

# One round of swaps on the parasitics read last
proc swap_round {tag} {
    global block reports
    # The router's incremental mode tracks the swapped cells' nets; without
    # it the swap callback stops openroad (signal 11 in addDirtyNet).
    global_route -start_incremental
    set ::incremental_open 1

    # setup: the resizer's Vt swap alone, on SLVT twins
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}]
    repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_last_gasp -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

    # hold guard
    # A faster cell can break hold on another path through it (run 15: an
    # inverter shared by a stream output and an intake register, -8.8 ps
    # at FF before the swap, -14.1 after). Swaps on such paths go back.
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set was [lindex [dict get $::before $name] 0]
        if {[[$inst getMaster] getName] eq $was} continue
        set cell [get_cells -quiet $name]
        if {$cell eq ""} { error "eco: swapped cell $name not found in the timing network" }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $pin slack_min] < 0} {
                $inst swapMaster [$::db findMaster $was]
                incr reverted
                break
            }
        }
    }
    puts "eco: $tag round: [expr {[sta::worst_slack -corner slow -max]}] ps setup at SS, $reverted swaps reverted for hold"

    # slew: the driver of each net over its limit, by the same swap
    for {set round 1} {$round <= 3} {incr round} {
        report_check_types -max_slew -violators > $reports/slew_${tag}_$round.txt
        set swapped 0
        set drivers {}
        set fh [open $reports/slew_${tag}_$round.txt]
        foreach line [split [read $fh] \n] {
            if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
            # The report prints bus brackets bare; the database may escape them.
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$inst eq "NULL"} { error "eco: slew report cell $inst_name not found" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "eco: slew report pin $inst_name/$pin_name not found" }
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { dict set drivers [$candidate getInst] 1 }
            }
        }
        close $fh
        foreach inst [dict keys $drivers] {
            set twin [slvt_twin [$inst getMaster]]
            if {$twin eq ""} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "eco: $tag slew round $round: [dict size $drivers] drivers, $swapped swapped"
        if {$swapped == 0} break
    }
    # The router's incremental mode is never closed: this session's database
    # is not written (see the end of this script).
}

# We swap LVT cells for their SLVT twins, which have the same size and pin
# shapes, on the paths that miss setup at SS and on the drivers of nets over
# the slew limit. A first ECO that buffered and routed again (run 15) grew
# to 45 GB in detailed routing and had not finished after an hour, so this
# stage moves no cell and touches no wire. Hold misses would need buffers
# and are only reported.
#
# One round on the routing stage's extraction. Its margin of 10 ps allows for
# the ECO's own extraction, which read run 15's swaps 2 ps worse than the
# routing stage's (+1.3 ps with a margin of 5, then -0.7 ps).
# hold: LVT to RVT twins on the paths that miss hold at FF
# The swaps above only make cells faster. The hold misses left after them
# (run 17: 7 line SRAM inputs at FF, -6.0 ps, each from a line memory
# register through one gate) need slower cells. Each round takes, on every
# path that misses hold at FF, the one LVT data cell with the most setup
# slack at SS, if that is over the margin below, and swaps it for its RVT
# twin, which has the same footprint and pins. Clock tree cells are left
# alone. Swaps that break setup are undone at the end.
set hold_setup_margin 30.0
# Paths are repaired up to this hold slack at FF. The flow's extraction and
# timing matched sign-off's to 0.1 ps on run 17, so the margin is small.
set hold_margin 2.0
proc cell_setup_slack {name} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc hold_round {} {
    global block reports hold_setup_margin hold_margin
    # Without the router's incremental mode a swap stops openroad (see
    # swap_round); the session's database is not written.
    if {!$::incremental_open} {
        global_route -start_incremental
        set ::incremental_open 1
    }
    set hold_swaps {}
    for {set iteration 1} {$iteration <= 6} {incr iteration} {
        set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
            -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} break
        # A timing query frees the paths found before it, so the driver
        # pins of every path are read first.
        set path_pins {}
        foreach path $paths {
            set pins {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set pin_name [get_full_name $pin]
                if {[string first / $pin_name] < 0} continue
                if {[get_property $pin direction] ne "output"} continue
                lappend pins $pin_name
            }
            lappend path_pins $pins
        }
        set chosen {}
        foreach pins $path_pins {
            set best ""
            set best_slack $hold_setup_margin
            foreach pin_name $pins {
                set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
                set inst [find_inst $inst_name]
                if {$inst eq "NULL"} { error "eco: hold path cell $inst_name not found" }
                set iterm [$inst findITerm [file tail $pin_name]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
                if {[rvt_twin [$inst getMaster]] eq ""} continue
                set slack [cell_setup_slack $inst_name]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best ne "" && ![dict exists $chosen [$best getName]]} {
                dict set chosen [$best getName] $best
            }
        }
        if {![dict size $chosen]} break
        foreach {name inst} $chosen {
            lappend hold_swaps [list $inst [[$inst getMaster] getName]]
            $inst swapMaster [rvt_twin [$inst getMaster]]
        }
        puts "eco: hold round $iteration: [llength $path_pins] paths under $hold_margin ps at FF, [dict size $chosen] cells to RVT"
    }
    # setup guard
    set reverted 0
    if {[sta::worst_slack -corner slow -max] < 0} {
        foreach swap $hold_swaps {
            lassign $swap inst was
            if {[cell_setup_slack [$inst getName]] < 0} {
                $inst swapMaster [$::db findMaster $was]
                incr reverted
            }
        }
    }
    puts "eco: hold: [llength $hold_swaps] RVT swaps, $reverted undone for setup;\
[expr {[sta::worst_slack -corner fast -min]}] ps hold at FF,\
[expr {[sta::worst_slack -corner slow -max]}] ps setup at SS"
}

set incremental_open 0
set rounds 0
if {![misses]} {
    puts "eco: nothing to repair"
} else {
    swap_round first
    incr rounds
}
# RVT hold swaps stay off. The plan's Vt set is LVT and SLVT, and a third
# flavor needs the customer's agreement first (doc/design_review.rst, V1).
# Run 18 tried them with this set to 1.
set rvt_hold_swaps 0
if {$rvt_hold_swaps} {
    read_rvt_lef
    read_rvt_libs $corners
    if {[sta::worst_slack -corner fast -min] < $hold_margin} {
        hold_round
    }
}

# The swaps are written as a list and the session ends here. Every way of
# swapping inside the resizer's session lost wires: closing the router's
# incremental mode destroyed the wires of every net on a swapped cell (392
# nets in run 17), and repair_timing did the same while the mode was open
# (399 nets). flow/eco_apply.tcl makes the same swaps on a fresh copy of the
# routed database, with no router or resizer attached, and
# scripts/checks/def_swap_only.py compares its DEF with the routed one.
set swaps 0
set faults {}
set fh [open build/eco/swaps.tsv w]
puts $fh "# cell\tmaster before\tmaster after (written by flow/eco.tcl)"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend faults "new cell $name"
        continue
    }
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
        lappend faults "$name moved"
        continue
    }
    set old [$db findMaster [lindex $was 0]]
    set twins {}
    foreach twin [list [slvt_twin $old] [rvt_twin $old]] {
        if {$twin ne ""} { lappend twins [$twin getName] }
    }
    if {[lindex $now 0] ni $twins} {
        lappend faults "$name changed from [lindex $was 0] to [lindex $now 0]"
        continue
    }
    puts $fh "$name\t[lindex $was 0]\t[lindex $now 0]"
    incr swaps
}
close $fh
if {[llength [$block getInsts]] != [dict size $before]} {
    lappend faults "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $faults]} {
    error "eco: the resizer did more than twin swaps: [llength $faults] faults, first: [lrange $faults 0 4]"
}
report_corners $reports decided $corners
puts "eco: $rounds round(s), $swaps LVT cells to swap for their SLVT or RVT twins, listed in build/eco/swaps.tsv"
