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
# The enable is a planned tree rather than left to repair, which once gave it
# a weak port buffer on a long net that broke the slew limit at sign-off. Every
# load of the port (scan flops and the clock gates' test enables) sits behind a
# leaf buffer with at most scan_leaf_fanout pins within scan_leaf_span um. Leaf
# buffers are grouped by location, scan_branch_fanout at a time, level by level
# up to one branch buffer, which the root at the port reaches through repeaters.
# The upper levels route on the upper layers, and repair keeps off the tree.
proc split_by_location {items limit {span 0}} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= $limit && ($span == 0 || $width + $height <= $span)} { return [list $items] }
    if {[llength $items] == 1} { return [list $items] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_by_location [lrange $sorted $half end] $limit $span]]
}

set tree_insts {}
set tree_nets {}
proc enable_buffer {master name x y loads} {
    global block tree_insts tree_nets
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_insts $buffer
    lappend tree_nets $net
    return [list [$buffer findITerm A] $x $y]
}

proc centre {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
set loads {}
foreach iterm [$scan_en_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
}
set gate_enables [llength $loads]
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        lassign [$inst getLocation] x y
        lappend loads [list [$inst findITerm SE] $x $y]
    }
}
set enable_pins [llength $loads]

set next {}
set index 0
foreach group [split_by_location $loads $scan_leaf_fanout [expr {round($scan_leaf_span * $dbu)}]] {
    lappend next [enable_buffer $scan_leaf_buffer "scan_en_leaf_$index" {*}[centre $group] $group]
    incr index
}
set leaves $index
set loads $next

set level 0
while {[llength $loads] > 1} {
    incr level
    set next {}
    set index 0
    foreach group [split_by_location $loads $scan_branch_fanout] {
        lappend next [enable_buffer $scan_branch_buffer "scan_en_branch_${level}_$index" {*}[centre $group] $group]
        incr index
    }
    set loads $next
}
set branch_nets [lrange $tree_nets $leaves end]

# Root and repeaters from the port to the top branch buffer
set core [$block getCoreArea]
lassign [$scan_en_port getFirstPinLocation] found pin_x pin_y
lassign [lindex $loads 0] top_pin top_x top_y
set pin_y [expr {min($pin_y, [$core yMax] - [[[ord::get_db] findMaster $scan_root_buffer] getHeight])}]
set distance [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
set steps [expr {int(ceil(double($distance) / ($scan_repeater_spacing * $dbu)))}]
for {set k [expr {$steps - 1}]} {$k >= 1} {incr k -1} {
    set x [expr {$pin_x + ($top_x - $pin_x) * $k / $steps}]
    set y [expr {$pin_y + ($top_y - $pin_y) * $k / $steps}]
    set loads [list [enable_buffer $scan_branch_buffer "scan_en_repeater_$k" $x $y $loads]]
    lappend branch_nets [lindex $tree_nets end]
}
set loads [list [enable_buffer $scan_root_buffer scan_en_root $pin_x $pin_y $loads]]
lappend branch_nets [lindex $tree_nets end]
[lindex $loads 0 0] connect $scan_en_net

foreach inst $tree_insts { $inst setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }
foreach net $branch_nets { keep_on_layers [$net getName] $scan_branch_layers }
puts "scan: [llength $chains] chains; enable tree of $leaves leaves, $level branch levels and\
    [expr {$steps - 1}] repeaters over $enable_pins pins, $gate_enables of them clock gates"
