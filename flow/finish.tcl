source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/5_limits.odb
connect_supplies
check_placement

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
# Fill and taps have no Liberty view and no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# REPORT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} { continue }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}

set report [open $reports/final.rpt w]
puts $report [format "utilization %.1f %% (cells, taps and macros over the core)" \
    [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
puts $report "router markers [router_markers]"
puts $report "wiring faults [wiring_faults]"
extract_for_timing $rc_rules
puts $report "antenna violations [check_antennas -report_file $reports/antenna_final.rpt]"
puts $report [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report ""
clock_table $report
puts $report ""
slack_table $report
puts $report ""
cell_mix $report
close $report
report_clock_skew > $reports/final_skew.rpt
report_checks -path_delay max -group_path_count 2 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 2 > $reports/final_hold_paths.rpt
