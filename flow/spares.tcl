# SPARE CLUSTERS
# Each region's clusters are centred by k-means over its placed cells, so the
# clusters follow the logic. Every cluster holds one kit, whose inputs hang on
# the cluster's own tie-low cells and whose outputs stay open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set tie_master [[ord::get_db] findMaster $spare_tie_master]
if {$tie_master eq "NULL"} { error "no master $spare_tie_master" }

# Tie cells a kit needs
set kit_inputs 0
foreach {kind master_name copies} $spare_kit {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr kit_inputs $copies }
    }
}
set ties_per_cluster [expr {($kit_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

proc cluster_centres {points count} {
    set points [lsort -real -index 0 $points]
    set size [llength $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $size / $count}]
        set last [expr {($k + 1) * $size / $count - 1}]
        set sum_x 0.0
        set sum_y 0.0
        foreach point [lrange $points $first $last] {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set members [expr {$last - $first + 1}]
        lappend centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
    }
    for {set pass 0} {$pass < 10} {incr pass} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            set k 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} { set best $k; set best_distance $distance }
                incr k
            }
            lassign [lindex $sums $best] sum_x sum_y members
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
        }
        set k 0
        foreach sum $sums {
            lassign $sum sum_x sum_y members
            if {$members} { lset centres $k [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] }
            incr k
        }
    }
    return [lsort -real -index 1 [lsort -real -index 0 $centres]]
}

set spare_count 0
set spare_report {}
foreach {region patterns count} $spare_clusters {
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend points [list $x $y]
                break
            }
        }
    }
    if {[llength $points] < 100 * $count} { error "region $region has [llength $points] cells for $count spare clusters" }
    set index 0
    foreach centre [cluster_centres $points $count] {
        lassign $centre centre_x centre_y
        set prefix [format "spare_%s_%02d" $region $index]
        set members {}
        set tie_nets {}
        set input 0
        foreach {kind master_name copies} $spare_kit {
            set master [[ord::get_db] findMaster $master_name]
            for {set copy 0} {$copy < $copies} {incr copy} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]

                # Inputs are shared out evenly in kit order, and each tie
                # cell goes into the member list just ahead of its first
                # load, so that it is placed beside its loads. The first tie
                # keeps the names of release 2.1 (_tie, _tie_lo), so ECO
                # scripts written for those still find it.
                set new_ties {}
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} { continue }
                    set tie_index [expr {$input * $ties_per_cluster / $kit_inputs}]
                    if {$tie_index == [llength $tie_nets]} {
                        set suffix [expr {$tie_index ? "_$tie_index" : ""}]
                        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$suffix]
                        set tie_net [odb::dbNet_create $block ${prefix}_tie_lo$suffix]
                        [$tie findITerm L] connect $tie_net
                        lappend tie_nets $tie_net
                        lappend new_ties $tie
                    }
                    $iterm connect [lindex $tie_nets $tie_index]
                    incr input
                }
                lappend members {*}$new_ties $inst
            }
        }
        if {$input != $kit_inputs} { error "$prefix has $input inputs, the kit $kit_inputs" }

        # Members start in three columns of rows at the centre, and the
        # legalizer moves them the least distance to free sites
        set position 0
        foreach inst $members {
            set x [expr {round($centre_x + ($position % 3 - 1) * 1.5 * $dbu)}]
            set y [expr {round($centre_y + ($position / 3 - 4) * $row_height)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr position
        }
        set spare_count [expr {$spare_count + [llength $members]}]
        lappend spare_report [format "%-28s %3d cells at (%.1f, %.1f) um" $prefix [llength $members] \
            [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
        incr index
    }
}
puts "spare cells $spare_count in [llength $spare_report] clusters, $ties_per_cluster tie cells each for $kit_inputs inputs"
foreach line $spare_report { puts "  $line" }

# Spare gates, ties and tie nets are kept from repair and removal. Spare
# flops stay free until the clock tree is built, because the tree builder
# stops on a register that is dont_touch.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    if {![regexp {^DFF} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo* [$net getName]]} { $net setDoNotTouch 1 }
}
