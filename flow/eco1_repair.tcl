source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco1_settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/3_route.odb
hold_margin_at_macros
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc is_eco {object} {
    return [expr {[odb::dbStringProperty_find $object eco1] ne "NULL"}]
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# EXTRACTED TIMING
# Only paths through the ECO's nets are judged and repaired, and the rest of
# the layout is held meanwhile. The release keeps some of its own paths below
# the hold aim (down to +12.5 ps at the fast corner), which the repair would
# otherwise pad all over the block.
extract_for_timing $rc_rules
set report [open $reports/eco1_repair.rpt w]
puts $report "before"
slack_table $report

proc touched_slack {delay} {
    set worst ""
    foreach net [[ord::get_db_block] getNets] {
        if {![is_eco $net] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay]
        if {![llength $paths]} { continue }
        set slack [get_property [lindex $paths 0] slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no timed path runs through the ECO's nets" }
    return $worst
}
set setup_before [touched_slack max]
set hold_before [touched_slack min]
set limits [limit_violations]
puts $report [format "worst setup through the ECO's nets %.1f ps, worst hold %.1f ps" $setup_before $hold_before]
puts $report "slew and capacitance violations $limits"

if {$setup_before >= $eco_setup_margin_ps && $hold_before >= $hold_margin_ps && $limits == 0} {
    puts $report "nothing to mend"
    close $report
    write_db $results/4_repair.odb
    exit
}

# REPAIR
# Cells outside the ECO are also locked, since repair and its legalizer move
# cells that dont_touch alone leaves free
set held_insts {}
set locked {}
foreach inst [$block getInsts] {
    if {[is_eco $inst]} { continue }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![is_eco $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_extracted $eco1_rounds $eco_setup_margin_ps $hold_margin_ps $rc_rules $eco_time_limit_s $route_seed
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $held_nets { $net setDoNotTouch 0 }
connect_supplies

extract_for_timing $rc_rules
puts $report ""
puts $report "after"
slack_table $report
puts $report [format "worst setup through the ECO's nets %.1f ps, worst hold %.1f ps" [touched_slack max] [touched_slack min]]
puts $report "slew and capacitance violations [limit_violations]"
puts $report [format "cells added %d" [expr {[llength [$block getInsts]] - $cells_before}]]
set markers [router_markers]
if {$markers > 0} { set markers [mend_routing] }
puts $report "router markers $markers"
close $report
if {$markers > 0} { error "$markers router markers remain after the repair" }
write_db $results/4_repair.odb
