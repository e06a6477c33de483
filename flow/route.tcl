source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/4_cts.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# Tracks over the adjusted capacity are reported; an edge short of real
# tracks stops the stage.
lassign [global_route_overflow -congestion_iterations $route_congestion_rounds \
    -congestion_report_file $reports/congestion.rpt -verbose] over_first short
if {$short > 0} { error "global route leaves $short gcell edges short of tracks" }

# Repair on the routes, then route the touched nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
# Hold is repaired here only. Repaired at the tree stage on placement
# estimates, 769 endpoints were below the margin again on the global routes,
# and took 847 more delay cells (run r14).
repair_hold $hold_margin_ps $route_hold_missed_only
detailed_placement
lassign [global_route_overflow -end_incremental -congestion_report_file $reports/congestion_repaired.rpt] over short
if {$short > 0} { error "global route after repair leaves $short gcell edges short of tracks" }
check_placement

estimate_parasitics -global_routing
set report [open $reports/global_route.rpt w]
puts $report "tracks over the adjusted capacity $over_first, after repair $over"
puts $report "gcell edges short of tracks $short"
puts $report ""
slack_table $report
puts $report ""
cell_mix $report
puts $report [format "cells added by repair %d" [expr {[llength [$block getInsts]] - $cells_before}]]
close $report

# The detailed router starts only near timing closure
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {$worst_setup < -$route_slack_limit_ps || $worst_hold < -$route_slack_limit_ps} {
    error [format "global route ends at %.1f ps setup and %.1f ps hold" $worst_setup $worst_hold]
}

# ANTENNAS
repair_antennas -ratio_margin $antenna_margin
check_antennas -report_file $reports/antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -or_seed $route_seed -verbose 1 {*}[route_options]
set markers [router_markers]
if {$markers > 0} { set markers [mend_routing] }

# FILL
filler_placement $filler_masters
connect_supplies
check_placement

set report [open $reports/route.rpt w]
puts $report "router markers $markers"
puts $report "antenna violations [check_antennas -report_file $reports/antenna.rpt]"
puts $report "wiring faults [wiring_faults]"
close $report
if {$markers > 0} { error "$markers router markers remain" }

write_db $results/5_route.odb
