# Commands and options of laypnr that OpenROAD lacks, called by the layout
# stages through these procs. Another tool gets its own file of the same procs.

proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc tree_options {} {
    global leaf_max_skew_ps leaf_load_ratio
    return [list -max_skew $leaf_max_skew_ps -no_gate_clones -load_ratio $leaf_load_ratio]
}

proc keep_on_layers {net_name layers} {
    set_net_routing -layers $layers [get_nets $net_name]
}

proc route_options {} {
    global route_time_limit_s
    return [list -droute_time_limit $route_time_limit_s]
}

# The check prints its count and returns none
proc router_markers {} {
    utl::teeStringBegin
    detailed_route -check_only
    set log [utl::teeStringEnd]
    if {![regexp {Number of violations = (\d+)} $log -> count]} { error "the router's check gave no count" }
    return $count
}

# Returns the markers that remain
proc mend_routing {} {
    return [finish_route]
}

proc wiring_faults {} {
    return [check_wiring]
}

proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Options of hold repair: with missed_only, hold cells go only to the ends
# that miss the margin, and ends that meet it narrowly are not padded
proc hold_options {missed_only} {
    return [expr {$missed_only ? [list -hold_missed_only] : {}}]
}

# Rounds of repair on extracted wires, each routed incrementally and taken
# back if it loses. With missed_only, hold cells go only to the ends that
# miss the hold margin; otherwise ends that meet it narrowly are padded too.
proc repair_extracted {rounds setup_margin hold_margin rules time_limit seed {missed_only 0}} {
    set hold_args {}
    if {$missed_only} { set hold_args [list -hold_args [hold_options 1]] }
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] {*}$hold_args \
        -route_args [list -droute_time_limit $time_limit -or_seed $seed]
}

# Runs a global route and returns the tracks over the adjusted capacity and
# the gcell edges short of real tracks, as its messages tell them
proc global_route_overflow {args} {
    utl::teeStringBegin
    set failed [catch {global_route -allow_congestion {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} { error $message }
    set over ""
    set short ""
    foreach {line tracks} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $log] { set over $tracks }
    foreach {line tracks} [regexp -all -inline {exceed the adjusted capacity by (\d+) tracks} $log] { set over $tracks }
    foreach {line edges} [regexp -all -inline {(\d+) edges short of tracks} $log] { set short $edges }
    if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $log]} { set short 0 }
    if {$over eq "" || ($short eq "" && $over > 0)} { error "the global route told no overflow" }
    if {$short eq ""} { set short 0 }
    return [list $over $short]
}

# Repairs otherwise take out a lone buffer behind a port where it does not pay
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
