source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(PLACE_STEP)

foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
if {$step eq "global"} {
    read_db $results/2_floorplan.odb
} else {
    read_db $results/3_place_global.odb
}

# A constraint whose objects are missing is only a warning in the timer, so
# the read is captured and such a warning stops the stage.
utl::teeStringBegin
read_sdc $results/1_synth.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|names nothing)} $sdc_log]
if {$unmatched} { error "$unmatched constraints match nothing" }

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# The placer fences in every region that it is given, so the plan's regions
# guide as start places instead: each unit's cells start spread over its box
# and are free to leave it.
if {$step eq "global"} {
    set core [$block getCoreArea]
    expr {srand($place_seed)}
    set guided 0
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
        set box {0.25 0.25 0.75 0.75}
        foreach entry $region_plan {
            lassign $entry name patterns region_box
            if {1 in [lmap pattern $patterns {string match $pattern [$inst getName]}]} {
                set box $region_box
                incr guided
                break
            }
        }
        lassign $box fx0 fy0 fx1 fy1
        set x [expr {[$core xMin] + round(($fx0 + rand() * ($fx1 - $fx0)) * [$core dx])}]
        set y [expr {[$core yMin] + round(($fy0 + rand() * ($fy1 - $fy0)) * [$core dy])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "placement guides: $guided cells start in their unit's region"
    global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -random_seed $place_seed
    write_db $results/3_place_global.odb
    write_def $results/3_place_global.def
    exit
}

# MEMORY CLOCK GATES
# Each memory's clock gate stands at the memory's clock pin, outside the
# halo, before the scan enable tree is built to the gates' places.
source $::env(FLOW_DIR)/common.tcl
set memory_gates [memory_clock_gates]
if {[llength $memory_gates] != $memory_clock_pin_count} {
    error "found [llength $memory_gates] memory clock gates, expected $memory_clock_pin_count"
}
set gate_master [[ord::get_db] findMaster $memory_gate_master]
set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach gate $memory_gates {
    if {![$gate swapMaster $gate_master]} { error "cannot size [$gate getName] to $memory_gate_master" }
    set pin [lindex [memory_clock_pins $gate] 0]
    set macro_box [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $gap - [$gate_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SPARES
# Placed after the chains are stitched, so that no chain takes a spare flop
source $::env(FLOW_DIR)/spares.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
foreach gate $memory_gates { $gate setPlacementStatus FIRM }
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
improve_placement
check_placement -verbose

# STAGE CHECKS
# Stitching and repair add buffers whose supply pins start open
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
        }
    }
}
if {$unconnected} { error "$unconnected supply pins are not on their supply net" }
check_power_grid -net $power_net
check_power_grid -net $ground_net

# The reset inputs carry only their set_max_delay bounds, so input delays are
# not asked for. Spare flops have their clock tied low, so the check lists
# exactly their clock pins; any other line stops the stage.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} { incr spare_flops }
}
utl::teeStringBegin
set clean [check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock \
    -loops -generated_clocks -clock_gating]
set setup_log [utl::teeStringEnd]
set unclocked 0
set gaps 0
foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq "" || [regexp {^\s+spare_[a-z_0-9]+_dff_[0-9]+/CLK$} $line]} { continue }
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> unclocked]} { continue }
    incr gaps
}
if {$gaps || $unclocked != $spare_flops || ($clean && $spare_flops)} {
    error "the constraints leave gaps, see check_setup above ($unclocked unclocked pins for $spare_flops spare flops)"
}

# REPORT
estimate_parasitics -placement
set report [open $reports/place_timing.rpt w]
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
report_checks -path_delay max -group_path_count 2 > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
