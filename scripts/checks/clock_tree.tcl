# Insertion delay and skew of core_clk at one corner.
# Usage: CHECK_DB=build/eco/mip_lane.odb CORNER=SS [SPEF=build/views/mip_lane_TT.spef] \
#        openroad -no_init -exit scripts/checks/clock_tree.tcl

source [file join [file dirname [info script]] corner.tcl]

set insertion_limit 350.0
set skew_limit 80.0

set db_path [check_file [check_env CHECK_DB clock_tree] clock_tree]
set corner [check_env CORNER clock_tree]
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [check_file $::env(SPEF) clock_tree]
}

read_lefs
read_corner_libs $corner
read_db $db_path
set ::clock_tree_built 1
read_sdc constraints/mip_lane_func.sdc
set parasitics [load_parasitics $spef]

# sinks
# Registers and SRAM clock pins are sinks. The unit clock gates are not,
# because the tree runs on through them. OpenSTA already lists the SRAMs
# among the registers, so sinks are kept by name to count each pin once.
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set sram_sinks 0
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [get_pins -quiet "[$inst getName]/clk"]
        if {[llength $pin] == 1} {
            dict set sinks [get_full_name $pin] $pin
            incr sram_sinks
        }
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins {*}[get_pins -quiet "[$inst getName]/CLK"]
    }
}
if {[dict size $sinks] == 0} {
    puts "clock_tree: no register is clocked by core_clk"
    puts "clock_tree: FAIL"
    exit 1
}

# A clock port that drives a sink or a clock gate directly means that no
# tree has been built yet.
set on_port 0
foreach pin [concat [dict values $sinks] $gate_pins] {
    if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
        incr on_port
    }
}
if {$on_port} {
    puts "clock_tree: $on_port sinks and clock gates hang on a clock port net, so no tree is built"
    puts "clock_tree: FAIL"
    exit 1
}

# latency of each sink
# A sink's latency is taken midway between its early and late arrival, so
# the OCV derates of the constraints cancel out.
set latencies {}
set unreached {}
foreach pin [dict values $sinks] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unreached [get_full_name $pin]
        continue
    }
    lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
if {[llength $unreached]} {
    puts "clock_tree: [llength $unreached] sinks without a core_clk arrival, such as [lindex $unreached 0]"
    puts "clock_tree: FAIL"
    exit 1
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set total 0.0
foreach entry $latencies {
    set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $latencies]}]
set skew [expr {$latest - $earliest}]

puts "clock_tree: $corner core_clk, [dict size $sinks] sinks ($sram_sinks SRAM), parasitics $parasitics"
puts [format "clock_tree: insertion max %.1f ps at %s, mean %.1f ps (limit %.0f ps)" $latest $latest_pin $mean $insertion_limit]
puts [format "clock_tree: skew %.1f ps, earliest %.1f ps at %s (limit %.0f ps)" $skew $earliest $earliest_pin $skew_limit]
if {$latest <= 0.0} {
    puts "clock_tree: core_clk has no insertion delay, so no tree is built"
    puts "clock_tree: FAIL"
    exit 1
}
if {$latest > $insertion_limit || $skew > $skew_limit} {
    puts "clock_tree: FAIL"
    exit 1
}
puts "clock_tree: PASS"
