# Commands of laypnr that the ECO stages call through these procs, beside
# those of layout_hooks.tcl.

# Closes a session of incremental routing on a routed layout and returns the
# tracks over the adjusted capacity and the gcell edges short of real tracks.
# A route that stores no congestion markers of its own (GRT-1279) added no
# overflow.
proc incremental_route_overflow {args} {
    utl::teeStringBegin
    set failed [catch {global_route -allow_congestion -end_incremental {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} { error $message }
    if {[regexp {GRT-1279\] This global route stored no congestion markers} $log]} { return {0 0} }
    if {![regexp {exceed the adjusted capacity by (\d+) tracks} $log -> over]} { error "the global route told no overflow" }
    if {[regexp {all have free tracks} $log]} { return [list $over 0] }
    if {![regexp {(\d+) edges short of tracks} $log -> short]} { error "the global route told no edges short of tracks" }
    return [list $over $short]
}
