# LIBRARIES
# Typical corner, every flavour the netlist may use
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_TT_nldm_220122.lib.gz AO_%s_TT_nldm_211120.lib.gz
                   OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design replay_compressor
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# ACTIVITY
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation

# POWER
# The macros have budgets of their own, so only the kit's cells are summed here.
set json_path [file rootname $::env(SAIF)]_power.json
report_power -format json -digits 6 > $json_path
set file [open $json_path]
set report [read $file]
close $file
set totals [dict create]
foreach {whole group fields} [regexp -all -inline {"(\w+)"\s*:\s*\{([^{}]*)\}} $report] {
    if {[regexp {"total"\s*:\s*([-0-9.eE+]+)} $fields -> value]} {
        dict set totals $group $value
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $totals $group]} {
        puts "ERROR the power report has no group $group"
        exit 1
    }
}
set cells [expr {[dict get $totals Total] - [dict get $totals Macro] - [dict get $totals Pad]}]
puts [format "POWER window %s cells_w %.6e macro_w %.6e total_w %.6e" \
    $::env(WINDOW) $cells [dict get $totals Macro] [dict get $totals Total]]
