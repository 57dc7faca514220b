# Liberty timing model of mip_lane at one corner, from the hand-off database.
# Usage: CORNER=SS [CHECK_DB=build/eco/mip_lane.odb] [SPEF=build/views/mip_lane_typical.spef] \
#        [LIBERTY_OUT=build/checks-dev/liberty/mip_lane_SS.lib] \
#        openroad -no_init -exit scripts/checks/write_liberty.tcl

source [file join [file dirname [info script]] corner.tcl]

set corner [check_env CORNER write_liberty]
set db_path build/eco/mip_lane.odb
if {[info exists ::env(CHECK_DB)]} { set db_path $::env(CHECK_DB) }
set spef build/views/mip_lane_typical.spef
if {[info exists ::env(SPEF)]} { set spef $::env(SPEF) }
set out build/checks-dev/liberty/mip_lane_$corner.lib
if {[info exists ::env(LIBERTY_OUT)]} { set out $::env(LIBERTY_OUT) }
check_file $db_path write_liberty
check_file $spef write_liberty

read_lefs
read_corner_libs $corner
read_db $db_path

# The model must not carry a driver at its inputs, so the constraints are
# read with port_drivers 0. Clocks are propagated through the built tree.
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc constraints/mip_lane_func.sdc
read_spef $spef

file mkdir [file dirname $out]
file delete -force $out
write_timing_model -library_name mip_lane_$corner -cell_name mip_lane $out
if {![file exists $out] || [file size $out] == 0} {
    puts "write_liberty: no model written to $out"
    puts "write_liberty: FAIL"
    exit 1
}
puts "write_liberty: $corner model of mip_lane in $out ([file size $out] bytes)"
