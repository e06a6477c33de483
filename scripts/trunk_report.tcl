set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}

# LIMITS (ps)
set limit_root_gate 60.0
set limit_region_gate 180.0
set budget_region_gate 150.0
set limit_insertion 350.0
set limit_skew 80.0

# Targets of release 2.1, held at both corners
set target_insertion 340.5
set target_skew 70.0

# LIBRARIES
# One corner a session, slow unless CORNER is FF; the macros have a typical
# view only
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} { set corner $::env(CORNER) }
if {$corner ni {SS FF}} {
    puts "ERROR CORNER is SS or FF, not $corner"
    exit 1
}
set corner_name [dict get {SS slow FF fast} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_%s_${corner}_nldm_220122.lib.gz AO_%s_${corner}_nldm_211120.lib.gz \
                        OA_%s_${corner}_nldm_211120.lib.gz SIMPLE_%s_${corner}_nldm_211120.lib.gz \
                        SEQ_%s_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# LAYOUT
# A database of the place-and-route tool, or DEF for any OpenROAD
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db $::env(ODB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $::env(DEF)
}

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} else {
    # Clock nets are routed from M4 up, so their wires are estimated on M5
    # rather than with the platform's clock default, which is nearly three
    # times as resistive.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# GATES
set block [ord::get_db_block]
set regions {input encoder_0 encoder_1 scheduler rate}
set gate_region [dict create]
set root_gate NULL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    if {[string match {u_clocking[./]u_root_gate[./]*} $name]} {
        set root_gate $inst
        dict set gate_region $name root
    }
    foreach region $regions {
        if {[string match "u_clocking\[./\]u_gate_${region}\[./\]*" $name]} {
            dict set gate_region $name $region
            set region_gate($region) $inst
        }
    }
}
set missing {}
if {$root_gate eq "NULL"} { lappend missing root }
foreach region $regions {
    if {![info exists region_gate($region)]} { lappend missing $region }
}
if {[llength $missing]} {
    puts "ERROR no clock gate found for: $missing"
    exit 1
}

# LEAVES
# A leaf is traced back through buffers, inverters and inner clock gates to
# the first root or region gate, or to a clock port. Results are kept for
# each net, since leaves share most of their path.
array set origin_of_net {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_origin {net} {
    global origin_of_net gate_region
    set visited {}
    set origin unknown
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { break }
        set name [$net getName]
        if {[info exists origin_of_net($name)]} {
            set origin $origin_of_net($name)
            break
        }
        lappend visited $name
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} {
            set origin [expr {$port eq "clk_core" ? "always_on" : "port:$port"}]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set origin tied
            break
        }
        if {[dict exists $gate_region [$inst getName]]} {
            set origin [dict get $gate_region [$inst getName]]
            break
        }
        set next NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    foreach name $visited { set origin_of_net($name) $origin }
    return $origin
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set leaves [dict create]
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set is_clock [expr {[$iterm getSigType] eq "CLOCK"}]
        if {[$master isBlock] && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} { set is_clock 1 }
        if {!$is_clock || [$iterm getNet] eq "NULL"} { continue }
        set origin [net_origin [$iterm getNet]]
        if {$origin eq "tied" && ![string match spare_* [$inst getName]]} { set origin unknown }
        if {$origin eq "unknown"} { incr unknown }
        dict lappend leaves $origin $iterm
    }
}

# MEASURE
set misses {}
proc judge {name value limit} {
    upvar misses misses
    if {$value > $limit} {
        lappend misses [format "%s %.1f ps over %.1f" $name $value $limit]
        return MISS
    }
    return ok
}

proc arrival {pin} { return [get_property $pin arrival_max_rise] }
proc slew {pin} { return [get_property $pin slew_max_rise] }

puts "clk_core trunk, $corner_name corner, parasitics $parasitics"
puts ""
puts [format "%-12s %-42s %9s %9s %6s" gate instance arrival limit result]
set root_arrival [arrival [pin_of [$root_gate findITerm CLK]]]
puts [format "%-12s %-42s %9.1f %9.1f %6s" root [$root_gate getName] $root_arrival $limit_root_gate \
    [judge "root gate arrival" $root_arrival $limit_root_gate]]
foreach region $regions {
    set gate $region_gate($region)
    set value [arrival [pin_of [$gate findITerm CLK]]]
    set result [judge "$region gate arrival" $value $limit_region_gate]
    if {$result eq "ok" && $value > $budget_region_gate} { set result "over budget" }
    puts [format "%-12s %-42s %9.1f %9.1f %6s" $region [$gate getName] $value $limit_region_gate $result]
}
puts "region gate budget $budget_region_gate ps"

puts ""
puts [format "%-12s %7s %9s %9s %9s %9s %6s" set leaves min max skew max_slew result]
set all_arrivals {}
foreach group [concat always_on $regions] {
    if {![dict exists $leaves $group]} {
        lappend misses "$group has no leaves"
        puts [format "%-12s %7d %9s %9s %9s %9s %6s" $group 0 - - - - MISS]
        continue
    }
    set arrivals {}
    set worst_slew 0.0
    foreach iterm [dict get $leaves $group] {
        set pin [pin_of $iterm]
        lappend arrivals [arrival $pin]
        set worst_slew [expr {max($worst_slew, [slew $pin])}]
    }
    set arrivals [lsort -real $arrivals]
    set all_arrivals [concat $all_arrivals $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set results [list [judge "$group insertion" $high $limit_insertion] \
                      [judge "$group skew" [expr {$high - $low}] $limit_skew]]
    puts [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %6s" $group [llength $arrivals] $low $high \
        [expr {$high - $low}] $worst_slew [expr {"MISS" in $results ? "MISS" : "ok"}]]
}
set all_arrivals [lsort -real $all_arrivals]
set low [lindex $all_arrivals 0]
set high [lindex $all_arrivals end]
puts [format "%-12s %7d %9.1f %9.1f %9.1f %9s %6s" all [llength $all_arrivals] $low $high \
    [expr {$high - $low}] "" [judge "skew over all leaves" [expr {$high - $low}] $limit_skew]]
puts "limits: insertion $limit_insertion ps, skew $limit_skew ps (late arrivals of the rising edge)"
set results [list [judge "insertion over the release target" $high $target_insertion] \
                  [judge "skew over all leaves over the release target" [expr {$high - $low}] $target_skew]]
puts [format "release targets: insertion %.1f ps, skew %.1f ps: %s" $target_insertion $target_skew \
    [expr {"MISS" in $results ? "MISS" : "ok"}]]

# Leaves of other clocks are not counted; a leaf that leads nowhere is a fault.
foreach origin [dict keys $leaves] {
    if {[string match port:* $origin]} {
        puts "not counted: [llength [dict get $leaves $origin]] leaves of [string range $origin 5 end]"
    }
}
if {[dict exists $leaves tied]} {
    puts "not counted: [llength [dict get $leaves tied]] clock pins tied to a constant (spare flops)"
}
if {$unknown > 0} {
    lappend misses "$unknown clock pins trace to no clock port"
}
if {[dict exists $leaves root]} {
    lappend misses "[llength [dict get $leaves root]] leaves hang on the root gate itself"
}

puts ""
foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} {
    puts "TRUNK FAIL"
    exit 1
}
puts "TRUNK PASS"
