source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# READ
# Clocks are propagated from the start, so that no planned latency stays on a
# gate pin once the tree stands.
read_design $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells_before [llength [$block getInsts]]

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# PORTS
# Every signal port gets a buffer of its own. A port that met only buffers was
# once left alone, but timing repair later merged three such buffers into
# logic, so none is skipped now.
keep_port_buffers
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[$bterm getName] in {clk_core clk_pix clk_tl clk_cfg}} { continue }
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
puts "port buffers $port_buffers"
detailed_placement

# GATES
lassign [clock_structure] root_gate region_gates
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set trunk_net [[$root_gate findITerm GCLK] getNet]

set gates [concat $root_gate [dict values $region_gates]]
foreach gate $gates {
    set master [expr {$gate eq $root_gate ? $root_gate_master : $clock_gate_master}]
    if {![$gate swapMaster [[ord::get_db] findMaster $master]]} {
        error "cannot size [$gate getName] to $master"
    }
}

# TAPS
# The root gate stands in the first row above the clk_core pin. Each region
# gate stands at the centre of its own leaves.
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set gate_width [[$root_gate getMaster] getWidth]
$root_gate setLocation [expr {$pin_x - $gate_width / 2}] [$core yMin]
dict for {region gate} $region_gates {
    $gate setLocation {*}[centre_of [sinks_of [[$gate findITerm GCLK] getNet]]]
}
foreach gate $gates { $gate setPlacementStatus PLACED }
detailed_placement
foreach gate $gates { $gate setPlacementStatus FIRM }

# The gates have moved, so each test enable joins the nearest leaf of the
# scan enable tree
set enable_leaves {}
foreach inst [$block getInsts] {
    if {[string match scan_en_leaf_*_buffer [$inst getName]]} { lappend enable_leaves $inst }
}
foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set nearest ""
    foreach leaf $enable_leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
    }
    set enable [$gate findITerm SE]
    set old_net [$enable getNet]
    set new_net [[$nearest findITerm Y] getNet]
    foreach net [list $old_net $new_net] { $net setDoNotTouch 0 }
    $enable disconnect
    $enable connect $new_net
    foreach net [list $old_net $new_net] { $net setDoNotTouch 1 }
}

# ALWAYS-ON BRANCH
# The flops on clk_core itself get a branch of their own, so that the port
# net holds only the root gate and a short wire.
lassign [$root_gate getLocation] root_x root_y
set always_on_loads {}
foreach iterm [sinks_of $port_net] {
    if {[$iterm getInst] ne $root_gate} { lappend always_on_loads [pin_of $iterm] }
}
set always_on_head [insert_buffer -buffer_cell $always_on_buffer -load_pins $always_on_loads \
    -location [list [expr {double($root_x) / $dbu + 3.0}] [expr {double($root_y) / $dbu}]] \
    -buffer_name always_on_head -net_name always_on_clock]
set always_on_head [$block findInst [get_full_name $always_on_head]]
set always_on_net [[$always_on_head findITerm Y] getNet]

# TRUNK
# One chain of buffers for each region gate, up from the root gate and then
# across, built backwards from the gate. The root gate drives the first
# stretch of every chain itself.
proc along {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    if {$distance <= $rise} {
        return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set run [expr {$distance - $rise}]
    return [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
}

proc fix_in_place {insts} {
    foreach inst $insts { if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus PLACED } }
    detailed_placement
    foreach inst $insts { $inst setPlacementStatus FIRM }
}

set root_point [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu + 1.0}]]
set trunk_buffers {}
dict for {region gate} $region_gates {
    lassign [$gate getLocation] x y
    set gate_point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set length [expr {abs([lindex $gate_point 0] - [lindex $root_point 0]) + abs([lindex $gate_point 1] - [lindex $root_point 1])}]
    set stretches [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set load [pin_of [$gate findITerm CLK]]
    for {set k [expr {$stretches - 1}]} {$k >= 1} {incr k -1} {
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [list $load] \
            -location [along $root_point $gate_point [expr {$k * $length / $stretches}]] \
            -buffer_name trunk_$region -net_name trunk_$region]
        lappend trunk_buffers [$block findInst [get_full_name $buffer]]
        set load [get_pins [get_full_name $buffer]/A]
    }
    puts [format "trunk %-10s %6.1f um, %d buffers" $region $length [expr {$stretches - 1}]]
}
fix_in_place $trunk_buffers

# Trunk wires go on the upper layers at double spacing. The width tables of
# M6 and M7 hold no double width (0.032 um, then 0.16 um), so the width stays.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
proc route_as_trunk {net} {
    global trunk_layers
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_on_layers [$net getName] $trunk_layers
}
route_as_trunk $trunk_net
foreach buffer $trunk_buffers { route_as_trunk [[$buffer findITerm Y] getNet] }

# Early gates are padded at their clock pin until all arrive within the
# spread. The trunk is priced on global routes: estimates from the placement
# leave long trunks some 10 ps faster than the routed wires.
for {set pass 0} {$pass < 12} {incr pass} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set latest 0.0
    dict for {region gate} $region_gates {
        set latest [expr {max($latest, [arrival [$gate findITerm CLK]])}]
    }
    set pads {}
    dict for {region gate} $region_gates {
        if {[arrival [$gate findITerm CLK]] >= $latest - $trunk_spread_ps} { continue }
        lassign [$gate getLocation] x y
        set buffer [insert_buffer -buffer_cell $trunk_pad_buffer -load_pins [list [pin_of [$gate findITerm CLK]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
            -buffer_name trunk_pad_$region -net_name trunk_pad_$region]
        lappend pads [$block findInst [get_full_name $buffer]]
    }
    if {![llength $pads]} { break }
    foreach pad $pads { route_as_trunk [[$pad findITerm Y] getNet] }
    set trunk_buffers [concat $trunk_buffers $pads]
    fix_in_place $trunk_buffers
}
foreach inst [concat $gates $trunk_buffers] { set_dont_touch [get_cells [$inst getName]] }

# MEMORY GATES
# The memories' clock gates leave the region nets before the leaf trees are
# built, and join branches of their own once the trees stand.
set memory_branches [dict create]
set memory_gates [memory_clock_gates]
dict for {region gate} $region_gates {
    set region_net [[$gate findITerm GCLK] getNet]
    foreach memory_gate $memory_gates {
        if {[[$memory_gate findITerm CLK] getNet] eq $region_net} { dict lappend memory_branches $region $memory_gate }
    }
}
set branched [llength [concat {*}[dict values $memory_branches]]]
if {$branched != [llength $memory_gates] || $branched != $memory_clock_pin_count} {
    error "$branched of [llength $memory_gates] memory clock gates hang on a region gate, expected $memory_clock_pin_count"
}
foreach memory_gate $memory_gates { [$memory_gate findITerm CLK] disconnect }

# LEAF TREES
set tree_nets [list [$always_on_net getName]]
dict for {region gate} $region_gates { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }
foreach port {clk_pix clk_tl clk_cfg} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[tree_options]
detailed_placement
set groups [lindex [clock_structure] 2]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# MEMORY HEADS
# Each region's memory gates hang on a head buffer beside the region gate,
# which drives the long wire to the memories. With the head at the memories
# the gate drove that wire itself, and the heads slowed the region gates, and
# every leaf behind them, by 13 to 28 ps after the leaves had been balanced
# (run r14).
set branch_cells {}
set memory_heads [dict create]
dict for {region branch_gates} $memory_branches {
    set gate [dict get $region_gates $region]
    set region_net [[$gate findITerm GCLK] getNet]
    set clock_pins {}
    foreach memory_gate $branch_gates {
        [$memory_gate findITerm CLK] connect $region_net
        lappend clock_pins [pin_of [$memory_gate findITerm CLK]]
    }
    lassign [$gate getLocation] x y
    set head [insert_buffer -buffer_cell $memory_head_buffer -load_pins $clock_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
        -buffer_name memory_head_$region -net_name memory_clock_$region]
    set head [$block findInst [get_full_name $head]]
    dict set memory_heads $region $head
    lappend branch_cells $head
}
fix_in_place $branch_cells

# LEAF BALANCE
# Regions whose leaves come early are padded behind their gate, and the
# always-on branch ahead of its head, until every mean is within the spread
# of the latest. The memory heads stay on the gate, ahead of the pads.
estimate_parasitics -placement
set latest 0.0
foreach {group leaves} $groups { set latest [expr {max($latest, [mean_arrival $leaves])}] }
set pads {}
dict for {region gate} $region_gates {
    set head_input ""
    if {[dict exists $memory_heads $region]} { set head_input [[dict get $memory_heads $region] findITerm A] }
    for {set pass 0} {$pass < 8} {incr pass} {
        if {[mean_arrival [dict get $groups $region]] >= $latest - $leaf_spread_ps} { break }
        lassign [$gate getLocation] x y
        set loads {}
        foreach iterm [sinks_of [[$gate findITerm GCLK] getNet]] {
            if {$iterm ne $head_input} { lappend loads [pin_of $iterm] }
        }
        set pad [insert_buffer -buffer_cell $leaf_pad_buffer -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 0.27}]] \
            -buffer_name leaf_pad_$region -net_name leaf_pad_$region]
        lappend pads [$block findInst [get_full_name $pad]]
        estimate_parasitics -placement
    }
}
set head_input [pin_of [$always_on_head findITerm A]]
for {set pass 0} {$pass < 40} {incr pass} {
    if {[mean_arrival [dict get $groups always_on]] >= $latest - $leaf_spread_ps} { break }
    set pad [insert_buffer -buffer_cell $always_on_pad_buffer -load_pins [list $head_input] \
        -location [list [expr {double($root_x) / $dbu + 3.0}] [expr {double($root_y) / $dbu + 0.27 * ($pass + 1)}]] \
        -buffer_name always_on_pad -net_name always_on_pad]
    set head_input [get_pins [get_full_name $pad]/A]
    lappend pads [$block findInst [get_full_name $pad]]
    estimate_parasitics -placement
}
fix_in_place $pads
foreach inst [concat $always_on_head $pads] { set_dont_touch [get_cells [$inst getName]] }

# MEMORY BRANCHES
# Each branch is padded at its head until its clock pins arrive the lead
# before the region's mean leaf at the fast corner, where the memories' hold
# binds. The branch has fewer and more loaded stages than the leaf tree, so
# its lead grows at the slow corner: it is also padded until its earliest pin
# there is within the skew budget, less a guard for routing and extraction,
# of the latest leaf. The latest leaf is read once the leaves are balanced.
proc earliest_slow {iterms} {
    set earliest inf
    foreach iterm $iterms { set earliest [expr {min($earliest, [arrival $iterm])}] }
    return $earliest
}
proc latest_leaf {groups} {
    set latest 0.0
    foreach {group leaves} $groups {
        foreach iterm $leaves { set latest [expr {max($latest, [arrival $iterm])}] }
    }
    return $latest
}
estimate_parasitics -placement
set slow_floor [expr {[latest_leaf $groups] - $memory_skew_budget_ps + $memory_skew_guard_ps}]
set branch_report {}
set memory_pins_all {}
dict for {region branch_gates} $memory_branches {
    set memory_pins {}
    foreach memory_gate $branch_gates { set memory_pins [concat $memory_pins [memory_clock_pins $memory_gate]] }
    set memory_pins_all [concat $memory_pins_all $memory_pins]
    set head_input [pin_of [[dict get $memory_heads $region] findITerm A]]
    lassign [[dict get $region_gates $region] getLocation] x y
    set target [expr {[mean_early_arrival [dict get $groups $region]] - $memory_clock_lead_ps}]
    set branch_pads 0
    for {set pass 0} {$pass < 16} {incr pass} {
        if {[mean_early_arrival $memory_pins] >= $target - $memory_spread_ps
            && [earliest_slow $memory_pins] >= $slow_floor} { break }
        set pad [insert_buffer -buffer_cell $memory_pad_buffer -load_pins [list $head_input] \
            -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu + 0.27 * ($pass + 2)}]] \
            -buffer_name memory_pad_$region -net_name memory_pad_$region]
        set head_input [get_pins [get_full_name $pad]/A]
        lappend branch_cells [$block findInst [get_full_name $pad]]
        incr branch_pads
        estimate_parasitics -placement
    }
    if {[mean_early_arrival $memory_pins] < $target - $memory_spread_ps || [earliest_slow $memory_pins] < $slow_floor} {
        error "the $region memory branch misses its lead or floor after $branch_pads pads"
    }
    # Pads only delay a branch, so one that is late without pads is as early as
    # its gates allow. It keeps a shorter lead, and hold repair then serves the
    # memory inputs. A late branch with pads was padded too far.
    if {[mean_early_arrival $memory_pins] > $target + 2 * $memory_spread_ps} {
        set late [format "the %s memory branch arrives %.1f ps at the fast corner, later than its target %.1f" \
            $region [mean_early_arrival $memory_pins] $target]
        if {$branch_pads > 0} { error $late }
        puts "Warning: $late, with no pads (lead [format %.1f [expr {[mean_early_arrival [dict get $groups $region]] - [mean_early_arrival $memory_pins]}]] ps)"
    }
    lappend branch_report [format "%-10s %2d gates %2d pads  fast %6.1f ps (target %6.1f, leaves %6.1f)  slow %6.1f to %6.1f ps (floor %6.1f, leaves %6.1f)" \
        $region [llength $branch_gates] $branch_pads [mean_early_arrival $memory_pins] $target \
        [mean_early_arrival [dict get $groups $region]] [earliest_slow $memory_pins] [mean_arrival $memory_pins] \
        $slow_floor [mean_arrival [dict get $groups $region]]]
}
fix_in_place $branch_cells
foreach inst [concat $branch_cells $memory_gates] { set_dont_touch [get_cells [$inst getName]] }

# The pads sit ahead of the heads, so the leaves must not have moved
estimate_parasitics -placement
set latest [latest_leaf $groups]
set earliest [earliest_slow $memory_pins_all]
foreach {group leaves} $groups { set earliest [expr {min($earliest, [earliest_slow $leaves])}] }
if {$latest - $earliest > $memory_skew_budget_ps - $memory_skew_guard_ps} {
    error [format "core clock pins span %.1f to %.1f ps, over the %.0f ps budget less its guard" \
        $earliest $latest $memory_skew_budget_ps]
}
foreach iterm [concat $memory_pins_all] {
    if {[arrival $iterm] > $budget_leaf_ps} {
        error [format "memory clock pin %s arrives at %.1f ps, over the leaf budget" [[$iterm getInst] getName] [arrival $iterm]]
    }
}
set skew_line [format "core clock pins, memories included: %.1f to %.1f ps, %.1f ps (budget %.0f, guard %.0f)" \
    $earliest $latest [expr {$latest - $earliest}] $memory_skew_budget_ps $memory_skew_guard_ps]
puts $skew_line

# TIMING REPAIR
# Port budgets follow the mean arrival of the built tree.
read_sdc $results/1_synth.sdc

estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
set report [open $reports/cts.rpt w]
clock_table $report
puts $report ""
puts $report [format "trunk buffers and pads %d, leaf and always-on pads %d" [llength $trunk_buffers] [llength $pads]]
puts $report $skew_line
puts $report "memory branches"
foreach line $branch_report { puts $report "  $line" }
puts $report [format "cells added %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report ""
slack_table $report
puts $report ""
set slvt_share [cell_mix $report]
close $report
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 2 > $reports/cts_paths.rpt

if {$slvt_share > $max_slvt_share} { error [format "SLVT is %.1f %% of the cells" [expr {100 * $slvt_share}]] }

write_db $results/4_cts.odb
