source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

set list_file [open $results/5_eco_limits.txt]
set listed [split [string trim [read $list_file]] "\n"]
close $list_file
set report [open $reports/limits_eco.rpt w]
if {[llength $listed] == 0} {
    puts $report "nothing to mend"
    close $report
    write_db $results/5_limits.odb
    exit
}

# REPAIR
# Each listed net was read over the target in sign-off's timer. A buffer or
# inverter that drives it is made stronger; any other driver gets a buffer
# beside it, so that the wire hangs on a buffer's drive. The clock trees are
# balanced by hand and are never edited here.
proc stronger {master_name} {
    global limit_drive_steps
    if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master_name -> kind drive flavour]} { return "" }
    foreach step [dict get $limit_drive_steps $kind] {
        if {[scan $step %d] >= max(4, 2 * $drive)} {
            set name ${kind}x${step}_ASAP7_75t_$flavour
            if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
        }
    }
    return ""
}

remove_fillers
global_route -start_incremental
set resized 0
set buffered 0
set skipped 0
foreach entry $listed {
    lassign $entry net_name driver_name driver_slew loads
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match *clock* $net_name] || [string match trunk_* $net_name]} {
        puts $report "left alone: $net_name"
        incr skipped
        continue
    }
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set driver [$block findInst [file dirname $driver_name]]
    set master [expr {$driver eq "NULL" ? "" : [stronger [[$driver getMaster] getName]]}]
    if {$master ne ""} {
        set driver_touch [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster $master]
        $driver setDoNotTouch $driver_touch
        puts $report "sized $driver_name to $master on $net_name"
        incr resized
    } else {
        set buffer [insert_buffer -buffer_cell $limit_buffer -net [get_nets $net_name] \
            -buffer_name limit_buffer -net_name limit_net]
        puts $report "buffered $net_name after $driver_name with [get_full_name $buffer]"
        incr buffered
    }
    $net setDoNotTouch $touch
}
detailed_placement
global_route -end_incremental
detailed_route -or_seed $route_seed {*}[route_options]
filler_placement $filler_masters
connect_supplies
check_placement

set markers [router_markers]
if {$markers > 0} { set markers [mend_routing] }
puts $report "drivers sized $resized, buffers added $buffered, nets left alone $skipped"
puts $report [format "cells added %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report "router markers $markers"
if {$markers > 0} { close $report; error "$markers router markers remain after the limit repair" }

# Extraction drops the router's patches, so the database is written first
write_db $results/5_limits.odb
extract_for_timing $rc_rules
slack_table $report
close $report
