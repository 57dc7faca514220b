# CI gate on the placed database: constraints that match nothing (both
# modes), unconstrained endpoints (func), illegal macros and supply pins
# left off the grid.

source flow/common.tcl
read_db [stage_db place]
read_slow_libs
source $kit/setRC.tcl
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# Each query that the SDC makes must find something, so the finders are
# wrapped to stop on an empty answer.
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $finder ci_$finder
    proc $finder {args} [string map [list FINDER $finder] {
        set found [ci_FINDER {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "FINDER $args matches nothing"
        }
        return $found
    }]
}
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
if {[catch {read_sdc constraints/mip_lane_$mode.sdc} message]} {
    lappend failures "SDC $mode: $message"
} else {
    puts "SDC $mode: every query matched"
}

# unconstrained endpoints, unclocked registers and loops
# Shift mode holds every unit clock gate open with SE at 1, which OpenSTA
# does not propagate, so only the func mode is held to this.
if {$mode eq "func" && ![llength $failures]} {
    estimate_parasitics -placement
    check_setup -verbose > build/ci/check_setup_$mode.txt
    if {![file exists build/ci/check_setup_$mode.txt]} {
        lappend failures "check_setup wrote no report"
    } else {
        set handle [open build/ci/check_setup_$mode.txt]
        set findings [string trim [read $handle]]
        close $handle
        if {$findings ne ""} {
            lappend failures "check_setup: [lindex [split $findings \n] 0] ... (build/ci/check_setup_$mode.txt)"
        } else {
            puts "check_setup: no unconstrained endpoint, unclocked register or loop"
        }
    }
}

# macros
set die [$block getDieArea]
set macros [find_srams]
if {[llength $macros] != 6} {
    lappend failures "[llength $macros] SRAMs found, 6 planned"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
if {$mode eq "func"} {
    if {[catch {check_placement -verbose} message]} {
        lappend failures "check_placement: $message"
    } else {
        puts "placement legal, [llength $macros] SRAMs inside the die and apart"
    }
}

# supply pins
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} {
    lappend failures "$floating supply pins on no net"
}
if {$mode eq "func"} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file build/ci/power_grid_$net.txt} message]} {
            lappend failures "check_power_grid $net: $message"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "ci checks ($mode): passed"
