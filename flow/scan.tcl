source flow/common.tcl
read_db [stage_db floorplan]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set chains_core 8

# clock domain of a register, traced back through gates and buffers to a port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach candidate [$inst getITerms] {
            set name [[$candidate getMTerm] getName]
            if {$name in {A CLK}} { set next $candidate }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$scan_enable_net eq ""} { error "scan_en has no port buffer" }

# swap DFFHQN for SDFHx1
# SDFHx1 has the same D, CLK and QN, and adds SE and SI. SE joins scan_en
# behind its port buffer. SI sits on the flop's own D net until the chains
# are stitched after global placement, so shift mode holds the data.
set swapped {}
set other_registers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFFHQN* $master_name]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            lappend other_registers "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set x [lindex [$inst getLocation] 0]
    set y [lindex [$inst getLocation] 1]
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL"} { $module addInst $scan_inst }
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    [$scan_inst findITerm SI] connect [dict get $nets D]
    lappend swapped $scan_inst
}
if {[llength $other_registers]} {
    error "registers without a scan twin: [join $other_registers {, }]"
}
puts "[llength $swapped] flops swapped to $scan_flop"

# chain plan
# Chains 0 to 7 share the core_clk flops evenly and chain 8 takes every
# cfg_clk flop. A synchronizer's first stage is marked so that the stitcher
# never ends a chain on it.
set core_flops {}
set cfg_flops {}
foreach inst $swapped {
    set domain [clock_port [$inst findITerm CLK]]
    switch -- $domain {
        core_clk { lappend core_flops $inst }
        cfg_clk { lappend cfg_flops $inst }
        default { error "[$inst getName] is clocked from '$domain', which is neither core_clk nor cfg_clk" }
    }
}
proc first_stage {inst} {
    set d_net [[$inst findITerm D] getNet]
    set domain [clock_port [$inst findITerm CLK]]
    foreach bterm [$d_net getBTerms] { return 1 }
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set driver_clock [$driver findITerm CLK]
        if {[[$driver getMaster] isBlock]} { set driver_clock [$driver findITerm clk] }
        if {$driver_clock eq "NULL"} continue
        if {[clock_port $driver_clock] ne $domain} { return 1 }
    }
    return 0
}

set plan [open build/scan/chain_plan.tsv w]
puts $plan "chain\tclock\tscan_in\tscan_out\tinstance\tsynchronizer_first_stage"
set names [lsort [lmap inst $core_flops {$inst getName}]]
set count [llength $names]
foreach name $names index [lsearch -all $names *] {
    set chain [expr {$index * $chains_core / $count}]
    puts $plan "$chain\tcore_clk\tscan_in\[$chain\]\tscan_out\[$chain\]\t$name\t[first_stage [$block findInst $name]]"
}
foreach name [lsort [lmap inst $cfg_flops {$inst getName}]] {
    puts $plan "8\tcfg_clk\tscan_in\[8\]\tscan_out\[8\]\t$name\t[first_stage [$block findInst $name]]"
}
close $plan
puts "chain plan: $count core_clk flops on $chains_core chains, [llength $cfg_flops] cfg_clk flops on chain 8"

write_db [stage_db scan]
