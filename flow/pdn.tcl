# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries only the landing pads of this stack. Wider cut pitches keep the
# V6 and V8 cuts at the spacing that the rule deck asks for; a single V6 pitch
# of 0.078 um still left 23,225 V6 spacing markers at sign-off.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars; the core's M5 straps run over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fake.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# FEED POINTS
# Bumps stand on a square grid, the two nets in a checkerboard, each fed onto
# the nearest M9 strap of its net.
set m9 [[[ord::get_db] getTech] findLayer M9]
set sources {}
foreach net_name [list $power_net $ground_net] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] == 0} { error "no M9 straps on $net_name" }
    set offset [expr {$net_name eq $power_net ? 0.0 : $bump_pitch / 2}]
    set points {}
    for {set y [expr {$core_y + $bump_pitch / 2}]} {$y < $core_y + $H} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$core_x + $bump_pitch / 4 + $offset}]} {$x < $core_x + $W} {set x [expr {$x + $bump_pitch}]} {
            set nearest [lindex $straps 0]
            foreach strap $straps {
                if {abs($strap - $x) < abs($nearest - $x)} { set nearest $strap }
            }
            lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
        }
    }
    lappend sources "sources.$net_name = \[[join $points {, }]\]"
}
set file [open $results/power_sources.toml w]
puts $file [join $sources "\n"]
close $file
