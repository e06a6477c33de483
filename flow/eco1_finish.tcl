source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco1_settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/4_repair.odb
set block [ord::get_db_block]

# FILL
filler_placement $filler_masters
connect_supplies
check_placement
set markers [router_markers]
if {$markers > 0} { set markers [mend_routing] }
if {$markers > 0} { error "$markers router markers remain after fill" }

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# REPORT
set report [open $reports/eco1_final.rpt w]
puts $report "router markers [router_markers]"
puts $report "wiring faults [wiring_faults]"
extract_for_timing $rc_rules
puts $report "antenna violations [check_antennas -report_file $reports/eco1_antenna_final.rpt]"
puts $report [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report [format "worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $report ""
clock_table $report
puts $report ""
slack_table $report
puts $report ""
cell_mix $report
close $report
report_checks -path_delay max -group_path_count 2 > $reports/eco1_final_paths.rpt
report_checks -path_delay min -group_path_count 2 > $reports/eco1_final_hold_paths.rpt
