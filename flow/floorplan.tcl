source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)

# A constraint whose objects are missing is only a warning in the timer, so
# the read is captured and such a warning stops the stage.
utl::teeStringBegin
read_sdc $results/1_synth.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|names nothing)} $sdc_log]
if {$unmatched} { error "$unmatched constraints match nothing" }

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Cells count at the size of their scan twin, since the swap follows, and the
# taps are estimated from the rows they will fill.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    foreach {pattern twin} $scan_twin_map {
        if {[regsub $pattern [$master getName] $twin twin_name]} {
            set twin_master [[ord::get_db] findMaster $twin_name]
            set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
# Two passes: the tap count depends on the outline it fills
for {set pass 0} {$pass < 2} {incr pass} {
    set core_height [expr {sqrt($core_area / $core_aspect)}]
    set core_width [expr {$core_height * $core_aspect}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / (2.0 * $tap_distance))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}

# Snap to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL" && $site_object ne ""} { break }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $core_margin

# Frozen outline. An outline that gives its core sets the die and the core
# apart, each as given, for a die that is not a whole number of rows with
# even margins; the core must then be whole sites and rows.
puts [format "sized core %.3f x %.3f um at %.0f%% utilization" $core_width $core_height [expr {100 * $core_utilization}]]
if {[info exists outline_core]} {
    lassign $outline_die die_width die_height
    lassign $outline_core core_x0 core_y0 core_x1 core_y1
    foreach {size step what} [list [expr {$core_x1 - $core_x0}] $site_width sites [expr {$core_y1 - $core_y0}] $row_height rows] {
        if {abs($size / $step - round($size / $step)) > 1e-6} { error "the outline's core is not a whole number of $what" }
    }
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
} else {
    if {[info exists frozen_die]} {
        lassign $frozen_die frozen_width frozen_height
        set core_width [expr {round(($frozen_width - 2 * $margin) / $site_width) * $site_width}]
        set core_height [expr {round(($frozen_height - 2 * $margin) / $row_height) * $row_height}]
    }
    initialize_floorplan \
        -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
        -site $site
}
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set W [expr {double([$core dx]) / $dbu}]
set H [expr {double([$core dy]) / $dbu}]
set sx [expr {$W / $reference_width}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# Origins snap to the M4 track pitch, where the macros' pins then lie on
# tracks; pins off the tracks leave the detailed router no access point.
# Macros on a core edge go first, and one that would overlap a macro placed
# before it, or come closer than the 72 nm that M4 asks between wide shapes,
# moves away from it by whole pitches.
set pin_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitchY]) / $dbu}]

# A macro turned upside down (MX, R180) has its pins counted from its top, so
# the origin that puts them on the M4 tracks is offset from the pitch.
set m4_layer [[ord::get_db] getTech]
set m4_layer [$m4_layer findLayer M4]
set track_origin [expr {double([lindex [[$block findTrackGrid $m4_layer] getGridY] 0]) / $dbu}]
proc flipped_pin_shift {master y} {
    global dbu pin_pitch track_origin m4_layer
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4_layer} { continue }
                set local [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
                set height [expr {double([$master getHeight]) / $dbu}]
                set centre [expr {$y + $height - $local}]
                set residue [expr {fmod($centre - $track_origin, $pin_pitch)}]
                if {$residue < 0} { set residue [expr {$residue + $pin_pitch}] }
                return [expr {$residue > $pin_pitch / 2 ? $pin_pitch - $residue : -$residue}]
            }
        }
    }
    error "[$master getName] has no M4 signal pin"
}
set targets {}
foreach entry $macro_plan {
    lassign $entry pattern orient x_expr y_expr
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro plan: $pattern matches [llength $found] macros"
    }
    set x [expr {$core_x + [expr $x_expr]}]
    set y [expr {$core_y + [expr $y_expr]}]
    lappend targets [list [lindex $found 0] $orient $x $y]
}
set core_top [expr {$core_y + $H}]
set ordered {}
foreach target $targets {
    lassign $target inst orient x y
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    lappend ordered [list {*}$target [expr {min($y - $core_y, $core_top - $y - $height)}]]
}
set placed_boxes {}
foreach target [lsort -real -index 4 $ordered] {
    lassign $target inst orient x y
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {round($y / $pin_pitch) * $pin_pitch}]
    if {$orient in {MX R180}} { set y [expr {$y + [flipped_pin_shift [$inst getMaster] $y]}] }
    if {$y + $height > $core_top + 1e-6} { set y [expr {$y - $pin_pitch}] }
    if {$y < $core_y - 1e-6} { set y [expr {$y + $pin_pitch}] }
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $placed_boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 - 1e-6 && $x0 < $x + $width - 1e-6 && $y < $y1 + 0.072 && $y0 < $y + $height + 0.072} {
                set y [expr {$y + $height / 2 < ($y0 + $y1) / 2 ? $y - $pin_pitch : $y + $pin_pitch}]
                set moved 1
            }
        }
    }
    lappend placed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
}
foreach inst $macros {
    if {![$inst isPlaced]} { error "macro [$inst getName] has no place in the plan" }
}

# MACRO LEGALITY
set core_box [$block getCoreArea]
set illegal 0
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        puts "macro $name lies outside the core"
        incr illegal
    }
    set orient [$inst getOrient]
    set allowed [expr {
        $orient eq "R0"
        || ($orient eq "MX" && [$master getSymmetryX])
        || ($orient eq "MY" && [$master getSymmetryY])
        || ($orient eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])
        || ($orient in {R90 R270 MXR90 MYR90} && [$master getSymmetryR90])}]
    if {!$allowed} {
        puts "macro $name: orientation $orient is not allowed by [$master getName]"
        incr illegal
    }
    if {![$inst isFixed]} {
        puts "macro $name is not fixed"
        incr illegal
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macro $name overlaps [$other getName]"
            incr illegal
        }
    }
}
if {$illegal} { error "$illegal macro placement faults" }

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every pin keeps the place that the outline's pin list gives (release 1.1's
# places for the landscape outline, the same edges and order for the
# portrait), so the block drops into its slot. The pin placer would move pins
# within their sides whenever the netlist changes.
source $pin_table
set die_box [$block getDieArea]
set die_width [expr {double([$die_box dx]) / $dbu}]
set die_height [expr {double([$die_box dy]) / $dbu}]

# POWER
source $::env(FLOW_DIR)/pdn.tcl

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# SUPPLY CHECKS
# The swapped flops are new instances and start with their supply pins open
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
        }
    }
}
if {$unconnected} { error "$unconnected supply pins are not on their supply net" }
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

# REPORT
set cell_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[$master getName] eq $tap_master} { incr tap_count }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $reports/floorplan.rpt w]
puts $report [format "core %.3f x %.3f um, aspect %.3f" $W $H [expr {$W / $H}]]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "standard cells and taps %.1f um2 (%d taps)" $cell_area $tap_count]
puts $report [format "macros %.1f um2" $macro_area]
puts $report [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($W * $H)}]]
close $report

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
