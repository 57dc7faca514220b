# Stream twin pins and pin edges of a mip_lane database.
# Usage: CHECK_DB=build/eco/mip_lane.odb openroad -no_init -exit scripts/checks/twin_pins.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "twin_pins: no database (set CHECK_DB)"
    puts "twin_pins: FAIL"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# edge, layer and centre of each pin
proc pin_shapes {bterm} {
    global die
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edges {}
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend shapes [list $edges [[$box getTechLayer] getName] $centre_x $centre_y]
        }
    }
    return $shapes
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
set pins 0
set on_edge 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set edge [planned_edge $name]
    set shapes [pin_shapes $bterm]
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
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match str_in_* $name]} continue
    incr pairs
    set twin_name "str_out_[string range $name 7 end]"
    set twin [$block findBTerm $twin_name]
    if {$twin eq "NULL"} {
        lappend misses "$name has no $twin_name"
        continue
    }
    set west {}
    foreach shape [pin_shapes $bterm] {
        if {[lindex $shape 0] eq "west"} { lappend west [lrange $shape 1 3] }
    }
    set east {}
    foreach shape [pin_shapes $twin] {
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
set out_pins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] str_out_*]]
if {$out_pins != $pairs} {
    lappend misses "$pairs str_in pins but $out_pins str_out pins"
}

foreach miss [lrange $misses 0 19] {
    puts "  $miss"
}
if {[llength $misses] > 20} {
    puts "  ... [expr {[llength $misses] - 20}] more"
}
puts "twin_pins: $on_edge of $pins pins on their planned edge"
puts "twin_pins: $twins of $pairs stream pins with an east twin on the same layer and track"
if {$pins == 0 || $pairs == 0 || [llength $misses]} {
    puts "twin_pins: FAIL"
    exit 1
}
puts "twin_pins: PASS"
