package require json

set handle [open [lindex $argv 0]]
set report [json::json2dict [read $handle]]
close $handle

puts "sign-off of [dict get $report name], version [dict get $report version]"
puts ""
puts [format "%-12s %-6s %s" check status items]
set failed {}
dict for {name check} [dict get $report checks] {
    set items [dict get $check items]
    set passed 0
    foreach item $items {
        if {[dict get $item status] eq "pass"} { incr passed }
    }
    puts [format "%-12s %-6s %s" $name [dict get $check status] \
        [expr {[llength $items] ? "$passed of [llength $items] passed" : [join [dict get $check notes] {; }]}]]
    foreach item $items {
        if {[dict get $item status] ni {pass n/a}} { lappend failed "$name [dict get $item name]: [dict get $item text]" }
    }
}

puts ""
foreach line $failed { puts "failed $line" }
puts ""
set figures [dict get $report figures]
foreach name {setup_slack_ns hold_slack_ns clock_latency_ns clock_skew_ns power_mw ir_drop_pct drc_violations
              die_area_um2 cell_area_um2 placed_cells wire_length_um} {
    if {[dict exists $figures $name]} { puts [format "figure %-22s %s" $name [dict get $figures $name]] }
}
puts ""
puts "SIGNOFF [string toupper [dict get $report verdict]]"
