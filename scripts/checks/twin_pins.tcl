# Stream twin pins and pin edges of a mip_lane database.
# Usage: CHECK_DB=build/eco/mip_lane.odb openroad -no_init -exit scripts/checks/twin_pins.tcl

# Usage with the hand-off abstract instead:
#        CHECK_LEF=build/views/mip_lane.lef openroad -no_init -exit scripts/checks/twin_pins.tcl

# pins as {name signal_type {{edges layer x y} ...}}
# The abstract's pins are read from its macro, whose origin is the die's
# lower left corner.
set source ""
foreach variable {CHECK_LEF CHECK_DB} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set source $variable
        break
    }
}
if {$source eq "" || ![file exists $::env($source)]} {
    puts "twin_pins: no database or abstract (set CHECK_DB or CHECK_LEF)"
    puts "twin_pins: FAIL"
    exit 1
}

proc edges_of {box die_width die_height} {
    set edges {}
    if {[$box xMin] <= 0} { lappend edges west }
    if {[$box xMax] >= $die_width} { lappend edges east }
    if {[$box yMin] <= 0} { lappend edges south }
    if {[$box yMax] >= $die_height} { lappend edges north }
    return $edges
}
proc shape_of {box die_width die_height} {
    return [list [edges_of $box $die_width $die_height] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins {}
if {$source eq "CHECK_LEF"} {
    source [file join [file dirname [info script]] corner.tcl]
    read_lef $::kit/lef/asap7_tech_1x_201209.lef
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster mip_lane]
    if {$master eq "NULL"} {
        puts "twin_pins: no macro mip_lane in $::env(CHECK_LEF)"
        puts "twin_pins: FAIL"
        exit 1
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die_width [$master getWidth]
    set die_height [$master getHeight]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lappend shapes [shape_of $box $die_width $die_height]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getSigType] $shapes]
    }
} else {
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        puts "twin_pins: the die does not start at the origin"
        puts "twin_pins: FAIL"
        exit 1
    }
    set die_width [$die xMax]
    set die_height [$die yMax]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [shape_of $box $die_width $die_height]
            }
        }
        lappend pins [list [$bterm getName] [$bterm getSigType] $shapes]
    }
}
set shapes_of {}
foreach pin $pins {
    dict set shapes_of [lindex $pin 0] [lindex $pin 2]
}

proc planned_edge {name} {
    switch -glob -- $name {
        str_in_* { return west }
        str_out_* { return east }
        dec_* { return south }
        cfg_* - scan_* - core_clk - core_rst_n { return north }
    }
    return ""
}

# every pin on its planned edge
set misses {}
set on_edge 0
set pin_count 0
foreach pin $pins {
    lassign $pin name type shapes
    if {$type in {POWER GROUND}} continue
    incr pin_count
    set edge [planned_edge $name]
    if {$edge eq ""} {
        lappend misses "$name has no planned edge"
    } elseif {[llength $shapes] == 0} {
        lappend misses "$name is not placed"
    } else {
        set wrong {}
        foreach shape $shapes {
            if {[lindex $shape 0] ne $edge} { lappend wrong [join [lindex $shape 0] +] }
        }
        if {[llength $wrong]} {
            lappend misses "$name is on '[join $wrong {, }]' instead of $edge"
        } else {
            incr on_edge
        }
    }
}

# stream twins
set pairs 0
set twins 0
foreach pin $pins {
    set name [lindex $pin 0]
    if {![string match str_in_* $name]} continue
    incr pairs
    set twin_name "str_out_[string range $name 7 end]"
    if {![dict exists $shapes_of $twin_name]} {
        lappend misses "$name has no $twin_name"
        continue
    }
    set west {}
    foreach shape [dict get $shapes_of $name] {
        if {[lindex $shape 0] eq "west"} { lappend west [lrange $shape 1 3] }
    }
    set east {}
    foreach shape [dict get $shapes_of $twin_name] {
        if {[lindex $shape 0] eq "east"} { lappend east [lrange $shape 1 3] }
    }
    if {[llength $west] != 1 || [llength $east] != 1} {
        lappend misses "$name has [llength $west] west shapes and $twin_name [llength $east] east shapes, expected one each"
        continue
    }
    lassign [lindex $west 0] west_layer west_x west_y
    lassign [lindex $east 0] east_layer east_x east_y
    if {$west_layer ne $east_layer || $west_y != $east_y} {
        lappend misses [format "%s %s y %.3f um, %s %s y %.3f um" \
            $name $west_layer [expr {double($west_y) / $dbu}] $twin_name $east_layer [expr {double($east_y) / $dbu}]]
        continue
    }
    incr twins
}
set out_pins [llength [lsearch -all -glob [dict keys $shapes_of] str_out_*]]
if {$out_pins != $pairs} {
    lappend misses "$pairs str_in pins but $out_pins str_out pins"
}

foreach miss [lrange $misses 0 19] {
    puts "  $miss"
}
if {[llength $misses] > 20} {
    puts "  ... [expr {[llength $misses] - 20}] more"
}
puts "twin_pins: [file tail $::env($source)]"
puts "twin_pins: $on_edge of $pin_count pins on their planned edge"
puts "twin_pins: $twins of $pairs stream pins with an east twin on the same layer and track"
if {$pin_count == 0 || $pairs == 0 || [llength $misses]} {
    puts "twin_pins: FAIL"
    exit 1
}
puts "twin_pins: PASS"
