# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The M6 pairs lie in the gaps between the M8 straps, so that the landings of
# the M5 to M8 stacks below each M8 strap meet no M6 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M8 is joined to the vertical M5 straps, never to the M6 straps that run the
# same way, so M6 and M7 hold only the stack's landings. Four rows of cuts
# keep the M6 landing at 0.288 um, well under the 0.64 um of vertical width
# that M6 allows, and block fewer M6 tracks; eight rows doubled the global
# route's overflow. The 0.078 um cut pitch keeps V6 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGISTER FILE GRID
# The register files draw the most current for their area. Their own M5
# straps cross every M4 supply bar and stack onto each core M8 strap above,
# with eight rows of cuts, since no core M6 strap runs over them.
# No halo above and below, because the two copies of a cache stand 0.08 um
# apart and a halo would cut the straps short of their end bars.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
    -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# MEMORY GRID
# The memories' supply pins are M4 bars; the core's M5 straps run over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# FEED POINTS
# Each net's bumps stand on a square grid, the other net's 25 um away along
# the same rows, and each bump feeds the nearest M9 strap of its net. The
# list is the sign-off configuration's power sources, one point a line.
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
            lappend points [format {    ["M9", %.3f, %.3f],} $nearest $y]
        }
    }
    lappend sources "sources.$net_name = \[\n[join $points \n]\n\]"
}
set file [open $results/power_sources.toml w]
puts $file "\[power\]\n[join $sources \n]"
close $file
