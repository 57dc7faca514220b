source flow/common.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_slow_libs
read_verilog build/synth/mip_lane.v
link_design $design
read_sdc constraints/mip_lane_func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# port buffers
# buffer_ports leaves out clocks and inputs under case analysis, so scan_en
# gets its buffer by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name scan_en_port_buffer

# area to size from
# Every DFFHQN is counted at the size of the SDFHx1 that replaces it.
set scan_master [$db findMaster $scan_flop]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cells %.1f um2 with %d flops as %s, macros %.1f um2" $cell_area $flop_count $scan_flop $macro_area]

# outline
# The outline was sized at the RTL freeze for 54% utilization at 1:1.6, with
# a core margin of four rows, and stays fixed from then on so that every later
# netlist keeps the abutment and the pin positions.
set die_width 179.388
set die_height 287.010
set margin 1.08
set site_width 0.054
set row_height 0.27
set halo 4.0
set band 14.0
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]

# SRAM columns
# West macros are mirrored (MY) so that their pins, on the left edge of the
# view, face the logic. East macros stay R0 for the same reason.
proc place_srams {} {
    global block halo band core
    lassign $core x0 y0 x1 y1
    set band_bottom [expr {$y1 - $band}]
    foreach inst [find_srams] {
        set sram([sram_wrapper $inst]) $inst
    }
    foreach name {u_line0 u_line1 u_weights0 u_weights1 u_ctu u_cand} {
        if {![info exists sram($name)]} { error "no SRAM found for $name" }
        set width($name) [um [[$sram($name) getMaster] getWidth]]
        set height($name) [um [[$sram($name) getMaster] getHeight]]
    }

    # north to south: line bank, weights, gap, then the bottom macro a halo above the south edge
    set columns {west {u_line0 u_weights0 u_ctu} east {u_line1 u_weights1 u_cand}}
    set placed {}
    dict for {side names} $columns {
        lassign $names line weights bottom
        # rounded down to the M4 pitch so that the macro pins sit on tracks
        set line_y [expr {0.048 * floor(($band_bottom - $halo - $height($line)) / 0.048)}]
        set weights_y [expr {0.048 * floor(($line_y - $halo - $height($weights)) / 0.048)}]
        set bottom_y [expr {0.048 * ceil(($y0 + $halo) / 0.048)}]
        set gap [expr {$weights_y - $bottom_y - $height($bottom)}]
        puts [format "%s column: band %.1f + halo %.1f + %s %.1f + halo %.1f + %s %.1f + gap %.1f + %s %.1f + halo %.1f = %.1f of %.1f um" \
            $side $band $halo $line $height($line) $halo $weights $height($weights) $gap $bottom $height($bottom) $halo \
            [expr {$band + 3 * $halo + $height($line) + $height($weights) + $gap + $height($bottom)}] [expr {$y1 - $y0}]]
        set inward_stack 0
        if {$gap < $halo} {
            if {$side eq "west"} { error "west column does not fit: gap $gap um" }
            # The candidate store moves inward of the weight SRAM.
            puts "east column short by [expr {$halo - $gap}] um: $bottom moves inward of $weights"
            set inward_stack 1
            set bottom_y [expr {$weights_y + $height($weights) - $height($bottom)}]
        }
        foreach name [list $line $weights $bottom] y [list $line_y $weights_y $bottom_y] {
            if {$side eq "west"} {
                set x $x0
                set orient MY
            } else {
                set x [expr {$x1 - $width($name)}]
                set orient R0
            }
            if {$inward_stack && $name eq $bottom} {
                set x [expr {$x1 - $width($weights) - 2 * $halo - $width($name)}]
            }
            set inst $sram($name)
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            lappend placed $name [list $x $y [expr {$x + $width($name)}] [expr {$y + $height($name)}]]
        }
    }
    return $placed
}

set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core
source $kit/openRoad/make_tracks.tcl
set macro_boxes [place_srams]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

set taps_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set taps_area [expr {$taps_area + $tap_area}]
    }
}
lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $taps_area) / $core_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, taps %.1f um2, utilization %.2f%%" \
    $die_width $die_height [expr {$x1 - $x0}] [expr {$y1 - $y0}] $taps_area $utilization]

# soft blockages in the macro channels
# The placer otherwise fills the channel under the weight SRAMs and global
# routing overflows at its mouth.
foreach {line weights bottom} {u_line0 u_weights0 u_ctu u_line1 u_weights1 u_cand} {
    lassign [dict get $macro_boxes $weights] wx0 wy0 wx1 wy1
    lassign [dict get $macro_boxes $bottom] bx0 by0 bx1 by1
    if {$by1 + 2 * $halo >= $wy0} continue
    # A gap much taller than the macros' own channel is ordinary core area, so
    # only gaps up to 20 um are blocked.
    if {$wy0 - $by1 > 20.0} continue
    set cx0 [expr {min($wx0, $bx0) - ($wx0 > $x0 ? $halo : 0)}]
    set cx1 [expr {max($wx1, $bx1) + ($wx1 < $x1 ? $halo : 0)}]
    set blockage [odb::dbBlockage_create $block [dbu $cx0] [dbu [expr {$by1 + $halo}]] [dbu $cx1] [dbu [expr {$wy0 - $halo}]]]
    $blockage setSoft
    puts [format "soft blockage %.2f %.2f %.2f %.2f" $cx0 [expr {$by1 + $halo}] $cx1 [expr {$wy0 - $halo}]]
}

# pins
# Stream pins alternate between M4 and M6, two tracks apart, from the top of
# the band down. Each east pin takes its west twin's track.
set stream_in [list str_in_valid]
set stream_out [list str_out_valid]
for {set bit 0} {$bit < 112} {incr bit} {
    lappend stream_in "str_in_data\[$bit\]"
    lappend stream_out "str_out_data\[$bit\]"
}
set top_track [expr {$die_height - $margin - 0.5}]
set m4_count 0
set m6_count 0
foreach in_pin $stream_in out_pin $stream_out {
    if {($m4_count + $m6_count) % 2 == 0} {
        set layer M4
        set y [expr {0.012 + 0.048 * floor(($top_track - 0.012) / 0.048) - 0.096 * $m4_count}]
        set size {0.096 0.024}
        incr m4_count
    } else {
        set layer M6
        set y [expr {0.016 + 0.064 * floor(($top_track - 0.016) / 0.064) - 0.128 * $m6_count}]
        set size {0.096 0.032}
        incr m6_count
    }
    place_pin -pin_name $in_pin -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
    place_pin -pin_name $out_pin -layer $layer -location [list $die_width $y] -pin_size $size -force_to_die_boundary
}

# north and south pins on M5, four tracks apart
proc place_row {names edge_y centre} {
    set pitch 0.192
    set x [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        set track_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M5 -location [list $track_x $edge_y] -pin_size {0.024 0.096} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# core_clk enters at the middle of the north edge
set centre [expr {$die_width / 2}]
set control [concat cfg_req cfg_we [bus cfg_addr 12] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
set scan [concat scan_en [bus scan_in 9] [bus scan_out 9]]
place_row {cfg_rst_n cfg_clk} $die_height [expr {$centre - 2.0}]
place_row {core_clk} $die_height $centre
place_row {core_rst_n} $die_height [expr {$centre + 2.0}]
place_row $control $die_height [expr {$centre - 4.0 - 0.096 * [llength $control]}]
place_row $scan $die_height [expr {$centre + 4.0 + 0.096 * [llength $scan]}]
set decision [concat [bus dec_cost 27] [bus dec_mode 5] [bus dec_tag 8] dec_valid dec_credit dec_abort [bus dec_abort_tag 8]]
place_row $decision 0 $centre

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }

# port buffers at their pins
# Each buffer takes the free sites nearest its pin, searching inward row by
# row, and is fixed there so that the placer pulls the pin's flop to it.
proc sides_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return north
}
proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::port_buffer} { return $inst }
    }
    return ""
}
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set free {}
set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set index [expr {$row_y / $row_dbu}]
    dict set row_orient $index [$row getOrient]
    set first [expr {$row_x / $site_dbu}]
    for {set site $first} {$site < $first + [$row getSiteCount]} {incr site} {
        dict set free $index $site 1
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set index [expr {[$box yMin] / $row_dbu}]
    for {set site [expr {[$box xMin] / $site_dbu}]} {$site < [$box xMax] / $site_dbu} {incr site} {
        dict unset free $index $site
    }
}
proc claim {index site width} {
    global free
    for {set offset 0} {$offset < $width} {incr offset} {
        if {![dict exists $free $index [expr {$site + $offset}]]} { return 0 }
    }
    for {set offset 0} {$offset < $width} {incr offset} {
        dict unset free $index [expr {$site + $offset}]
    }
    return 1
}
set buffer_sites [expr {[[$db findMaster $port_buffer] getWidth] / $site_dbu}]
set buffered 0
foreach bterm [$block getBTerms] {
    set inst [port_buffer_of $bterm]
    if {$inst eq ""} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_site [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $site_dbu}]
    set pin_row [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $row_dbu}]
    set placed 0
    for {set step 0} {$step < 40 && !$placed} {incr step} {
        foreach shift {0 -1 1 -2 2 -3 3} {
            switch [lindex [sides_of $bterm] 0] {
                west { set index [expr {$pin_row + $shift}]; set site [expr {$pin_site + $step * $buffer_sites}] }
                east { set index [expr {$pin_row + $shift}]; set site [expr {$pin_site - ($step + 1) * $buffer_sites}] }
                south { set index [expr {$pin_row + $step}]; set site [expr {$pin_site + $shift * $buffer_sites}] }
                north { set index [expr {$pin_row - 1 - $step}]; set site [expr {$pin_site + $shift * $buffer_sites}] }
            }
            if {[claim $index $site $buffer_sites]} {
                $inst setOrient [dict get $row_orient $index]
                $inst setLocation [expr {$site * $site_dbu}] [expr {$index * $row_dbu}]
                $inst setPlacementStatus FIRM
                set placed 1
                break
            }
        }
    }
    if {!$placed} { error "no free sites near [$bterm getName] for its buffer" }
    incr buffered
}
puts "$buffered port buffers fixed at their pins"

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height [expr {$x1 - $x0}] [expr {$y1 - $y0}] $utilization]
write_db [stage_db floorplan]
