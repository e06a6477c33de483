source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(LIMITS_STAGE)

# READ
# The layout's own timer reads slew at each driver's effective load, which on
# long resistive nets is about half of the driver's full waveform slew that
# sign-off reads (r4: 195 ps against 392 ps on the same parasitics). Slew and
# load limits are therefore judged here, in the timer that sign-off runs, on
# the routed DEF extracted as sign-off extracts it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_def $results/$stage.def

# The technology LEF has no cut resistances; they come from the kit's RC file
set rc_file [open $platform_dir/setRC.tcl]
foreach {line via kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)} [read $rc_file]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
# The timer sees extracted wires only once they are read back as SPEF
write_spef $results/$stage.spef
read_spef $results/$stage.spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $results/1_synth.sdc

# LIMITS
# Pins within the repair margin of a limit are listed for the ECO
proc pin_slew {pin} {
    return [get_property $pin slew_max]
}

set slew_target [expr {$max_slew_ps * (1.0 - $eco_slew_margin_pct / 100.0)}]
set listed {}
set over 0
set worst_pin ""
set worst 0.0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] < 2} { continue }
    set driver ""
    set loads {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} { set driver $pin; continue }
        set slew [pin_slew $pin]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$slew > $max_slew_ps} { incr over }
        if {$slew > $slew_target} { lappend loads [list [get_full_name $pin] $slew] }
    }
    if {$driver ne "" && [llength $loads]} {
        lappend listed [list [get_full_name $net] [get_full_name $driver] [format %.1f [pin_slew $driver]] $loads]
    }
}

set list_file [open $results/${stage}_limits.txt w]
foreach entry $listed { puts $list_file $entry }
close $list_file

set report [open $reports/${stage}_limits.rpt w]
puts $report [format "pins over the %.0f ps slew limit: %d" $max_slew_ps $over]
puts $report [format "nets with a pin over the %.0f ps target: %d" $slew_target [llength $listed]]
puts $report [format "worst slew %.1f ps at %s" $worst $worst_pin]
puts $report "capacitance violations [sta::max_capacitance_violation_count]"
foreach entry [lrange $listed 0 49] {
    lassign $entry net driver driver_slew loads
    puts $report [format "  %-40s driver %s %s ps, %d loads, worst %.1f ps" $net $driver $driver_slew \
        [llength $loads] [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]]
}
close $report
puts "limits: $over pins over the slew limit, [llength $listed] nets listed, worst $worst ps at $worst_pin"
