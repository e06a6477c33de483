# SETTINGS
if {![info exists ::env(FLOW_HOME)]} {
    puts "FIGURES FAIL: FLOW_HOME is not set, so the flow settings cannot be read"
    exit 1
}
set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
if {[catch {source $settings_file} message]} {
    puts "FIGURES FAIL: cannot read $settings_file: $message"
    exit 1
}
if {![info exists spare_kit] || ![llength $spare_kit] || [llength $spare_kit] % 3} {
    puts "FIGURES FAIL: the settings hold no spare kit"
    exit 1
}
if {![info exists spare_tie_master] || ![info exists spare_clusters] || ![llength $spare_clusters]
        || [llength $spare_clusters] % 3} {
    puts "FIGURES FAIL: the settings hold no spare tie cell or no spare clusters"
    exit 1
}
if {![info exists spare_tie_fanout] || ![string is integer -strict $spare_tie_fanout] || $spare_tie_fanout < 1} {
    puts "FIGURES FAIL: the settings hold no fanout for the spare tie cells"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set misses {}
set lines {}

proc figure {name value limit pass} {
    upvar lines lines misses misses
    lappend lines [format "%-28s %12s   %s" $name $value $limit]
    if {!$pass} {
        lappend misses $name
    }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set aspect [expr {$die_width / $die_height}]
figure die_um [format "%.2f x %.2f" $die_width $die_height] "" 1
# The aspect of the outline's die: 1.4 landscape, 0.714 portrait
if {[info exists outline_die]} {
    lassign $outline_die want_width want_height
} else {
    lassign $frozen_die want_width want_height
}
set want_aspect [expr {$want_width / $want_height}]
figure die_aspect [format "%.3f" $aspect] [format "%.3f +- 0.02" $want_aspect] [expr {abs($aspect - $want_aspect) <= 0.02}]

set cell_area 0.0
set macro_area 0.0
set counted 0
set slvt 0
set taps 0
set counted_spares 0
set spares {}
array set flavour_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set spare [string match spare_* [$inst getName]]
    if {$spare} {
        lappend spares $inst
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        incr flavour_count($flavour)
        incr counted
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } elseif {$spare} {
            incr counted_spares
        }
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure cell_area_um2 [format "%.1f" $cell_area] "" 1
figure macro_area_um2 [format "%.1f" $macro_area] "" 1
figure utilization_pct [format "%.1f" $utilization] "" 1
set slvt_pct [expr {$counted ? 100.0 * $flavour_count(SL) / $counted : 0.0}]
figure cells [format "%d" $counted] "" [expr {$counted > 0}]
figure lvt_pct [format "%.1f" [expr {$counted ? 100.0 * $flavour_count(L) / $counted : 0.0}]] "" 1
figure slvt_pct [format "%.1f" $slvt_pct] "<= 25" [expr {$slvt_pct <= 25.0}]

# CORE FLOPS BEHIND THE ROOT GATE
# A flop's clock is traced back through buffers, inverters and gates; it
# belongs to the core when the trace ends at the clk_core port.
proc clock_source {iterm} {
    set behind_root 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none 0]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $behind_root]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            return [list none 0]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match "*root_gate*" [$inst getName]]} {
            set behind_root 1
        }
        set next ""
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal] && ($pin eq "A" || $pin eq "CLK")} {
                set next $term
                break
            }
        }
        if {$next eq ""} {
            return [list none 0]
        }
        set net [$next getNet]
    }
    return [list none 0]
}

set core_flops 0
set gated_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        continue
    }
    set clock_term ""
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] eq "CLK"} {
            set clock_term $term
        }
    }
    if {$clock_term eq ""} {
        continue
    }
    lassign [clock_source $clock_term] source behind_root
    if {$source eq "clk_core"} {
        incr core_flops
        incr gated_flops $behind_root
    }
}
set gated_pct [expr {$core_flops ? 100.0 * $gated_flops / $core_flops : 0.0}]
figure core_flops $core_flops "" [expr {$core_flops > 0}]
figure behind_root_gate_pct [format "%.2f" $gated_pct] ">= 95" [expr {$gated_pct >= 95.0}]
figure always_on_flops [expr {$core_flops - $gated_flops}] "" 1

# SPARE CELLS
# Names are parsed against the settings' regions and kinds, because a region
# name such as encoder_0 holds an underscore and a digit.
set spare_radius_um 10.0
set kinds {}
set kit_size 0
set kit_inputs 0
foreach {kind master_name copies} $spare_kit {
    lappend kinds $kind
    set kit_master($kind) $master_name
    set kit_copies($kind) $copies
    incr kit_size $copies
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts "FIGURES FAIL: the kit's $master_name is in no library"
        exit 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr kit_inputs $copies }
    }
}
# A cluster needs as many tie cells as hold the kit's inputs at the fanout
# setting. The first is spare_<region>_<NN>_tie and the others take _<n>.
set kit_ties [expr {($kit_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set regions {}
set planned_clusters 0
foreach {region patterns count} $spare_clusters {
    lappend regions $region
    set planned($region) $count
    incr planned_clusters $count
}
set quoted_regions [lmap word $regions {regsub -all {[^A-Za-z0-9_]} $word {\\&}}]
set quoted_kinds [lmap word $kinds {regsub -all {[^A-Za-z0-9_]} $word {\\&}}]
# A used spare keeps its place in the cluster's kit but leaves the tie net. An
# ECO marks it in a list, because the sign-off's base-layer comparison takes
# a renamed cell as one removed and one added; a _used suffix is also read.
set listed_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {[catch {open $::env(SPARES_USED)} stream]} {
        puts "FIGURES FAIL: cannot read the used spares in $::env(SPARES_USED)"
        exit 1
    }
    foreach line [split [read $stream] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} { lappend listed_used $line }
    }
    close $stream
}
set name_pattern "^spare_([join $quoted_regions |])_(\[0-9\]{2})_(?:(tie)(?:_(\[1-9\]\[0-9\]*))?|([join $quoted_kinds |])_(0|\[1-9\]\[0-9\]*))(_used)?\$"

set spare_misses {}
array set miss_kinds {}
proc spare_miss {kind subject text} {
    upvar spare_misses spare_misses miss_kinds miss_kinds
    lappend spare_misses "MISS spare $kind $subject: $text"
    set miss_kinds($kind) 1
}

# Names and masters
foreach inst $spares {
    set name [$inst getName]
    if {![regexp $name_pattern $name -> region index tie tie_index kind copy used]} {
        spare_miss missing $name "name does not parse as spare_<region>_<NN>_<kind>_<copy>, spare_<region>_<NN>_tie or spare_<region>_<NN>_tie_<n>, with _used at most"
        continue
    }
    if {[lsearch -exact $listed_used $name] >= 0} {
        set used _used
    }
    if {$used ne ""} {
        set used_spare($name) 1
    }
    set cluster spare_${region}_$index
    set cluster_region($cluster) [list $region $index]
    lappend cluster_cells($cluster) $inst
    set master_name [[$inst getMaster] getName]
    if {$tie ne ""} {
        set kind tie
        if {$tie_index eq ""} {
            set tie_index 0
        }
        set tie_cell($cluster,$tie_index) $name
        set tie_used($cluster,$tie_index) [expr {$used ne ""}]
        lappend cluster_ties($cluster) $tie_index
        set wanted $spare_tie_master
        if {$tie_index >= $kit_ties} {
            spare_miss missing $name "tie $tie_index, beyond the $kit_ties that the kit's $kit_inputs inputs need at $spare_tie_fanout each"
        }
    } else {
        set member_cluster($name) $cluster
        incr kind_count($cluster,$kind)
        set wanted $kit_master($kind)
        if {$copy >= $kit_copies($kind)} {
            spare_miss missing $name "copy $copy, beyond the kit's $kit_copies($kind) $kind"
        }
    }
    if {$master_name ne $wanted} {
        spare_miss missing $name "master $master_name, the kit's is $wanted"
    }
    incr table_count($region,$kind)
    if {$used ne ""} {
        incr used_count($region,$kind)
    }
}

foreach name $listed_used {
    if {[lsearch -exact [lmap inst $spares {$inst getName}] $name] < 0} {
        spare_miss missing $name "listed as used, but no spare has this name"
    }
}

# Clusters in each region
foreach region $regions {
    set found 0
    for {set index 0} {$index < $planned($region)} {incr index} {
        set cluster [format spare_%s_%02d $region $index]
        if {[info exists cluster_region($cluster)]} {
            incr found
        } else {
            spare_miss missing $cluster "no cells, but region $region plans $planned($region) clusters"
        }
    }
    set extra 0
    foreach cluster [array names cluster_region] {
        lassign $cluster_region($cluster) owner_region index
        if {$owner_region eq $region && [scan $index %d] >= $planned($region)} {
            spare_miss missing $cluster "beyond the $planned($region) clusters that region $region plans"
            incr extra
        }
    }
    if {$found + $extra != $planned($region)} {
        spare_miss missing "region $region" "[expr {$found + $extra}] clusters, the settings plan $planned($region)"
    }
}

foreach cluster [lsort [array names cluster_region]] {
    set tie_indexes {}
    for {set tie_index 0} {$tie_index < $kit_ties} {incr tie_index} {
        lappend tie_indexes $tie_index
    }
    if {[info exists cluster_ties($cluster)]} {
        set tie_indexes [lsort -integer -unique [concat $tie_indexes $cluster_ties($cluster)]]
    }
    array unset tie_name
    set tie_net_names {}
    foreach tie_index $tie_indexes {
        set suffix [expr {$tie_index ? "_$tie_index" : ""}]
        set tie_name($tie_index) ${cluster}_tie$suffix
        if {[info exists tie_cell($cluster,$tie_index)]} {
            set tie_name($tie_index) $tie_cell($cluster,$tie_index)
        }
        set tie_net_of($tie_name($tie_index)) ${cluster}_tie_lo$suffix
        lappend tie_net_names ${cluster}_tie_lo$suffix
        if {![info exists tie_used($cluster,$tie_index)]} {
            set tie_used($cluster,$tie_index) 0
        }
    }

    # Kit and tie cells
    foreach tie_index $tie_indexes {
        if {![info exists tie_cell($cluster,$tie_index)]} {
            spare_miss missing $tie_name($tie_index) "no tie cell, the kit's $kit_inputs inputs need $kit_ties at $spare_tie_fanout each"
        }
    }
    foreach kind $kinds {
        set have [expr {[info exists kind_count($cluster,$kind)] ? $kind_count($cluster,$kind) : 0}]
        if {$have != $kit_copies($kind)} {
            spare_miss missing $cluster "$have $kind, the kit has $kit_copies($kind)"
        }
    }

    # Distance from the centroid
    # The tie cells are placed with the kit, so they count as members here.
    set centres {}
    foreach inst $cluster_cells($cluster) {
        if {![$inst isPlaced]} {
            spare_miss missing [$inst getName] "not placed"
            continue
        }
        set box [$inst getBBox]
        lappend centres [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    if {[llength $centres]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach centre $centres {
            lassign $centre name x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centroid_x [expr {$sum_x / [llength $centres]}]
        set centroid_y [expr {$sum_y / [llength $centres]}]
        foreach centre $centres {
            lassign $centre name x y
            set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
            if {$distance > $spare_radius_um} {
                spare_miss missing $name [format "%.1f um from the centroid of %s, over %.1f um" \
                    $distance $cluster $spare_radius_um]
            }
        }
    }

    # Tie-low nets and their fanout
    foreach tie_index $tie_indexes tie_net_name $tie_net_names {
        set tie_net [$block findNet $tie_net_name]
        if {$tie_net eq "NULL"} {
            if {[info exists tie_cell($cluster,$tie_index)]} {
                spare_miss untied $tie_net_name "no such net"
            }
            continue
        }
        set free [expr {!$tie_used($cluster,$tie_index)}]
        set driven 0
        set inputs 0
        foreach iterm [$tie_net getITerms] {
            set owner [[$iterm getInst] getName]
            set pin $owner/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                incr inputs
            }
            if {$owner eq $tie_name($tie_index) && [$iterm isOutputSignal]} {
                set driven 1
            } elseif {(![info exists member_cluster($owner)] || $member_cluster($owner) ne $cluster
                    || ![$iterm isInputSignal]) && $free} {
                spare_miss driving $tie_net_name "reaches $pin"
            }
        }
        foreach bterm [$tie_net getBTerms] {
            if {$free} {
                spare_miss driving $tie_net_name "reaches port [$bterm getName]"
            }
        }
        if {!$driven} {
            spare_miss untied $tie_net_name "not driven by $tie_name($tie_index)"
        }
        if {$inputs > $spare_tie_fanout} {
            spare_miss fanout $tie_net_name "$inputs inputs, over $spare_tie_fanout"
        }
    }

    # Member pins
    foreach inst $cluster_cells($cluster) {
        set name [$inst getName]
        if {[info exists used_spare($name)]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin $name/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    spare_miss untied $pin "no net"
                } elseif {[lsearch -exact $tie_net_names [$net getName]] < 0} {
                    spare_miss untied $pin "on net [$net getName], not on a tie net of $cluster"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[info exists tie_net_of($name)]} {
                    if {[$net getName] ne $tie_net_of($name)} {
                        spare_miss driving $pin "drives net [$net getName], not $tie_net_of($name)"
                    }
                    continue
                }
                set reached {}
                foreach bterm [$net getBTerms] {
                    lappend reached "port [$bterm getName]"
                }
                foreach other [$net getITerms] {
                    set other_pin [[$other getInst] getName]/[[$other getMTerm] getName]
                    if {$other_pin ne $pin} {
                        lappend reached $other_pin
                    }
                }
                if {[llength $reached]} {
                    set text [join [lrange $reached 0 2] {, }]
                    if {[llength $reached] > 3} {
                        append text " and [expr {[llength $reached] - 3}] more"
                    }
                    spare_miss driving $pin "drives net [$net getName], which reaches $text"
                }
            }
        }
    }
}

set spare_cells [llength $spares]
set planned_cells [expr {$planned_clusters * ($kit_size + $kit_ties)}]
set found_clusters [array size cluster_region]
# Taps are left out, as they are from the placed cells of the release goal.
# The logic cells are still given, without a limit of their own.
set placed_cells [expr {$counted - $taps}]
set other_cells [expr {$placed_cells - $counted_spares}]
set cell_limit 110000
figure spare_cells $spare_cells "= $planned_cells" [expr {$spare_cells == $planned_cells}]
figure spare_cells_used [array size used_spare] "" 1
figure spare_clusters $found_clusters "= $planned_clusters" [expr {$found_clusters == $planned_clusters}]
figure placed_cells $placed_cells "<= $cell_limit" [expr {$placed_cells <= $cell_limit}]
figure cells_other_than_spares $other_cells "" 1
foreach kind {untied driving fanout missing} {
    if {[info exists miss_kinds($kind)]} {
        lappend misses spare_$kind
    }
}

# Tables of spares by region and kind, all and used
proc spare_table {counts_name regions columns} {
    upvar $counts_name counts
    set row [format "%-12s" region]
    foreach kind $columns {
        append row [format " %6s" $kind]
    }
    set table [list "$row [format %6s total]"]
    foreach kind $columns {
        set column_total($kind) 0
    }
    foreach region [concat $regions total] {
        set row [format "%-12s" $region]
        set row_total 0
        foreach kind $columns {
            if {$region eq "total"} {
                set value $column_total($kind)
            } else {
                set value [expr {[info exists counts($region,$kind)] ? $counts($region,$kind) : 0}]
                incr column_total($kind) $value
            }
            append row [format " %6d" $value]
            incr row_total $value
        }
        lappend table "$row [format %6d $row_total]"
    }
    return $table
}
set columns [concat $kinds tie]
set table [spare_table table_count $regions $columns]
if {[array size used_spare]} {
    lappend table "" "used spares"
    set table [concat $table [spare_table used_count $regions $columns]]
}

# REPORT
# The report is written a line at a time, because the tool's console loses
# bytes at every 4 KB of one long write (seen with 225 spare misses).
set report [join [concat $lines [list ""] $table $spare_misses] "\n"]
foreach line [split $report "\n"] {
    puts $line
}
if {[info exists ::env(FIGURES_OUT)]} {
    set handle [open $::env(FIGURES_OUT) w]
    puts $handle $report
    close $handle
}
if {[llength $misses]} {
    puts "FIGURES FAIL: [join $misses {, }]"
    exit 1
}
puts "FIGURES PASS"
