source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_db $results/3_place.odb
read_sdc $results/1_synth.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GATES
# The root gate is the clock gate on the clk_core port net, the region gates
# those behind it. A region is named after the unit that holds most of its leaves.
set clock_port [$block findBTerm clk_core]
set root_net [$clock_port getNet]
set root_gate NULL
foreach iterm [$root_net getITerms] {
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} { set root_gate [$iterm getInst] }
}
if {$root_gate eq "NULL"} { error "no clock gate on clk_core" }
set root_output [[$root_gate findITerm GCLK] getNet]

proc leaves_of {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        lappend leaves $iterm
    }
    return $leaves
}

proc region_of {leaves} {
    global region_plan
    array set votes {}
    foreach iterm $leaves {
        set name [[$iterm getInst] getName]
        foreach entry $region_plan {
            foreach pattern [lindex $entry 1] {
                if {[string match $pattern $name]} { incr votes([lindex $entry 0]) }
            }
        }
    }
    set best unknown
    set most 0
    foreach {region count} [array get votes] {
        if {$count > $most} { set best $region; set most $count }
    }
    return $best
}

set region_gates {}
foreach iterm [leaves_of $root_output] {
    set inst [$iterm getInst]
    if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
    set leaves [leaves_of [[$inst findITerm GCLK] getNet]]
    lappend region_gates [list [region_of $leaves] $inst]
}
if {[llength $region_gates] != 5} { error "expected 5 region gates, found [llength $region_gates]" }

# TAPS
# The root gate stands just inside the core above the clk_core pin, and each
# region gate at the centre of its leaves, where the trunk delivers the clock.
set core [$block getCoreArea]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
$root_gate setLocation $pin_x [expr {[$core yMin] + 2 * $dbu}]
foreach entry $region_gates {
    lassign $entry region gate
    set sum_x 0
    set sum_y 0
    set leaves [leaves_of [[$gate findITerm GCLK] getNet]]
    foreach iterm $leaves {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $gate setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
}

# The tree builder moves gates to where it likes them, so the legalized
# gates are fixed before it runs.
# The RTL's ICGx1 gates are sized up in place; their function is the same.
set gates [list $root_gate]
foreach entry $region_gates { lappend gates [lindex $entry 1] }
foreach gate $gates {
    if {![$gate swapMaster [[ord::get_db] findMaster $clock_gate_master]]} {
        error "cannot size [$gate getName] to $clock_gate_master"
    }
}
foreach gate $gates { $gate setPlacementStatus PLACED }
detailed_placement
foreach gate $gates { $gate setPlacementStatus FIRM }

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set ::clock_tree_built 1
read_sdc $results/1_synth.sdc
detailed_placement
estimate_parasitics -placement

# REPORT
# Arrivals of the rising edge, which every register and gate uses
proc arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc clock_leaves {net} {
    # Registers and macros under a net, through the tree's buffers and inverters
    set found {}
    foreach iterm [leaves_of $net] {
        set master [[$iterm getInst] getMaster]
        set output [[$iterm getInst] getFirstOutput]
        if {[regexp {^(BUF|INV|HB)} [$master getName]] && $output ne "NULL"} {
            set found [concat $found [clock_leaves [$output getNet]]]
        } elseif {![regexp {^ICG} [$master getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc verdict {value budget {limit ""}} {
    if {$value <= $budget} { return "within budget" }
    if {$limit ne "" && $value <= $limit} { return "over budget, within limit" }
    return "OVER"
}

set report [open $reports/cts_trial.rpt w]
puts $report [format "%-10s %-36s %8s %8s  %s" gate instance arrival budget ""]
set root_arrival [arrival [$root_gate findITerm CLK]]
puts $report [format "%-10s %-36s %8.1f %8.0f  %s" root [$root_gate getName] $root_arrival \
    $budget_root_gate_ps [verdict $root_arrival $budget_root_gate_ps]]
foreach entry $region_gates {
    lassign $entry region gate
    set gate_arrival [arrival [$gate findITerm CLK]]
    puts $report [format "%-10s %-36s %8.1f %8.0f  %s" $region [$gate getName] $gate_arrival \
        $budget_region_gate_ps [verdict $gate_arrival $budget_region_gate_ps $limit_region_gate_ps]]
}

puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s %8s  %s" region leaves earliest latest mean skew ""]
set all {}
set groups [list [list always_on [clock_leaves $root_net]]]
foreach entry $region_gates {
    lassign $entry region gate
    lappend groups [list $region [clock_leaves [[$gate findITerm GCLK] getNet]]]
}
foreach entry $groups {
    lassign $entry region leaves
    set times {}
    foreach iterm $leaves { lappend times [arrival $iterm] }
    set all [concat $all $times]
    set times [lsort -real $times]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f  %s" $region [llength $times] \
        [lindex $times 0] [lindex $times end] [expr {$sum / [llength $times]}] \
        [expr {[lindex $times end] - [lindex $times 0]}] [verdict [lindex $times end] $budget_leaf_ps]]
}
set all [lsort -real $all]
set skew [expr {[lindex $all end] - [lindex $all 0]}]
puts $report [format "%-10s %6d %8.1f %8.1f %8s %8.1f  %s" all [llength $all] [lindex $all 0] [lindex $all end] \
    "" $skew "skew [verdict $skew $budget_skew_ps]"]
puts $report ""
puts $report [format "budgets (ps): root gate %.0f, region gates %.0f (limit %.0f), leaves %.0f, skew %.0f" \
    $budget_root_gate_ps $budget_region_gate_ps $limit_region_gate_ps $budget_leaf_ps $budget_skew_ps]

puts $report ""
puts $report "# clock  worst slack (ps)  total negative slack (ps)  failing endpoints"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set failing [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    set worst [get_property [lindex [find_timing_paths -path_group $name] 0] slack]
    puts $report [format "%-8s %10.1f %12.1f %8d" $name $worst $total [llength $failing]]
}
close $report

report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 2 > $reports/cts_paths.rpt

write_db $results/4_cts_trial.odb
