source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco1_settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_design $::env(ECO_FROM)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set cells_before [llength [$block getInsts]]

# EDITS
# Each line of the edit list makes a cell, a new register or a net, or puts a
# pin on a net. Nets that gain or lose a pin are marked for routing.
proc mark {object value} {
    set property [odb::dbStringProperty_find $object eco1]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $object eco1 $value
    } elseif {$value eq "added"} {
        $property setValue added
    }
}

# Nets under dont_touch take a pin only with the flag lifted for the moment
proc attach {iterm net} {
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $touch
}

proc detach {iterm} {
    set net [$iterm getNet]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $touch
}

proc twin_of {master_name} {
    global scan_twin_map
    foreach {pattern twin} $scan_twin_map {
        if {[regsub $pattern $master_name $twin name]} { return $name }
    }
    error "no scan twin for $master_name"
}

set edit_file [open $results/eco1_edits.txt]
set edits [split [string trim [read $edit_file]] "\n"]
close $edit_file

set added {}
set new_flops {}
set loose_nets {}
set moved_pins 0
foreach line $edits {
    set fields [split $line]
    switch [lindex $fields 0] {
        cell - flop {
            lassign $fields kind name master_name
            if {$kind eq "flop"} {
                lassign $fields kind name master_name clock_pin gate
                set master_name [twin_of $master_name]
                lappend new_flops [list $name $clock_pin $gate]
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} { error "cannot make $name" }
            mark $inst added
            lappend added $inst
        }
        net {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            if {$net eq "NULL"} { error "cannot make net [lindex $fields 1]" }
            mark $net added
        }
        connect {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "edit names what the database lacks: $line" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                detach $iterm
                mark $old touched
                lappend loose_nets [$old getName]
                incr moved_pins
            }
            attach $iterm $net
            mark $net touched
        }
        default { error "edit not understood: $line" }
    }
}

# SWEEP
# Gates whose outputs no longer reach a pin go, and so do the nets left
# without pins. Registers, blocks, clock gates and cells under dont_touch stay.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
    return [expr {![regexp {^(DFF|SDF|ICG|TAPCELL|FILLER)} [$master getName]]}]
}

proc is_read {net} {
    if {[$net getBTermCount] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

set removed 0
set removed_names {}
set dead_nets 0
while {[llength $loose_nets]} {
    set net [$block findNet [lindex $loose_nets end]]
    set loose_nets [lrange $loose_nets 0 end-1]
    if {$net eq "NULL" || [is_read $net] || [$net isSpecial]} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && ![is_logic $driver]} { continue }
    if {$driver ne ""} {
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [is_read [$iterm getNet]]} { set live 1 }
        }
        if {$live} { continue }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
                mark $input touched
                lappend loose_nets [$input getName]
            }
        }
        lappend removed_names "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
        incr removed
    }
    if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco1 sweep: $removed cells and $dead_nets nets removed"

# PLACES
# New cells start at the centre of what they connect to, in a few rounds so
# that chains of new cells settle between their fixed ends.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set core [$block getCoreArea]
array unset where
foreach inst $added { set where($inst) {} }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[info exists where($other)]} {
                if {$where($other) eq ""} { continue }
                lassign $where($other) x y
            } else {
                lassign [$other getLocation] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { set where($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
}
foreach inst $added {
    if {$where($inst) eq ""} { error "[$inst getName] connects to nothing placed" }
    lassign $where($inst) x y
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
        [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setPlacementStatus PLACED
}

# NEW REGISTERS
# Each hangs on the nearest leaf net of its region's clock gate, takes the
# nearest scan enable leaf with room, and joins the scan chain of the nearest
# flop of its domain, right behind it.
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

proc leaf_nets {net} {
    set found {}
    set flops 0
    foreach iterm [sinks_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set found [concat $found [leaf_nets [[$inst getFirstOutput] getNet]]]
        } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops} { lappend found $net }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The scan path from a net to the next scan input: the flop and its pin, or
# the chain's output buffer. Hold buffers on the way are followed only where
# asked, since a new flop goes in only where the next scan input hangs on the
# flop's own output.
proc scan_successor {net {through 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $iterm] }
        if {[string match scan_out_buffer_* [$inst getName]]} { return [list end $iterm] }
    }
    if {!$through} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_buffer $inst]} { continue }
        set found [scan_successor [[$inst getFirstOutput] getNet] 1]
        if {$found ne ""} { return $found }
    }
    return ""
}

set chain_report [open $::env(ECO_FROM)/reports/scan_chains.rpt]
set chain_lines [split [string trim [read $chain_report]] "\n"]
close $chain_report
array unset chain_growth
set enable_leaves {}
foreach inst [$block getInsts] {
    if {[string match scan_en_leaf_*_buffer [$inst getName]]} { lappend enable_leaves $inst }
}

foreach entry $new_flops {
    lassign $entry name clock_pin gate_name
    set flop [$block findInst $name]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} { error "no clock gate $gate_name" }
    set gate_net [[$gate findITerm GCLK] getNet]
    set gate_leaves [leaf_nets $gate_net]

    # Clock leaf
    set nearest ""
    foreach net $gate_leaves {
        set driver [net_driver $net]
        if {$driver eq "NULL" || $net eq $gate_net} { continue }
        set gap [distance $flop $driver]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $net] }
    }
    if {$nearest eq ""} { error "no leaf net under $gate_name" }
    set clock_net [lindex $nearest 1]
    attach [$flop findITerm $clock_pin] $clock_net
    mark $clock_net touched

    # Scan enable leaf
    set nearest ""
    foreach leaf $enable_leaves {
        set net [[$leaf findITerm Y] getNet]
        if {[llength [$net getITerms]] > $scan_leaf_fanout} { continue }
        set gap [distance $flop $leaf]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $net] }
    }
    if {$nearest eq ""} { error "no scan enable leaf with room for $name" }
    set enable_net [lindex $nearest 1]
    attach [$flop findITerm SE] $enable_net
    mark $enable_net touched

    # Chain: the nearest rising-edge scan flop on the same clock gate whose
    # output goes straight to the next scan input
    set nearest ""
    set domain ""
    foreach net $gate_leaves {
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
            set property [odb::dbStringProperty_find $inst scan_domain]
            if {$property eq "NULL"} { continue }
            set domain [$property getValue]
            set gap [distance $flop $inst]
            if {$nearest ne "" && $gap >= [lindex $nearest 0]} { continue }
            set out [[$inst findITerm QN] getNet]
            if {$out eq "NULL" || [scan_successor $out] eq ""} { continue }
            set nearest [list $gap $inst]
        }
    }
    if {$nearest eq ""} { error "no scan flop to follow for $name" }
    set before [lindex $nearest 1]
    set before_net [[$before findITerm QN] getNet]
    lassign [scan_successor $before_net] kind next_pin
    set out [[$flop findITerm QN] getNet]
    if {$out eq "NULL"} { error "$name has no output net" }
    detach $next_pin
    attach $next_pin $out
    attach [$flop findITerm SI] $before_net
    foreach net [list $before_net $out] { mark $net touched }
    odb::dbStringProperty_create $flop scan_domain $domain

    # Which chain: followed to its output buffer
    set net $out
    for {set step 0} {$step < 10000} {incr step} {
        lassign [scan_successor $net 1] kind pin
        if {$kind eq "end"} { break }
        if {$kind eq ""} { error "the chain behind $name breaks at [$net getName]" }
        set net [[[$pin getInst] findITerm QN] getNet]
    }
    if {![regexp {scan_out_buffer_(\d+)} [[$pin getInst] getName] -> index]} { error "the chain behind $name has no end" }
    lappend chain_growth($index) [list [$before getName] $name $kind]
    puts "eco1 scan: $name joins chain $index behind [$before getName]; clock [$clock_net getName], enable [$enable_net getName]"
}
connect_supplies

# SCAN REPORT
# The release report with the new flops counted into their chains
set report [open $reports/scan_chains.rpt w]
foreach line $chain_lines {
    if {[string match "#*" $line]} { puts $report $line; continue }
    # Names keep their escapes, so the fields are cut apart as text
    if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> index domain flops first last]} {
        error "scan report line not understood: $line"
    }
    if {[info exists chain_growth($index)]} {
        foreach growth $chain_growth($index) {
            lassign $growth before name kind
            incr flops
            if {$before eq $last} { set last $name }
        }
    }
    puts $report [format "%2d %-8s %5d %s %s" $index $domain $flops $first $last]
}
close $report

# REPORT
set touched 0
foreach net [$block getNets] {
    if {[odb::dbStringProperty_find $net eco1] ne "NULL"} { incr touched }
}
set report [open $reports/eco1_patch.rpt w]
puts $report "edits [llength $edits]"
puts $report "cells added [llength $added], new registers [llength $new_flops]"
puts $report "layout pins moved $moved_pins"
puts $report "cells swept $removed, nets swept $dead_nets"
puts $report "nets marked for routing $touched"
puts $report [format "cells in the database %d before, %d after" $cells_before [llength [$block getInsts]]]
foreach line $removed_names { puts $report "swept $line" }
close $report

write_db $results/1_patch.odb
