source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# SPLICED LAYOUT
define_corners slow fast
foreach lib [concat $cell_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_cell_libs $macro_libs] { read_liberty -corner fast $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/6_final.def
set ::clock_tree_built 1
read_sdc $results/1_synth.sdc
source $platform_dir/setRC.tcl
use_extraction_rules $rc_rules
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
check_placement

# FINAL VIEWS
write_db $results/6_final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# REPORT
set report [open $reports/eco2_final.rpt w]
puts $report "router markers [router_markers]"
puts $report "wiring faults [wiring_faults]"
extract_for_timing $rc_rules
puts $report "antenna violations [check_antennas -report_file $reports/eco2_antenna.rpt]"
puts $report [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report ""
clock_table $report
puts $report ""
slack_table $report
close $report

# Paths through the touched nets
set names [open $results/eco2_nets.txt]
set touched [split [string trim [read $names]] \n]
close $names
set paths $reports/eco2_paths.rpt
close [open $paths w]
foreach name $touched {
    set net [get_nets -quiet $name]
    if {$net eq ""} { continue }
    set stream [open $paths a]
    puts $stream "NET $name"
    close $stream
    report_checks -through $net -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 \
        -corner slow >> $paths
    report_checks -through $net -path_delay min -format full_clock_expanded -digits 1 -corner fast >> $paths
}
