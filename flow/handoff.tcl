source $::env(FLOW_DIR)/settings.tcl
set view $::env(HANDOFF_VIEW)
set top $::env(DESIGN_TOP)
if {$view ni {lef lib}} { error "HANDOFF_VIEW is lef or lib, not $view" }

# LIBRARIES
# A timing session loads one corner alone, so that every arc of its view is
# timed at that corner. The memories have a typical view only, which serves
# all three corners.
if {$view eq "lib"} {
    set corner $::env(HANDOFF_CORNER)
    switch $corner {
        SS { set corner_libs $cell_libs }
        FF { set corner_libs $fast_cell_libs }
        TT { set corner_libs [lmap lib $cell_libs { regsub {_SS_} $lib {_TT_} }] }
        default { error "HANDOFF_CORNER is SS, TT or FF, not $corner" }
    }
    foreach lib [concat $corner_libs $macro_libs] {
        if {![file exists $lib]} { error "no Liberty file $lib" }
        read_liberty $lib
    }
}

# LAYOUT
set layout $::env(HANDOFF_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# TIMING MODEL
if {$view eq "lib"} {
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$::env(HANDOFF_MODE)_$corner -cell_name $top $::env(HANDOFF_LIB)
    exit
}

# ABSTRACT
# Written from the database rather than by the tool's abstract writer, whose
# obstructions cover the pins of their own layer.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {args} {
    global dbu
    return [join [lmap value $args { format %.3f [expr {double($value) / $dbu}] }]]
}

set lef [open $::env(HANDOFF_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
# Flips keep each pin layer in its preferred direction; a quarter turn would not
puts $lef "  SYMMETRY X Y ;"

# Signal pins, each with a hole in the obstruction of its layer one spacing
# wider than the pin
set holes [dict create]
set signal_terms [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]]
foreach entry $signal_terms {
    set bterm [lindex $entry 1]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    puts $lef "  PIN [$bterm getName]"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            puts $lef "      LAYER $name ;"
            puts $lef "        RECT [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ;"
            set space [$layer getSpacing]
            dict lappend holes $name [list \
                [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
                [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
        }
        puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
}

# Supply pins: the straps of the supply mesh on the layers that carry only power
set supply_nets [lsort -dictionary -index 0 [lmap net [$block getNets] { list [$net getName] $net }]]
foreach entry $supply_nets {
    set net [lindex $entry 1]
    set use [$net getSigType]
    if {![$net isSpecial] || $use ni {POWER GROUND}} { continue }
    set shapes [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set name [[$box getTechLayer] getName]
            if {$name ni $power_only_layers} { continue }
            dict lappend shapes $name [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict size $shapes]} { error "supply net [$net getName] has no strap on $power_only_layers" }
    puts $lef "  PIN [$net getName]"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach name $power_only_layers {
        if {![dict exists $shapes $name]} { continue }
        puts $lef "      LAYER $name ;"
        set rects [lsort -real -index 0 [lsort -unique [dict get $shapes $name]]]
        foreach rect [lsort -real -index 1 $rects] { puts $lef "        RECT $rect ;" }
    }
    puts $lef "    END"
    puts $lef "  END [$net getName]"
}

# Obstructions on every routing layer up to the top signal layer. The die is
# cut into slabs along one axis at the hole edges, and each slab is blocked
# but for the holes that span it; the axis that gives fewer rectangles is kept.
proc slab_rects {box holes axis} {
    if {$axis eq "x"} {
        lassign {0 2 1 3} along_low along_high across_low across_high
    } else {
        lassign {1 3 0 2} along_low along_high across_low across_high
    }
    set cuts [list [lindex $box $along_low] [lindex $box $along_high]]
    foreach hole $holes { lappend cuts [lindex $hole $along_low] [lindex $hole $along_high] }
    set cuts [lsort -integer -unique $cuts]

    set spans {}
    foreach start [lrange $cuts 0 end-1] stop [lrange $cuts 1 end] {
        set free [lindex $box $across_low]
        foreach hole [lsort -integer -index $across_low $holes] {
            if {[lindex $hole $along_low] > $start || [lindex $hole $along_high] < $stop} { continue }
            if {[lindex $hole $across_low] > $free} { lappend spans [list $start $stop $free [lindex $hole $across_low]] }
            set free [expr {max($free, [lindex $hole $across_high])}]
        }
        if {$free < [lindex $box $across_high]} { lappend spans [list $start $stop $free [lindex $box $across_high]] }
    }

    return [lmap span $spans {
        lassign $span start stop low high
        expr {$axis eq "x" ? [list $start $low $stop $high] : [list $low $start $high $stop]}
    }]
}

puts $lef "  OBS"
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} { continue }
    set name [$layer getName]
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    set rects [slab_rects $die_box $layer_holes x]
    set across [slab_rects $die_box $layer_holes y]
    if {[llength $across] < [llength $rects]} { set rects $across }
    puts $lef "    LAYER $name ;"
    foreach rect $rects { puts $lef "      RECT [microns {*}$rect] ;" }
}
puts $lef "  END"
puts $lef "END $top\n\nEND LIBRARY"
close $lef
