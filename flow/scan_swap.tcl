# CLOCK DOMAINS
# A flop's domain is the clock port reached backwards through buffers,
# inverters and clock gates.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
    set port unknown
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    if {$port eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

proc is_flop {master_name} {
    return [regexp {^(DFF|SDF)} $master_name]
}

# The flop behind a net, through buffers and inverters only
proc driving_flop {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_flop $master]} { return $inst }
            if {[regexp {^(BUF|INV|HB)} $master]} { set next [[$inst findITerm A] getNet] }
        }
        set net $next
    }
    return NULL
}

proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return unknown }
    return [clock_port $net]
}

proc has_async_pins {inst} {
    return [expr {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"}]
}

# SYNCHRONIZERS
# A first stage takes its D straight from a flop of another domain or from an
# asynchronously set flop; a second stage takes it straight from a first stage.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[is_flop [[$inst getMaster] getName]]} { lappend flops $inst }
}
set first_stages {}
foreach inst $flops {
    if {[has_async_pins $inst]} { continue }
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} { continue }
    if {[has_async_pins $source] || [flop_domain $source] ne [flop_domain $inst]} {
        set stage([$inst getName]) 1
        lappend first_stages $inst
    }
}
foreach inst $flops {
    if {[info exists stage([$inst getName])] || [has_async_pins $inst]} { continue }
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [info exists stage([$source getName])]
        && [flop_domain $source] eq [flop_domain $inst]} {
        set stage([$inst getName]) 2
    }
}

# SWAP
set swapped 0
set excluded {}
foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set domain [flop_domain $inst]
    if {[has_async_pins $inst]} {
        lappend excluded [list $name $domain "asynchronous set or clear"]
        continue
    }
    if {[info exists stage($name)]} {
        lappend excluded [list $name $domain "synchronizer stage $stage($name)"]
        continue
    }
    if {$domain eq "unknown"} {
        lappend excluded [list $name $domain "clock not traced to a port"]
        continue
    }
    set twin ""
    foreach {pattern replacement} $scan_twin_map {
        if {[regsub $pattern $master $replacement twin]} { break }
        set twin ""
    }
    if {$twin eq ""} {
        lappend excluded [list $name $domain "no scan twin of $master"]
        continue
    }
    # The twin has two more pins, so it replaces the flop under its name
    set twin_master [[ord::get_db] findMaster $twin]
    set replacement [odb::dbInst_create $block $twin_master "${name}.scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$replacement findITerm $pin] connect $net }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $replacement rename $name
    if {$group ne "NULL"} { $group addInst $replacement }
    odb::dbStringProperty_create $replacement scan_domain $domain
    incr swapped
}

set report [open $reports/scan_excluded.rpt w]
puts $report "# flop domain reason"
foreach entry [lsort -index 0 $excluded] {
    puts $report [join $entry "  "]
}
close $report
puts "scan swap: $swapped flops swapped, [llength $excluded] kept out"
