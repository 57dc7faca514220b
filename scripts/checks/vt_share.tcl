# SLVT share of the standard cells and utilization of a mip_lane database.
# Usage: CHECK_DB=build/eco/mip_lane.odb openroad -no_init -exit scripts/checks/vt_share.tcl

set slvt_limit 25.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "vt_share: no database (set CHECK_DB)"
    puts "vt_share: FAIL"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count by kind
# Fill and decap cells are spacers in the kit's LEF. Taps and end caps are
# one TAPCELL master here, so both are counted as taps.
set cells 0
set slvt 0
set rvt 0
set other_vt {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name] || [string match *WELLTAP $type] || [string match ENDCAP* $type]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        incr fill
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} {
            incr slvt
        } elseif {[string match *_R $name]} {
            incr rvt
        } elseif {![string match *_L $name]} {
            dict incr other_vt $name
        }
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {[dict size $other_vt]} {
    puts "vt_share: masters of neither LVT, SLVT nor RVT: [dict keys $other_vt]"
}
if {$cells == 0 || $core_area <= 0} {
    puts "vt_share: $cells standard cells, core area $core_area um2, nothing to measure"
    puts "vt_share: FAIL"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "vt_share: %d standard cells (%d fill left out), %d SLVT = %.2f%% (limit %.0f%%), %d RVT" \
    $cells $fill $slvt $share $slvt_limit $rvt]
puts [format "vt_share: utilization %.2f%% = (cells %.1f + taps %.1f + macros %.1f um2) / core %.1f um2" \
    $utilization $cell_area $tap_area $macro_area $core_area]
if {$share > $slvt_limit || [dict size $other_vt]} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: PASS"
