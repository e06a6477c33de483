source $::env(FLOW_DIR)/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# Registers keep their names and polarity so that the RTL check and the
# equivalence checker can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart so that cells carry their unit's path
set_keep_hierarchy {core_clocking register_port pixel_input tile_signature update_scheduler slice_encoder rate_buffer}

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Instantiated clock gates stay, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
file delete -force $results/1_synth.stages
synthesize -stages $results/1_synth.stages

report_results > $reports/synth_results.rpt
report_estimate > $reports/synth_estimate.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 4 > $reports/synth_paths.rpt
write_netlist -flat -paths $results/1_synth.v
