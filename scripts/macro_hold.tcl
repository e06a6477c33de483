set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
if {$corner ni {FF TT SS}} {
    error "CORNER is FF, TT or SS, not $corner"
}
foreach name {NETLIST SPEF SEQUENTIAL_LIB} {
    if {![file exists $::env($name)]} {
        error "$name names no file: $::env($name)"
    }
}

# LIBRARIES
# The flops come from the sign-off command's own copy of the SEQ libraries.
set platform_lib /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $platform_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    set seq $::env(SEQUENTIAL_LIB)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file exists $seq]} {
        error "no sequential library $seq"
    }
    read_liberty $seq
}
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}
foreach macro $macro_masters {
    read_liberty $platform_lib/$macro.lib
}

# LAYOUT
read_verilog $::env(NETLIST)
link_design replay_compressor
read_spef $::env(SPEF)
report_parasitic_annotation

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $root/constraints/replay_compressor.sdc

# UTILITIES
set to_ps [expr {1e12 * [sta::unit_scale time]}]

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc pin_ps {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value]} {
        error "no $property at [get_full_name $pin]: '$value'"
    }
    return [expr {$value * $::to_ps}]
}

proc worst_path {args} {
    sta::with_output_to_variable report [list report_checks -path_delay max -group_path_count 1 -digits 4 {*}$args]
    if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
        error "cannot read the worst path of report_checks $args:\n$report"
    }
    return [list [expr {$slack * $::to_ps}] $start $end]
}

set macros [get_cells -filter "ref_name =~ fake*" *]
if {[llength $macros] != 10} {
    error "found [llength $macros] memories, not 10"
}

# HOLD AT MEMORY INPUTS
# Tied inputs have no path and are left out of the count.
puts "hold at memory inputs, func $corner (ps)"
puts [format "%-64s %-18s %5s %8s %8s  %s" memory master pins worst median "worst pin"]
set data_inputs {}
set data_outputs {}
set clock_pins {}
foreach macro $macros {
    set slacks {}
    set worst_pin ""
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp {clk$} [get_property $pin lib_pin_name]]} {
            lappend clock_pins $pin
            continue
        }
        lappend data_inputs $pin
        set slack [get_property $pin slack_min]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        set slack [expr {$slack * $to_ps}]
        if {$worst_pin eq "" || $slack < [tcl::mathfunc::min {*}$slacks]} {
            set worst_pin [get_property $pin lib_pin_name]
        }
        lappend slacks $slack
    }
    lappend data_outputs {*}[get_pins -of_objects $macro -filter "direction == output"]
    if {![llength $slacks]} {
        error "no timed input at [get_full_name $macro]"
    }
    puts [format "%-64s %-18s %5d %8.1f %8.1f  %s" [get_full_name $macro] [get_property $macro ref_name] \
        [llength $slacks] [tcl::mathfunc::min {*}$slacks] [median $slacks] $worst_pin]
}

# CLOCK ARRIVALS
puts ""
puts "clock arrival, func $corner (ps)"
puts [format "%-70s %8s %8s" pin early late]
foreach pin $clock_pins {
    puts [format "%-70s %8.1f %8.1f" [get_full_name $pin] [pin_ps $pin arrival_min_rise] [pin_ps $pin arrival_max_rise]]
}
set early {}
set late {}
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    lappend early [pin_ps $pin arrival_min_rise]
    lappend late [pin_ps $pin arrival_max_rise]
}
puts [format "%-70s %8.1f %8.1f" "mean of [llength $late] clk_core register clock pins" \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]

# SETUP THROUGH THE MEMORIES
puts ""
puts "setup, func $corner (ps)"
puts [format "%-22s %8s  %s" paths slack "start -> end"]
lassign [worst_path -to $data_inputs] slack start end
set end_pin ""
foreach pin $data_inputs {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && ($end_pin eq "" || $pin_slack < $end_slack)} {
        set end_pin [get_full_name $pin]
        set end_slack $pin_slack
    }
}
if {abs($end_slack * $to_ps - $slack) > 0.1} {
    error "the worst memory input $end_pin has [expr {$end_slack * $to_ps}] ps, the worst path $slack ps"
}
puts [format "%-22s %8.1f  %s -> %s" "into memory inputs" $slack $start $end_pin]
lassign [worst_path -through $data_outputs] slack start end
puts [format "%-22s %8.1f  %s -> %s" "out of memory outputs" $slack $start $end]
