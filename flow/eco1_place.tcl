source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco1_settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $results/1_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_eco {object} {
    return [expr {[odb::dbStringProperty_find $object eco1] ne "NULL"}]
}

# PLACEMENT
# Only the new cells move: every other placed cell is locked for the
# legalizer and set back to PLACED after it.
remove_fillers
global_route -start_incremental
set locked {}
set added {}
foreach inst [$block getInsts] {
    if {[is_eco $inst]} {
        lappend added $inst
        set start($inst) [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco1_max_displacement_um
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# GLOBAL ROUTE
# Nets that gained or lost a pin lose their wires and are routed again; the
# rest keep wires and guides.
set marked 0
foreach net [$block getNets] {
    if {![is_eco $net]} { continue }
    incr marked
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lassign [incremental_route_overflow -congestion_report_file $reports/eco1_congestion.rpt] over short
if {$short > 0} { error "global route leaves $short gcell edges short of tracks" }

set report [open $reports/eco1_place.rpt w]
set moved 0
set farthest 0.0
foreach inst $added {
    lassign $start($inst) x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts $report "cells placed [llength $added], locked [llength $locked]"
puts $report [format "farthest from its start place %.1f um" $farthest]
puts $report "nets routed again $marked"
puts $report "tracks over the adjusted capacity $over, gcell edges short of tracks $short"
close $report

write_db $results/2_place.odb
