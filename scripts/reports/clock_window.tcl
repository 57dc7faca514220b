# Register window and SRAM clock lead of core_clk at one corner
# Usage: CHECK_DB=build/eco/mip_lane.odb CORNER=SS SPEF=build/views/mip_lane_TT.spef \
#        openroad -no_init -exit scripts/reports/clock_window.tcl

source [file join [file dirname [info script]] .. checks corner.tcl]

set corner [check_env CORNER clock_window]
read_lefs
read_corner_libs $corner
read_db [check_file [check_env CHECK_DB clock_window] clock_window]
set ::clock_tree_built 1
read_sdc constraints/mip_lane_func.sdc
load_parasitics [check_file [check_env SPEF clock_window] clock_window]

proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# registers
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set value [latency $pin]
    if {$value < $earliest} { set earliest $value }
    if {$value > $latest} { set latest $value }
}
puts [format "clock_window: %s registers %.1f to %.1f ps, window %.1f ps" $corner $earliest $latest [expr {$latest - $earliest}]]

# SRAM lead over the earliest register that drives its inputs
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} { lappend inputs $pin }
    }
    set first 1e9
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set cell [get_cells -of_objects $start]
        foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
            set value [latency $clock_pin]
            if {$value < $first} { set first $value }
        }
    }
    set clock [latency [get_pins $name/clk]]
    puts [format "clock_window: %s %s clock %.1f ps, earliest launching register %.1f ps, lead %.1f ps" \
        $corner $name $clock $first [expr {$first - $clock}]]
}
