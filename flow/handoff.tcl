source $::env(FLOW_DIR)/settings.tcl
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set top $::env(DESIGN_TOP)

# LIBRARIES
# A session loads one corner alone, so that every arc of its view is timed at
# that corner. The extraction, too, runs with the cells' views loaded, as in
# the final stage. The memories have a typical view only, which serves all
# three corners.
if {$view in {spef lib}} {
    set corner $::env(HANDOFF_CORNER)
    switch $corner {
        SS { set corner_libs $cell_libs }
        FF { set corner_libs $fast_cell_libs }
        TT { set corner_libs [lmap lib $cell_libs { regsub {_SS_} $lib {_TT_} }] }
        default { error "HANDOFF_CORNER is SS, TT or FF, not $corner" }
    }
    foreach lib [concat $corner_libs $macro_libs] {
        if {![file exists $lib]} { error "no Liberty file $lib" }
        read_liberty $lib
    }
}

# LAYOUT
set layout $::env(HANDOFF_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}

switch $view {
    lef {
        # Every layer that the block uses is blocked over the die but for the
        # pins, since signal wires fill M2 to M7 and the supply mesh M8 and M9.
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
    }
    spef {
        source $platform_dir/setRC.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rc_rules
        write_spef $::env(HANDOFF_SPEF)
    }
    lib {
        read_spef $::env(HANDOFF_SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        write_timing_model -library_name ${top}_$::env(SIGNOFF_MODE)_$corner -cell_name $top \
            $out/${top}_$::env(SIGNOFF_MODE)_$corner.lib
    }
    default { error "HANDOFF_VIEW is lef, spef or lib, not $view" }
}
