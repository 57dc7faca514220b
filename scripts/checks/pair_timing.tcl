# One session of pair_timing.py: setup slack of the stream paths from lane
# u_a into lane u_b, timed flat or through the Liberty model, at SS.

source [file join [file dirname [info script]] corner.tcl]

set role [check_env ROLE pair_timing]
set pair [check_file [check_env PAIR_TOP pair_timing] pair_timing]
set sdc [check_file [check_env PAIR_SDC pair_timing] pair_timing]
set out [check_env SLACKS_OUT pair_timing]

if {$role eq "flat"} {
    set netlist [check_file [check_env NETLIST pair_timing] pair_timing]
    set spef [check_file [check_env SPEF pair_timing] pair_timing]
    read_corner_libs SS
    read_verilog $netlist
    read_verilog $pair
    link_design mip_lane_pair
    read_sdc $sdc
    foreach lane {u_a u_b} {
        read_spef -path $lane $spef
    }

    # Each crossing net joins a port net of each lane, which neither lane's
    # SPEF can annotate alone, so it is read once more as one stitched net.
    read_spef [check_file [check_env CROSSING_SPEF pair_timing] pair_timing]
    report_parasitic_annotation -report_unannotated > [check_env ANNOTATION_OUT pair_timing]
} else {
    read_liberty [check_file [check_env MODEL pair_timing] pair_timing]
    read_verilog $pair
    link_design mip_lane_pair
    read_sdc $sdc
}

# worst path through each crossing bit
proc crossing_slacks {} {
    set found {}
    foreach object [get_pins {u_a/str_out_valid u_a/str_out_data[*]}] {
        set paths [find_timing_paths -through $object -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            dict set found [get_full_name $object] {}
            continue
        }
        set path [lindex $paths 0]
        dict set found [get_full_name $object] [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return $found
}
set nominal [crossing_slacks]

# The flat pair is timed a second time with the block's derates.
if {$role eq "flat"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
    if {[llength $sram_cells]} {
        set_timing_derate -early 0.90 -cell_delay $sram_cells
        set_timing_derate -late 1.10 -cell_delay $sram_cells
    }
    set derated [crossing_slacks]
}

set report [open $out w]
dict for {pin entry} $nominal {
    if {$entry eq ""} {
        puts $report "$pin none"
        continue
    }
    lassign $entry slack startpoint endpoint
    if {$role eq "flat"} {
        set derated_slack [lindex [dict get $derated $pin] 0]
        if {$derated_slack eq ""} {
            puts $report "$pin none"
            continue
        }
        puts $report [format "%s %.3f %.3f %s %s" $pin $slack $derated_slack $startpoint $endpoint]
    } else {
        puts $report [format "%s %.3f %s %s" $pin $slack $startpoint $endpoint]
    }
}
close $report
puts "pair_timing: $role session wrote $out"
