set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
if {$corner ni {FF SS}} {
    error "CORNER is FF or SS, not $corner"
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
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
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

# ENDPOINTS OF THE CHANGE
# Setup at SS and hold at FF, worst path to each D; a flop that the layout
# lacks as a clocked register prints none.
set endpoints {
    {u_registers.cfg_irq$_SDFF_PP0_}
    {u_registers.cfg_rdata\[0\]$_SDFF_PP0_}
    {u_registers.cfg_rdata\[1\]$_SDFF_PP0_}
    {u_registers.cfg_rdata\[2\]$_SDFF_PP0_}
    {u_registers.frame_count\[0\]$_SDFFE_PP0P_}
    spare_registers_00_dff_0
    spare_registers_00_dff_1
}
set to_ps [expr {1e12 * [sta::unit_scale time]}]
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
foreach name $endpoints {
    set pin [get_pins -quiet "$name/D"]
    if {$pin eq ""} {
        puts [format "endpoint %-40s %s %s none" $name $corner $check]
        continue
    }
    sta::with_output_to_variable report [list report_checks -to $pin -path_delay $kind -digits 4]
    if {[string match "*No paths found*" $report]} {
        puts [format "endpoint %-40s %s %s unconstrained" $name $corner $check]
        continue
    }
    if {![regexp {Startpoint: (\S+)} $report -> start]
            || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
        error "cannot read the worst path to $name:\n$report"
    }
    puts [format "endpoint %-40s %s %s %8.1f ps from %s" $name $corner $check [expr {$slack * $to_ps}] $start]
}
