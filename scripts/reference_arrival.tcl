set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)

# LIBRARIES
# The flops come from the sign-off command's own copy of the SEQ libraries, so the tree is timed as at sign-off.
set platform_lib /opt/orfs/flow/platforms/asap7/lib/NLDM
set sequential_lib $::env(SEQUENTIAL_LIB)
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $platform_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    set seq $sequential_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file exists $seq]} {
        error "no sequential library $seq"
    }
    read_liberty $seq
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_lib/$macro.lib
}

# LAYOUT
read_verilog $::env(NETLIST)
link_design replay_compressor
read_spef $::env(SPEF)
report_parasitic_annotation

# CONSTRAINTS
set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::clock_tree_built 1
read_sdc $root/constraints/replay_compressor.sdc

# ARRIVALS
# Early and late clock arrival at the reference register in ps, as report_checks counts a port path from it.
puts [format "%-9s %-6s %-4s %9s %8s %8s %8s %8s %8s  %s" clock mode corner registers lowest mean highest early late reference]
foreach clock {clk_core clk_pix clk_tl clk_cfg} {
    lassign [::clock_arrival::measure $clock] name pins means
    set scale [expr {1e12 * [sta::unit_scale time]}]
    set midway [lmap {pin corners} $pins { expr {[lindex $corners 1] * 1e12} }]
    set mean [expr {[mean_clock_arrival $clock] * $scale}]
    set words [at_mean_arrival $clock]
    if {[lindex $words end-1] ne "-reference_pin"} {
        error "$clock has no reference register ($words)"
    }
    set reference [lindex $words end]
    sta::with_output_to_variable report [list report_arrival -digits 6 $reference]
    set head "($clock ^) r "
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $reference]: $report"
    }
    puts [format "%-9s %-6s %-4s %9d %8.2f %8.2f %8.2f %8.2f %8.2f  %s" $clock $::SIGNOFF_MODE $corner [dict size $pins] \
        [tcl::mathfunc::min {*}$midway] $mean [tcl::mathfunc::max {*}$midway] \
        [expr {$early * $scale}] [expr {$late * $scale}] [get_full_name $reference]]
}
