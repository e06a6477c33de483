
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
figure die_aspect [format "%.3f" $aspect] "1.4 +- 0.02" [expr {abs($aspect - 1.4) <= 0.02}]

set cell_area 0.0
set macro_area 0.0
set counted 0
set slvt 0
array set flavour_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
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

# REPORT
set report [join $lines "\n"]
puts $report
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
