source $::env(LAYOUT_HOOKS)

# READ
# Both corners, the database of a stage and the SDC with the tree built
proc read_design {odb} {
    global cell_libs fast_cell_libs macro_libs platform_dir rc_rules dont_use_cells
    global min_signal_layer min_clock_layer max_routing_layer
    define_corners slow fast
    foreach lib [concat $cell_libs $macro_libs] { read_liberty -corner slow $lib }
    foreach lib [concat $fast_cell_libs $macro_libs] { read_liberty -corner fast $lib }
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $::env(RESULTS_DIR)/1_synth.sdc
    source $platform_dir/setRC.tcl
    use_extraction_rules $rc_rules
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Hold repair may use the kit's delay cells, which the rest of the flow
# leaves alone
proc repair_hold {margin {missed_only 0}} {
    global hold_delay_cells
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $margin {*}[hold_options $missed_only]
    set_dont_use $hold_delay_cells
}

proc connect_supplies {} {
    global power_net ground_net
    add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# CLOCK STRUCTURE
proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
    return [get_property [pin_of $iterm] arrival_max_rise]
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Registers and macros under a net, through buffers; clock gates end the search
proc clock_leaves {net} {
    set found {}
    foreach iterm [sinks_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set found [concat $found [clock_leaves [[$inst getFirstOutput] getNet]]]
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc gates_under {net} {
    set found {}
    foreach iterm [sinks_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set found [concat $found [gates_under [[$inst getFirstOutput] getNet]]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Clock gates of the memories, whose output drives a memory's clock pin
proc memory_clock_pins {gate} {
    set pins {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return $pins }
    foreach iterm [sinks_of $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
    }
    return $pins
}

proc memory_clock_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [llength [memory_clock_pins $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# Root gate, region gates by name, and the leaves of each group
proc clock_structure {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk_core] getNet]
    set root_gate [lindex [gates_under $port_net] 0]
    if {$root_gate eq ""} { error "no clock gate under clk_core" }
    set region_gates {}
    foreach gate [gates_under [[$root_gate findITerm GCLK] getNet]] {
        if {![regexp {u_gate_([a-z_0-9]+)} [$gate getName] -> region]} {
            error "[$gate getName] on the trunk is no region gate"
        }
        dict set region_gates $region $gate
    }
    if {[dict size $region_gates] != 5} { error "expected 5 region gates, found [dict size $region_gates]" }
    set groups [list always_on [clock_leaves $port_net]]
    dict for {region gate} $region_gates {
        lappend groups $region [clock_leaves [[$gate findITerm GCLK] getNet]]
    }
    return [list $root_gate $region_gates $groups]
}

proc mean_arrival {leaves} {
    set sum 0.0
    foreach iterm $leaves { set sum [expr {$sum + [arrival $iterm]}] }
    return [expr {$sum / [llength $leaves]}]
}

# Early arrival, that of the fast corner
proc mean_early_arrival {leaves} {
    set sum 0.0
    foreach iterm $leaves { set sum [expr {$sum + [get_property [pin_of $iterm] arrival_min_rise]}] }
    return [expr {$sum / [llength $leaves]}]
}

# REPORTS
proc clock_table {channel} {
    global budget_root_gate_ps budget_region_gate_ps limit_region_gate_ps budget_leaf_ps budget_skew_ps
    lassign [clock_structure] root_gate region_gates groups
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
    set box [[$root_gate findITerm CLK] getBBox]
    puts $channel [format "%-10s %-36s %8s %8s" gate instance arrival budget]
    puts $channel [format "%-10s %-36s %8.1f %8.0f" root [$root_gate getName] [arrival [$root_gate findITerm CLK]] $budget_root_gate_ps]
    set times {}
    dict for {region gate} $region_gates {
        set value [arrival [$gate findITerm CLK]]
        lappend times $value
        puts $channel [format "%-10s %-36s %8.1f %8.0f" $region [$gate getName] $value $budget_region_gate_ps]
    }
    set times [lsort -real $times]
    puts $channel [format "region gates within %.1f ps of each other, latest %.1f (limit %.0f)" \
        [expr {[lindex $times end] - [lindex $times 0]}] [lindex $times end] $limit_region_gate_ps]
    puts $channel [format "root gate clock pin %.1f um from the clk_core pin" \
        [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pin_x, ([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / $dbu}]]
    puts $channel ""
    puts $channel [format "%-10s %6s %8s %8s %8s %8s" group leaves earliest latest mean skew]
    set all {}
    foreach {group leaves} $groups {
        set times {}
        foreach iterm $leaves { lappend times [arrival $iterm] }
        set all [concat $all $times]
        set times [lsort -real $times]
        puts $channel [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] [lindex $times 0] \
            [lindex $times end] [mean_arrival $leaves] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    set all [lsort -real $all]
    puts $channel [format "%-10s %6d %8.1f %8.1f %8s %8.1f" all [llength $all] [lindex $all 0] [lindex $all end] "" \
        [expr {[lindex $all end] - [lindex $all 0]}]]
    puts $channel [format "budgets (ps): leaves %.0f, skew %.0f" $budget_leaf_ps $budget_skew_ps]
}

proc slack_table {channel} {
    puts $channel [format "%-8s %-5s %-5s %10s %12s %8s" clock corner check worst total failing]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set paths [find_timing_paths -path_group $name -corner $corner -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
                set worst [find_timing_paths -path_group $name -corner $corner -path_delay $delay]
                set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
                puts $channel [format "%-8s %-5s %-5s %10s %12.1f %8d" $name $corner $check $worst $total [llength $paths]]
            }
        }
    }
}

proc cell_mix {channel} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array set count {R 0 L 0 SL 0}
    set total 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { incr count($flavour) }
        incr total
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    puts $channel [format "cells %d, area %.1f um2" $total $area]
    foreach flavour {R L SL} {
        puts $channel [format "  %-3s %6d  %5.1f %%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
    }
    return [expr {double($count(SL)) / $total}]
}
