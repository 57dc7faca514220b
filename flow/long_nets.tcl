# Long signal nets, for the clock tree and global route stages
# Repair buffers every signal net longer than max_wire_length (um). A net
# whose load pin stands farther than a limit from its driver pin (Manhattan
# distance between pin centres) is returned with that distance in um. Run 34
# routed a 150 um net from an AO33x2 to its one load unbuffered, and that
# load missed sign-off's 0.32 ns slew at SS.
set max_wire_length 100
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}
proc long_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || $loads eq {}} continue
        lassign [pin_centre $driver] x y
        set far 0
        foreach iterm $loads {
            lassign [pin_centre $iterm] load_x load_y
            set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
        }
        set far [ord::dbu_to_microns $far]
        if {$far > $limit} { lappend found [list [$net getName] $far] }
    }
    return [lsort -real -decreasing -index 1 $found]
}
