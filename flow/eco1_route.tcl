source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco1_settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/2_place.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# Nets without wires are routed on their guides; wired nets stay as they are
# unless the router has to make room.
detailed_route -output_drc $reports/eco1_route_drc.rpt -or_seed $route_seed -verbose 1 {*}[route_options]
set markers [router_markers]
if {$markers > 0} { set markers [mend_routing] }

# ANTENNAS
# A rerouted long net can break the antenna rules again
set antennas [check_antennas -report_file $reports/eco1_antenna_route.rpt]
if {$antennas > 0} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -or_seed $route_seed {*}[route_options]
    set markers [router_markers]
    if {$markers > 0} { set markers [mend_routing] }
    set antennas [check_antennas -report_file $reports/eco1_antenna_route.rpt]
}

set report [open $reports/eco1_route.rpt w]
puts $report "router markers $markers"
puts $report "antenna violations $antennas"
puts $report "wiring faults [wiring_faults]"
close $report
if {$markers > 0} { error "$markers router markers remain" }

write_db $results/3_route.odb
