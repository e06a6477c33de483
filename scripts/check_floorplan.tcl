source [file join [file dirname [info script]] .. flow settings.tcl]

set groups {utilization outline macros channels halos pins layers scan}
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY) ne ""} {
    set groups [split $::env(CHECK_ONLY) ,]
}
set misses 0

proc result {group pass text} {
    global misses
    if {$pass} {
        puts "ok    $group: $text"
    } else {
        puts "MISS $group: $text"
        incr misses
    }
}

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set W [expr {double([$core dx]) / $dbu}]
set H [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# UTILIZATION
# Meant for the floorplan: cells after the scan swap, taps and macros over the core
if {"utilization" in $groups} {
    set used 0.0
    foreach inst [$block getInsts] { set used [expr {$used + [area_um2 [$inst getMaster]]}] }
    set percent [expr {100.0 * $used / ($W * $H)}]
    result utilization [expr {abs($percent - 52.0) <= 2.0}] [format "%.2f %% (52 +- 2)" $percent]
}

# OUTLINE
# The die and the core against the outline's description: the die as given,
# and the core as given or the die less the margin on every side.
if {[info exists outline_core]} {
    lassign $outline_die want_die_width want_die_height
    lassign $outline_core cx0 cy0 cx1 cy1
    set want_core_width [expr {$cx1 - $cx0}]
    set want_core_height [expr {$cy1 - $cy0}]
} else {
    lassign $frozen_die want_die_width want_die_height
    set want_core_width [expr {$want_die_width - 2 * $core_margin}]
    set want_core_height [expr {$want_die_height - 2 * $core_margin}]
}
if {"outline" in $groups} {
    result outline [expr {abs($die_width - $want_die_width) <= 0.001 && abs($die_height - $want_die_height) <= 0.001}] \
        [format "die %.3f x %.3f um, %.4f:1 (%s outline %.3f x %.3f)" $die_width $die_height \
            [expr {$die_width / $die_height}] $outline $want_die_width $want_die_height]
    result outline [expr {abs($W - $want_core_width) <= 0.001 && abs($H - $want_core_height) <= 0.001}] \
        [format "core %.3f x %.3f um, %.3f:1 (%.3f x %.3f)" $W $H [expr {$W / $H}] $want_core_width $want_core_height]
}

# MACROS
# The outline's macro plan, with x and y from the core corner given as
# expressions of the core (W, H) and the scale sx of its reference width.
set sx [expr {$W / $reference_width}]
set macro_masters {
    *u_crc_memory*      fakeram7_256x256
    *u_line_buffer_*    fakeram_256x128
    *u_queue_memory*    fakeram_256x128
    *u_cache_copy_*     fakeregfile_64x64
}
set plan {}
foreach entry $macro_plan {
    lassign $entry pattern orient x_expr y_expr
    set master unknown
    foreach {master_pattern name} $macro_masters {
        if {[string match $master_pattern $pattern]} { set master $name }
    }
    lappend plan [list $pattern $master $orient [expr $x_expr] [expr $y_expr]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macro_box {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

if {"macros" in $groups} {
    result macros [expr {[llength $macros] == 10}] "[llength $macros] macros (10)"
    foreach entry $plan {
        lassign $entry pattern master orient x y
        set found {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} { lappend found $inst }
        }
        if {[llength $found] != 1} {
            result macros 0 "$pattern matches [llength $found] macros"
            continue
        }
        set inst [lindex $found 0]
        set name [$inst getName]
        set actual [$inst getOrient]
        result macros [expr {[[$inst getMaster] getName] eq $master}] "$name is a [[$inst getMaster] getName]"
        result macros [expr {$actual eq $orient && $orient in {R0 MY MX R180}}] \
            "$name orientation $actual ($orient; only R0, MY, MX and R180 are allowed)"
        lassign [macro_box $inst] x0 y0
        set dx [expr {$x0 - $core_x - $x}]
        set dy [expr {$y0 - $core_y - $y}]
        result macros [expr {abs($dx) <= 1.0 && abs($dy) <= 1.0}] \
            [format "%s at %.2f %.2f from the core corner (%.2f %.2f)" $name [expr {$x0 - $core_x}] [expr {$y0 - $core_y}] $x $y]
        result macros [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    }
}

# CHANNELS
# In front of each pin edge (west for R0 and MX, east for MY and R180) a strip
# 15 um deep over the macro's height must lie in the core and clear of every
# other macro.
if {"channels" in $groups} {
    foreach inst $macros {
        lassign [macro_box $inst] x0 y0 x1 y1
        if {[$inst getOrient] in {MY R180}} {
            set strip [list $x1 $y0 [expr {$x1 + $pin_channel_min}] $y1]
        } else {
            set strip [list [expr {$x0 - $pin_channel_min}] $y0 $x0 $y1]
        }
        lassign $strip sx0 sy0 sx1 sy1
        set clear [expr {$sx0 >= $core_x - 0.001 && $sx1 <= $core_x + $W + 0.001}]
        set blocker "the core edge"
        foreach other $macros {
            if {$other eq $inst} { continue }
            lassign [macro_box $other] ox0 oy0 ox1 oy1
            if {$ox0 < $sx1 && $ox1 > $sx0 && $oy0 < $sy1 && $oy1 > $sy0} {
                set clear 0
                set blocker [$other getName]
            }
        }
        result channels $clear [format "%s pin edge at x %.2f %s" [$inst getName] \
            [expr {[$inst getOrient] in {MY R180} ? $x1 : $x0}] [expr {$clear ? "faces 15 um of free channel" : "is blocked by $blocker"}]]
    }
}

# HALOS
if {"halos" in $groups} {
    foreach inst $macros {
        set halo [$inst getHalo]
        set present [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}]
        result halos $present "[$inst getName] keep-out [expr {$present ? "present" : "missing"}]"
    }
}

# PINS
proc pin_side {bterm} {
    global die_width die_height dbu
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set distances [list [list west $x] [list east [expr {$die_width - $x}]] \
                        [list south $y] [list north [expr {$die_height - $y}]]]
    return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}

if {"pins" in $groups} {
    set signature_bottom $die_height
    set rate_top 0
    set north_macro_spans {}
    foreach inst $macros {
        lassign [macro_box $inst] x0 y0 x1 y1
        if {[string match *u_crc_memory* [$inst getName]]} { set signature_bottom $y0 }
        if {[string match *u_queue_memory* [$inst getName]]} { set rate_top $y1 }
        if {$y1 >= $core_y + $H - 1.0} { lappend north_macro_spans [list $x0 $x1] }
    }
    set rules {
        {pix_*               west  {$y < $signature_bottom} "below the signature macro"}
        {tl_*                east  {$y > $rate_top}         "above the rate buffer"}
        {cfg_*               north {$clear}                 "clear of macros"}
        {scan_*              north {$clear}                 "clear of macros"}
        {{clk_core rst_core_n} south {abs($x - $die_width / 2) <= 5} "within 5 um of the middle"}
        {{clk_pix rst_pix_n} west  {1} ""}
        {{clk_tl rst_tl_n}   east  {1} ""}
        {{clk_cfg rst_cfg_n} north {1} ""}
    }
    foreach rule $rules {
        lassign $rule patterns side condition where
        set count 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set hit 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set hit 1 }
            }
            if {!$hit || [$bterm getSigType] in {POWER GROUND}} { continue }
            incr count
            lassign [pin_side $bterm] actual x y
            set clear 1
            foreach span $north_macro_spans {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set clear 0 }
            }
            if {$actual ne $side || ![expr $condition]} { lappend wrong $name }
        }
        result pins [expr {$count > 0 && [llength $wrong] == 0}] \
            "$patterns: $count pins on the $side edge $where[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]"
    }
}

# LAYERS
# Signals route on M1 to M7 (the settings), M8 and M9 carry supply only, and
# M7 holds only the grid's via landings, no straps.
if {"layers" in $groups} {
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
    result layers [expr {$max_routing_layer eq "M7" && [[$tech findLayer $min_signal_layer] getRoutingLevel] >= 1}] \
        "signal layers $min_signal_layer to $max_routing_layer (M1 to M7)"
    set high_signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_signals }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_signals }
            }
        }
    }
    result layers [expr {$high_signals == 0}] "$high_signals signal shapes above $max_routing_layer"
    set m7_straps 0
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} { continue }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} { lappend supply_layers $layer }
                if {$layer eq "M7" && max([$box dx], [$box dy]) > 5 * $dbu} { incr m7_straps }
            }
        }
    }
    foreach layer $power_only_layers {
        result layers [expr {$layer in $supply_layers}] "supply straps on $layer"
    }
    result layers [expr {$m7_straps == 0}] "$m7_straps supply shapes on M7 longer than a via landing"
}

# SCAN
# Each chain is traced from scan_in[i] through SI and QN, and every flop's
# clock port is found backwards through buffers, inverters and clock gates.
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

# The next stage of a chain: the SI pins and the scan output reached from a
# net, through any buffers and inverters that repair put on the way
proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} { set found [concat $found [chain_loads $output]] }
        }
    }
    return $found
}

if {"scan" in $groups} {
    set expected [dict create {*}$scan_chains]
    set chains_of [dict create]
    set chained 0
    set lengths [dict create]
    for {set index 0} {$index < 16} {incr index} {
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set domains {}
        set length 0
        set ends_at_port 0
        set forked 0
        while {$net ne "NULL" && $length < 100000} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} { set forked 1; break }
            set load [lindex $loads 0]
            if {$load eq $scan_out} { set ends_at_port 1; break }
            if {[string match *BTerm* $load]} { break }
            set inst [$load getInst]
            incr length
            set domain [clock_port [[$inst findITerm CLK] getNet]]
            if {$domain ni $domains} { lappend domains $domain }
            set net [[$inst findITerm QN] getNet]
        }
        incr chained $length
        result scan [expr {[llength $domains] == 1 && $length > 0 && $ends_at_port}] \
            "chain $index: $length flops on [join $domains {, }][expr {$ends_at_port ? "" : ", does not reach scan_out\[$index\]"}][expr {$forked ? " (forks)" : ""}]"
        if {[llength $domains] == 1} {
            dict lappend chains_of [lindex $domains 0] $index
            dict lappend lengths [lindex $domains 0] $length
        }
    }
    dict for {domain count} $expected {
        set actual [expr {[dict exists $chains_of $domain] ? [llength [dict get $chains_of $domain]] : 0}]
        result scan [expr {$actual == $count}] "$domain: $actual chains ($count)"
        if {$actual > 1} {
            set sorted [lsort -integer [dict get $lengths $domain]]
            result scan [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1}] \
                "$domain chains from [lindex $sorted 0] to [lindex $sorted end] flops (balanced within 1)"
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr scan_flops }
    }
    result scan [expr {$scan_flops == $chained}] "$chained of $scan_flops scan flops in chains"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
