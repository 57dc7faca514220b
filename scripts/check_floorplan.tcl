# Holds the floorplan, placed and scan databases to the floorplan and scan
# targets. Run from the project root: openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DB and FLOORPLAN_DB name other databases, for instance a damaged copy.

set placed_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/mip_lane.odb"}]
set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/scan/mip_lane.odb"}]
set plan_path [expr {[info exists ::env(CHAIN_PLAN)] ? $::env(CHAIN_PLAN) : "build/scan/chain_plan.tsv"}]

set target_utilization 54.0
set utilization_tolerance 1.0
set halo 4.0
set band 14.0
set buffer_reach 5.0
set signal_top_layer 6
set chains_core 8

set misses 0
proc ok {text} { puts "ok    $text" }
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

proc open_block {path} {
    if {![file exists $path]} { error "missing database $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} { error "$path holds no design" }
    return [$chip getBlock]
}

set placed [open_block $placed_path]
set floorplan [open_block $floorplan_path]
set dbu [$placed getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {max($dx, $dy)}]
}

# utilization at the floorplan
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign [box_um [$floorplan getCoreArea]] fx0 fy0 fx1 fy1
set utilization [expr {100.0 * $used / (($fx1 - $fx0) * ($fy1 - $fy0))}]
if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    ok [format "utilization at the floorplan %.2f%% (target %.0f%%)" $utilization $target_utilization]
} else {
    miss [format "utilization at the floorplan %.2f%%, target %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
}
lassign [box_um [$placed getDieArea]] dx0 dy0 dx1 dy1
set ratio [expr {($dy1 - $dy0) / ($dx1 - $dx0)}]
if {abs($ratio - 1.6) <= 0.01} {
    ok [format "outline %.3f x %.3f um, 1:%.3f" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $ratio]
} else {
    miss [format "outline 1:%.3f, planned 1:1.6" $ratio]
}

# macros
lassign [box_um [$placed getCoreArea]] x0 y0 x1 y1
set expected {u_line0 west u_weights0 west u_ctu west u_line1 east u_weights1 east u_cand east}
set boxes {}
foreach inst [$placed getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(u_(weights[01]|line[01]|ctu|cand))[./]u_macro$} [$inst getName] -> wrapper]} {
        miss "macro [$inst getName] belongs to no planned wrapper"
        continue
    }
    dict set boxes $wrapper [box_um [$inst getBBox]]
    set instance($wrapper) $inst
}
foreach {name side} $expected {
    if {![dict exists $boxes $name]} {
        miss "$name: no SRAM found"
        continue
    }
    set inst $instance($name)
    lassign [dict get $boxes $name] mx0 my0 mx1 my1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$mx0 < $x0 - 1e-6 || $my0 < $y0 - 1e-6 || $mx1 > $x1 + 1e-6 || $my1 > $y1 + 1e-6} {
        miss "$name lies outside the core"
        continue
    }
    # pins facing the logic
    set pin_x {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set iterm [$inst findITerm [$mterm getName]]
        lappend pin_x [um [[$iterm getBBox] xMin]]
    }
    set pins_mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set centre [expr {($mx0 + $mx1) / 2}]
    set facing [expr {$pins_mean > $centre ? "east" : "west"}]
    set inward [expr {$side eq "west" ? "east" : "west"}]
    if {$facing eq $inward} {
        ok "$name [$inst getOrient] on the $side side, pins face $facing"
    } else {
        miss "$name [$inst getOrient] on the $side side has its pins facing $facing, away from the logic"
    }
    if {$name in {u_line0 u_line1}} {
        set edge_gap [expr {$side eq "west" ? $mx0 - $x0 : $x1 - $mx1}]
        if {abs($edge_gap) < 1e-6} {
            ok "$name flush with the $side edge"
        } else {
            miss [format "%s stands %.3f um off the %s edge" $name $edge_gap $side]
        }
    }
    if {$my1 > $y1 - $band - $halo + 1e-6} {
        miss [format "%s top at %.3f um reaches into the top band and its halo (below %.3f)" $name $my1 [expr {$y1 - $band - $halo}]]
    }
    if {$name eq "u_cand" && $my0 > $y0 + ($y1 - $y0) / 3} {
        miss "u_cand is not in the lowest third"
    }
}
set names [dict keys $boxes]
set closest 1e9
foreach a $names {
    foreach b $names {
        if {[string compare $a $b] >= 0} continue
        set distance [gap [dict get $boxes $a] [dict get $boxes $b]]
        set closest [expr {min($closest, $distance)}]
        if {$distance < $halo - 1e-6} {
            miss [format "%s and %s stand %.2f um apart, under the %.0f um halo" $a $b $distance $halo]
        }
    }
}
ok [format "closest macro pair %.2f um apart" $closest]

# keep-outs: no row and no standard cell within the halo
set intruders 0
foreach row [$placed getRows] {
    set row_box [box_um [$row getBBox]]
    dict for {name box} $boxes {
        if {[gap $row_box $box] < $halo - 0.01} { incr intruders }
    }
}
set cells_in_halo 0
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell_box [box_um [$inst getBBox]]
    dict for {name box} $boxes {
        if {[gap $cell_box $box] < $halo - 0.01} { incr cells_in_halo }
    }
}
if {$intruders == 0 && $cells_in_halo == 0} {
    ok "no row and no cell within $halo um of a macro"
} else {
    miss "$intruders rows and $cells_in_halo cells within $halo um of a macro"
}

# pins
set sides {}
foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        str_in_* { set side west }
        str_out_* { set side east }
        dec_* { set side south }
        default { set side north }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        miss "$name has [llength $bpins] pin shapes"
        continue
    }
    set boxes_of_pin [[lindex $bpins 0] getBoxes]
    set shape [lindex $boxes_of_pin 0]
    set layer [[$shape getTechLayer] getName]
    lassign [box_um $shape] px0 py0 px1 py1
    set found [expr {abs($px0 - $dx0) < 1e-6 ? "west" : abs($px1 - $dx1) < 1e-6 ? "east" : abs($py0 - $dy0) < 1e-6 ? "south" : abs($py1 - $dy1) < 1e-6 ? "north" : "inside"}]
    if {$found ne $side} {
        miss "$name on the $found edge, planned $side"
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $signal_top_layer} {
        miss "$name on $layer, above M$signal_top_layer"
    }
    if {$side in {west east} && $layer ni {M4 M6}} {
        miss "$name on $layer, the stream uses M4 and M6"
    }
    if {$side in {west east} && $py1 < $y1 - $band} {
        miss [format "%s at y %.3f um is below the top band" $name $py0]
    }
    dict set sides $name [list $side $layer [expr {($py0 + $py1) / 2}]]
}
set twins 0
dict for {name record} $sides {
    if {![string match str_in_* $name]} continue
    set twin [string map {str_in_ str_out_} $name]
    if {![dict exists $sides $twin]} {
        miss "$name has no twin $twin"
        continue
    }
    lassign $record - layer y
    lassign [dict get $sides $twin] - twin_layer twin_y
    if {$layer ne $twin_layer || abs($y - $twin_y) > 1e-6} {
        miss [format "%s (%s, %.3f) and %s (%s, %.3f) are on different tracks" $name $layer $y $twin $twin_layer $twin_y]
    } else {
        incr twins
    }
}
ok "[dict size $sides] pins checked for side and layer, $twins stream twins on one track"

# a buffer at every switching port, next to its pin
set unbuffered {}
set far {}
foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} { lappend unbuffered $name; continue }
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    set iterms [$net getITerms]
    if {$name in {core_clk cfg_clk}} continue
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        # tied outputs and constant ports keep their tie cell, other ports need one buffer
        if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        lappend unbuffered $name
        continue
    }
    set buffer [[lindex $iterms 0] getInst]
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
    lassign [box_um [$buffer getBBox]] bx0 by0 bx1 by1
    if {[gap [list $px0 $py0 $px1 $py1] [list $bx0 $by0 $bx1 $by1]] > $buffer_reach} { lappend far $name }
}
if {[llength $unbuffered] == 0 && [llength $far] == 0} {
    ok "every switching port has one buffer within $buffer_reach um of its pin"
} else {
    if {[llength $unbuffered]} { miss "ports without one buffer: [lrange $unbuffered 0 9]" }
    if {[llength $far]} { miss "[llength $far] port buffers more than $buffer_reach um from their pins: [lrange $far 0 9]" }
}

# signal layers
set top_layer [$placed getMaxRoutingLayer]
if {$top_layer > 0 && $top_layer <= $signal_top_layer} {
    ok "signal routing capped at M$top_layer"
} else {
    miss "signal routing layer limit is $top_layer, planned M1 to M$signal_top_layer"
}

# scan flops and the chain plan
set plain {}
set scan_flops {}
foreach inst [$placed getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
    if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 1 }
}
if {[llength $plain]} {
    miss "[llength $plain] flops without scan: [lrange $plain 0 4]"
} else {
    ok "[dict size $scan_flops] scan flops and no plain flop"
}
if {![file exists $plan_path]} {
    miss "no chain plan at $plan_path"
} else {
    set handle [open $plan_path]
    gets $handle header
    set planned {}
    set lengths {}
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] chain clock scan_in scan_out name
        if {[dict exists $planned $name]} { miss "$name is planned twice" }
        dict set planned $name 1
        dict incr lengths $chain
        set want [expr {$chain == 8 ? "cfg_clk" : "core_clk"}]
        if {$clock ne $want || $scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
            miss "chain plan line for $name: chain $chain on $clock, $scan_in to $scan_out"
        }
    }
    close $handle
    set missing 0
    dict for {name -} $scan_flops {
        if {![dict exists $planned $name]} { incr missing }
    }
    set extra 0
    dict for {name -} $planned {
        if {![dict exists $scan_flops $name]} { incr extra }
    }
    set core_lengths {}
    for {set chain 0} {$chain < $chains_core} {incr chain} {
        lappend core_lengths [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$missing || $extra || $spread > 1 || ![dict exists $lengths 8] || [dict size $lengths] != 9} {
        miss "chain plan: $missing scan flops unplanned, $extra planned names not in the design, core chains $core_lengths, [dict size $lengths] chains"
    } else {
        ok "chain plan: 9 chains, core chains $core_lengths, chain 8 [dict get $lengths 8], every scan flop once"
    }
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all passed"
