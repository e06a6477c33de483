set options [dict merge {-corners {SS TT FF} -modes {func shift}} $argv]
foreach key {-dir -design -layout -report} {
    if {![dict exists $options $key]} { error "usage: check_views.tcl -dir DIR -design NAME -layout FOLDER -report JSON" }
}
set dir [dict get $options -dir]
set design [dict get $options -design]
set layout [dict get $options -layout]
set corners [dict get $options -corners]
set modes [dict get $options -modes]
package require json
source [file dirname [info script]]/../flow/settings.tcl

set misses 0
proc result {name pass text} {
    global misses
    if {$pass} {
        puts [format "ok   %-28s %s" $name $text]
    } else {
        puts [format "MISS %-28s %s" $name $text]
        incr misses
    }
}

proc slurp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# FILES
set views [list $dir/$design.gds $dir/$design.v $dir/$design.lef]
foreach mode $modes { lappend views $dir/${design}_$mode.sdc }
foreach corner $corners {
    lappend views $dir/${design}_$corner.spef
    foreach mode $modes { lappend views $dir/${design}_${mode}_$corner.lib }
}
set missing {}
foreach view $views {
    if {![file exists $view] || [file size $view] == 0} { lappend missing [file tail $view] }
}
result files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing or empty: $missing" : "[llength $views] views"}]
if {[llength $missing]} {
    puts "VIEWS FAIL"
    exit 1
}

# NETLIST PORTS
set ports [dict create]
set netlist [open $dir/$design.v]
set in_top 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set in_top 1 }
    if {!$in_top} { continue }
    if {[regexp {^\s*endmodule} $line]} { break }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} { continue }
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
close $netlist
result netlist/ports [expr {[dict size $ports] > 0}] "[dict size $ports] port bits in module $design"

# ABSTRACT
set def [open $layout/6_final.def]
set die {}
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} { continue }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $def_units} }]
        break
    }
}
close $def
if {![llength $die]} { error "no DIEAREA in $layout/6_final.def" }

set pins [dict create]
set obstructions [dict create]
set size {}
set section ""
foreach line [split [slurp $dir/$design.lef] "\n"] {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)} $line -> macro]} { continue }
    if {[regexp {^SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} { set size [list $width $height] }
    if {[regexp {^PIN (\S+)} $line -> pin]} {
        set section pin
        dict set pins $pin {direction "" use "" shapes {}}
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {$section eq "pin" && [regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
        set section ""
    } elseif {$section eq "obs" && $line eq "END"} {
        set section ""
    } elseif {[regexp {^DIRECTION (\S+) ;} $line -> value] && $section eq "pin"} {
        dict set pins $pin direction $value
    } elseif {[regexp {^USE (\S+) ;} $line -> value] && $section eq "pin"} {
        dict set pins $pin use $value
    } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
        continue
    } elseif {[regexp {^RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $line -> x0 y0 x1 y1]} {
        set rect [list $x0 $y0 $x1 $y1]
        if {$section eq "pin"} {
            dict with pins $pin { lappend shapes $layer $rect }
        } elseif {$section eq "obs"} {
            dict lappend obstructions $layer $rect
        }
    }
}

set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
result lef/macro [expr {[info exists macro] && $macro eq $design}] "MACRO [expr {[info exists macro] ? $macro : {none}}]"
result lef/size [expr {[llength $size] == 2 && abs([lindex $size 0] - $die_width) < 0.001 && abs([lindex $size 1] - $die_height) < 0.001}] \
    "SIZE [join $size { BY }], die [format {%.3f BY %.3f} $die_width $die_height]"

set wrong {}
dict for {port direction} $ports {
    set expected [string toupper $direction]
    if {![dict exists $pins $port]} {
        lappend wrong "$port missing"
    } elseif {[dict get $pins $port direction] ne $expected} {
        lappend wrong "$port [dict get $pins $port direction]"
    } elseif {![llength [dict get $pins $port shapes]]} {
        lappend wrong "$port has no shape"
    }
}
set signal_pins [dict filter $pins script {name pin} { expr {[dict get $pin use] ni {POWER GROUND}} }]
dict for {name pin} $signal_pins {
    if {![dict exists $ports $name]} { lappend wrong "$name is no port of the netlist" }
}
result lef/pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [lrange $wrong 0 9] : "[dict size $signal_pins] signal pins, one for each port bit"}]

foreach {net use} [list $power_net POWER $ground_net GROUND] {
    set layers {}
    if {[dict exists $pins $net] && [dict get $pins $net use] eq $use} {
        set layers [lsort -unique [dict keys [dict get $pins $net shapes]]]
    }
    set pass [expr {[llength $layers] && [lsearch -exact $layers [lindex $power_only_layers end]] >= 0}]
    set straps [expr {[dict exists $pins $net] ? [llength [dict get $pins $net shapes]] / 2 : 0}]
    result lef/supply/$net $pass "USE $use, $straps straps on [expr {[llength $layers] ? $layers : {no layer}}]"
}

# Every routing layer up to the top signal layer is blocked over the die,
# and no obstruction touches a pin shape of its own layer.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}
set top_level [string range $max_routing_layer 1 end]
set die_area [expr {$die_width * $die_height}]
for {set level 1} {$level <= $top_level} {incr level} {
    set layer M$level
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set area 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set covered [expr {100.0 * $area / $die_area}]
    set touched {}
    dict for {name pin} $pins {
        foreach {pin_layer shape} [dict get $pin shapes] {
            if {$pin_layer ne $layer} { continue }
            foreach rect $rects {
                if {[overlap $shape $rect]} { lappend touched $name; break }
            }
        }
    }
    set touched [lsort -unique $touched]
    result lef/obstruction/$layer [expr {$covered >= 99.0 && $covered <= 100.001 && ![llength $touched]}] \
        [format "%d rectangles over %.2f %% of the die%s" [llength $rects] $covered \
            [expr {[llength $touched] ? ", over pins [lrange $touched 0 4]" : ""}]]
}
set above {}
foreach layer [lsort [dict keys $obstructions]] {
    if {![regexp {^M(\d+)$} $layer -> level] || $level > $top_level} { lappend above $layer }
}
result lef/obstruction/above [expr {![llength $above]}] \
    [expr {[llength $above] ? "obstructions on $above" : "none above $max_routing_layer"}]

# LIBERTY
# Each view must carry its own corner: the operating point of that corner's
# cell library, and clock-to-output arcs that are slower at SS than at TT and
# at TT than at FF for every output.
proc kit_conditions {lib} {
    set handle [open $lib rb]
    if {[file extension $lib] eq ".gz"} { zlib push gunzip $handle }
    set text [read $handle 20000]
    close $handle
    regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> temperature
    return [list $voltage $temperature]
}

proc read_view {path} {
    set text [slurp $path]
    set view [dict create library "" cell "" voltage "" temperature "" pins {} clocks {} arcs {} tree {}]
    regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library
    regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell
    regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> temperature
    foreach key {library cell voltage temperature} {
        if {[info exists $key]} { dict set view $key [set $key] }
    }
    set starts [regexp -all -indices -inline {[^_]pin\("([^"]+)"\)} $text]
    set count [llength $starts]
    for {set index 0} {$index < $count} {incr index 2} {
        set name [string range $text {*}[lindex $starts $index+1]]
        set from [lindex $starts $index 0]
        set to [expr {$index + 2 < $count ? [lindex $starts $index+2 0] : [string length $text]}]
        set body [string range $text $from $to]
        dict lappend view pins $name
        if {[regexp {clock : true;} $body]} {
            dict lappend view clocks $name
            foreach kind {min max} {
                set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)}]
                if {[regexp $pattern $body -> value]} { dict set view tree $name $kind $value }
            }
        }
        foreach group [lrange [split [string map [list "timing()" "\x01"] $body] "\x01"] 1 end] {
            if {![regexp {timing_type : rising_edge;} $group]} { continue }
            if {![regexp {related_pin : "([^"]+)"} $group -> clock]} { continue }
            if {![regexp {cell_rise\([^)]*\)\s*\{\s*values\("\s*([-\d.]+)} $group -> value]} { continue }
            set arc "$clock $name"
            if {![dict exists $view arcs $arc] || $value > [dict get $view arcs $arc]} { dict set view arcs $arc $value }
        }
    }
    return $view
}

foreach corner $corners {
    switch $corner {
        SS { set kit_lib [lindex $cell_libs 0] }
        FF { set kit_lib [lindex $fast_cell_libs 0] }
        TT { set kit_lib [regsub {_SS_} [lindex $cell_libs 0] {_TT_}] }
    }
    set conditions($corner) [kit_conditions $kit_lib]
}

foreach mode $modes {
    foreach corner $corners {
        set view [read_view $dir/${design}_${mode}_$corner.lib]
        set timing($mode,$corner) $view
        lassign $conditions($corner) voltage temperature
        set pass [expr {[dict get $view cell] eq $design && [dict get $view library] eq "${design}_${mode}_$corner"
                        && [dict get $view voltage] ne "" && abs([dict get $view voltage] - $voltage) < 1e-6
                        && [dict get $view temperature] ne "" && abs([dict get $view temperature] - $temperature) < 1e-6}]
        result lib/${mode}_$corner/corner $pass \
            "library [dict get $view library], [dict get $view voltage] V, [dict get $view temperature] C (kit $voltage V, $temperature C)"
        set absent {}
        foreach port [dict keys $ports] {
            if {$port ni [dict get $view pins]} { lappend absent $port }
        }
        result lib/${mode}_$corner/pins [expr {![llength $absent]}] \
            [expr {[llength $absent] ? "no pin for [lrange $absent 0 9]" : "every port bit, [llength [dict get $view clocks]] clocks"}]
    }
    if {[llength $corners] < 2} { continue }

    set order $corners
    set compared 0
    set wrong {}
    set sample ""
    dict for {arc value} [dict get $timing($mode,[lindex $order 0]) arcs] {
        set values {}
        foreach corner $order {
            if {![dict exists $timing($mode,$corner) arcs $arc]} { lappend wrong "$arc missing at $corner"; break }
            lappend values [dict get $timing($mode,$corner) arcs $arc]
        }
        if {[llength $values] != [llength $order]} { continue }
        incr compared
        foreach slower [lrange $values 0 end-1] faster [lrange $values 1 end] {
            if {$faster > 0.95 * $slower} { lappend wrong "$arc [join $values { / }]"; break }
        }
        if {$sample eq "" || [string match "* tl_valid" $arc]} { set sample "$arc [join $values { / }] ps" }
    }
    result lib/$mode/corners [expr {$compared > 0 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] arcs out of order, [lrange $wrong 0 2]" : "$compared clock-to-output arcs, [join $order { > }] by 5 % or more, $sample"}]
}

# Clock insertion of each view at the smallest input slew, as the chip's
# tree sees it
foreach mode $modes {
    foreach corner $corners {
        set line "note clock tree $mode $corner:"
        foreach clock [dict get $timing($mode,$corner) clocks] {
            if {![dict exists $timing($mode,$corner) tree $clock max]} { continue }
            append line [format " %s %s to %s ps," $clock [dict get $timing($mode,$corner) tree $clock min] \
                [dict get $timing($mode,$corner) tree $clock max]]
        }
        puts [string trimright $line ,]
    }
}

# CONSTRAINTS
# A stand-alone SDC reads no other file. Its clocks show in the Liberty views
# timed from it, which must all have the clock ports of the netlist.
set clock_ports {}
foreach port [lsort [dict keys $ports]] {
    if {[dict get $ports $port] eq "input" && [string match clk_* $port]} { lappend clock_ports $port }
}
set texts {}
foreach mode $modes {
    set text [slurp $dir/${design}_$mode.sdc]
    lappend texts $text
    set reads [lsort -unique [regexp -all -inline -line {^\s*(?:source|read_sdc|open|exec)\M} $text]]
    set wrong {}
    foreach corner $corners {
        set clocks [lsort [dict get $timing($mode,$corner) clocks]]
        if {$clocks ne $clock_ports} { lappend wrong "$corner has clocks [expr {[llength $clocks] ? $clocks : {none}}]" }
    }
    result sdc/$mode [expr {![llength $reads] && ![llength $wrong]}] \
        [expr {[llength $reads] ? "reads files: [string trim [join $reads]]" : [llength $wrong] ? $wrong : "stands alone, clocks $clock_ports"}]
}
if {[llength $modes] > 1} {
    result sdc/modes [expr {[llength [lsort -unique $texts]] == [llength $texts]}] "one file for each mode, none the same"
}

# PARASITICS
set digests {}
foreach corner $corners {
    set handle [open $dir/${design}_$corner.spef]
    set head [read $handle 4000]
    close $handle
    set named [regexp "\\*DESIGN \"$design\"" $head]
    result spef/$corner $named [expr {$named ? "design $design" : "no *DESIGN \"$design\" in the header"}]
    lappend digests [lindex [exec sha256sum $dir/${design}_$corner.spef] 0]
}
if {[llength $corners] > 1 && [llength [lsort -unique $digests]] == 1} {
    puts "note the SPEF files of [join $corners {, }] are identical: the extraction rules hold one model"
}

# PROVENANCE
# The parasitics come from the sign-off run, which must have read this layout.
set report [json::json2dict [slurp [dict get $options -report]]]
# An ECO's run also reads the start layout of the same name, so any of the
# files read may be this one.
foreach file {6_final.def 6_final.gds} {
    set recorded {}
    dict for {name digest} [dict get $report inputs] {
        if {[file tail $name] eq $file} { lappend recorded $digest }
    }
    set digest [lindex [exec sha256sum $layout/$file] 0]
    set read [expr {$digest in $recorded}]
    result signoff/$file $read \
        [expr {![llength $recorded] ? "the sign-off run read no $file" : $read ? "read by the sign-off run ([string range $digest 0 11])" : "the sign-off run read another $file"}]
}

# PATHS
# No view may name a file on the machine that built it.
set roots {var opt work tmp home root usr mnt srv proj scratch data}
set pattern "(^|\[\[:space:\]\"'(\{=,:\])/([join $roots |])/"
set named {}
foreach view $views {
    if {![catch {exec grep -a -c -E $pattern $view} count]} { lappend named "[file tail $view] ($count lines)" }
}
result paths [expr {![llength $named]}] [expr {[llength $named] ? "absolute paths in $named" : "no absolute path in [llength $views] views"}]

if {$misses} {
    puts "VIEWS FAIL"
    exit 1
}
puts "VIEWS PASS"
