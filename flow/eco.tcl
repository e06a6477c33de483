source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/5_route.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The routed database goes on unchanged when extraction finds nothing to mend.
# Extraction drops the router's patches, so the copy is written first.
write_db $results/5_eco.odb
write_def $results/5_eco.def

# EXTRACTED TIMING
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

extract_for_timing $rc_rules
set report [open $reports/eco.rpt w]
puts $report "before"
slack_table $report
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set limits [limit_violations]
puts $report [format "worst setup %.1f ps, worst hold %.1f ps, slew and capacitance violations %d" $worst_setup $worst_hold $limits]

if {$worst_setup >= 0 && $worst_hold >= $eco_hold_floor_ps && $limits == 0} {
    puts $report "nothing to mend"
    close $report
    exit
}

# REPAIR
# Each round repairs on extracted wires, routes the changed nets incrementally
# and extracts again; a round that loses is taken back.
remove_fillers
repair_extracted $eco_rounds $eco_setup_margin_ps $hold_margin_ps $rc_rules $eco_time_limit_s $route_seed \
    $eco_hold_missed_only
filler_placement $filler_masters
connect_supplies

extract_for_timing $rc_rules
puts $report ""
puts $report "after"
slack_table $report
puts $report [format "slew and capacitance violations %d" [limit_violations]]
puts $report [format "cells added %d" [expr {[llength [$block getInsts]] - $cells_before}]]

# The router mends what fill and extraction left
set markers [router_markers]
if {$markers > 0} { set markers [mend_routing] }
puts $report "router markers $markers"
close $report
if {$markers > 0} { error "$markers router markers remain after the ECO" }
write_db $results/5_eco.odb
write_def $results/5_eco.def
