# SCAN FLOPS BY DOMAIN
# The swap after the floorplan left each scan flop's clock port as a property.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array unset members
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} { continue }
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL"} { error "scan flop [$inst getName] has no domain" }
    lappend members([$property getValue]) $inst
}

# ORDER
# Flops are ordered along a serpentine over horizontal strips 10 um high, and
# each domain's serpentine is cut into its chains, so every chain is compact
# and the chains of one domain differ in length by one flop at most.
# Negative-edge flops lead, so that each flop shifts once a cycle.
set strip [expr {round(10.0 * $dbu)}]
set chain_index 0
set chains {}
foreach {domain count} $scan_chains {
    if {![info exists members($domain)]} { error "no scan flops on $domain" }
    set keyed {}
    foreach inst $members($domain) {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        set falling [regexp {^SDFL} [[$inst getMaster] getName]]
        lappend keyed [list [expr {!$falling}] $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    set total [llength $ordered]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
        lappend chains [list $chain_index $domain [lrange $ordered $start [expr {$start + $length - 1}]]]
        incr start $length
        incr chain_index
    }
}
array unset members

# STITCH
# SDFH gives only QN, so every stage inverts the shifted data. Each scan
# output gets its own buffer to keep the port load off the functional net.
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].$pin"]
        $iterm connect $net
    }
    return $net
}

set scan_out_buffer [[ord::get_db] findMaster $scan_buffer]
set report [open $reports/scan_chains.rpt w]
puts $report "# chain domain flops first last"
foreach entry $chains {
    lassign $entry index domain chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port for chain $index" }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    # Tie cells that held the output low lose their load
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {[$old getBTermCount] == 0 && [llength [$old getITerms]] <= 1} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $report [format "%2d %-8s %5d %s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [$last getName]]
}
close $report

# SCAN ENABLE TREE
# Enable pins are split by location into groups of at most scan_fanout, each
# group behind a buffer at its centre, level by level up to the port.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_location [lrange $sorted $half end] $limit]]
}

set enable_master [[ord::get_db] findMaster $scan_buffer]
set loads {}
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        lassign [$inst getLocation] x y
        lappend loads [list [$inst findITerm SE] $x $y]
    }
}
set level 0
while {[llength $loads] > $scan_fanout} {
    set next {}
    set group_index 0
    foreach group [split_by_location $loads $scan_fanout] {
        set name "scan_en_buffer_${level}_$group_index"
        set buffer [odb::dbInst_create $block $enable_master $name]
        set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            [lindex $load 0] connect $net
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
    }
    set loads $next
    incr level
}
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach load $loads { [lindex $load 0] connect $scan_en_net }
puts "scan: [llength $chains] chains, scan enable tree of $level levels"
