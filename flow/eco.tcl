# ECO on the routed database, first half: choose LVT to SLVT swaps, with no
# new wire. flow/eco_apply.tcl makes them.

source flow/common.tcl
source flow/post_place.tcl
source flow/pictures.tcl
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

# the SLVT twin of an LVT master, if it has the same footprint and pins
proc slvt_twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} { return "" }
    set twin [$::db findMaster $twin_name]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    if {[master_shapes $twin] ne [master_shapes $master]} { return "" }
    return $twin
}

proc misses {} {
    return [expr {[sta::worst_slack -corner slow -max] < 0 || [sta::max_slew_violation_count]}]
}

# One round of swaps on the parasitics read last
proc swap_round {tag} {
    global block reports
    # The router's incremental mode tracks the swapped cells' nets; without
    # it the swap callback stops openroad (signal 11 in addDirtyNet).
    global_route -start_incremental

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
set rounds 0
if {![misses]} {
    puts "eco: nothing to repair"
} else {
    swap_round first
    incr rounds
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
    if {[slvt_twin $old] eq "" || [[slvt_twin $old] getName] ne [lindex $now 0]} {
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
puts "eco: $rounds round(s), $swaps LVT cells to swap for their SLVT twins, listed in build/eco/swaps.tsv"
