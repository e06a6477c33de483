# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner, RVT first: the first flavour gives flops and clock buffers
set vt_flavours {RVT LVT SLVT}
set cell_libs {}
foreach vt $vt_flavours {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# Small drive strengths crowd the pins; plain flops with Q have no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.52
set core_margin 2.16               ;# die edge to core, 8 rows

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0                 ;# rows are cut this far round each macro
set pin_channel_min 15.0

# OUTLINE
# Each outline has a description of its own (flow/outline_NAME.tcl): die and
# core, macro places and orientations, unit regions, pin list, trunk taps and
# spare clusters. FLOW_OUTLINE names it; the make files set it for every
# stage and check.
if {![info exists ::env(FLOW_OUTLINE)] || $::env(FLOW_OUTLINE) eq ""} {
    error "FLOW_OUTLINE names no outline: landscape or portrait"
}
set outline $::env(FLOW_OUTLINE)
set outline_file [file join [file dirname [info script]] outline_$outline.tcl]
if {![file exists $outline_file]} { error "no description of the $outline outline: $outline_file" }
source $outline_file

# Pins: horizontal layer on the west and east edges, vertical on north and south
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set power_net VDD
set ground_net VSS
set bump_pitch 50.0

# ROUTING
# M1 holds pins and rails, so the router starts at M2
set min_signal_layer M2
set min_clock_layer M4
set max_routing_layer M7
set power_only_layers {M8 M9}
set route_adjustments {M2-M7 0.25}    ;# global routing capacity held back for the detailed router
set route_congestion_rounds 60
set route_slack_limit_ps 20           ;# detailed routing starts only within this of closure
set antenna_margin 10
set route_time_limit_s 3600
set route_seed 7
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each flavour fills beside its own implant

# PLACEMENT
# Cells spread over most of the free core; 0.70 crowded the macro corners at global route
set place_density 0.55
set place_seed 42

# SCAN
# Plain flop to scan twin; both store D and give QN, so polarity holds
set scan_twin_map {
    {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
    {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFLx\1_ASAP7_75t_\2}
}
set scan_chains {clk_core 12 clk_pix 2 clk_tl 1 clk_cfg 1}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_leaf_buffer BUFx4_ASAP7_75t_R
set scan_leaf_fanout 24
set scan_leaf_span 30.0            ;# um, width plus height of a leaf's pins
set scan_branch_buffer BUFx8_ASAP7_75t_R
set scan_branch_fanout 4
set scan_root_buffer BUFx12f_ASAP7_75t_R
set scan_repeater_spacing 60.0     ;# um from the port to the top branch
set scan_branch_layers M4-M7

# SPARE CELLS
# One kit a cluster with its tie-low cells, and clusters in each region in
# proportion to its cells (two at least)
set spare_kit {
    dff   DFFHQNx1_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    and2  AND2x2_ASAP7_75t_R   2
    or2   OR2x2_ASAP7_75t_R    2
    nand3 NAND3x1_ASAP7_75t_R  1
    nor3  NOR3x1_ASAP7_75t_R   1
    aoi21 AOI21x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    ao22  AO22x1_ASAP7_75t_R   2
    xor2  XOR2x1_ASAP7_75t_R   1
    inv   INVx2_ASAP7_75t_R    3
    buf   BUFx2_ASAP7_75t_R    1
    tiehi TIEHIx1_ASAP7_75t_R  1
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16                 ;# inputs a tie cell may hold, so the kit's 46 take three

# CLOCK TREE TRIAL
# LVT clock cells: RVT trees missed the insertion budget by about 100 ps
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_wire_layer M5
set budget_root_gate_ps 60
set budget_region_gate_ps 150
set limit_region_gate_ps 180
set budget_leaf_ps 350
set budget_skew_ps 80

# CLOCK TREE
set port_buffer BUFx4_ASAP7_75t_R

# Fast corner for hold; the macros have a typical view only, which serves both corners
set fast_cell_libs {}
foreach vt $vt_flavours {
    foreach group {INVBUF_%s_FF_nldm_220122.lib.gz AO_%s_FF_nldm_211120.lib.gz
                   OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                   SEQ_%s_FF_nldm_220123.lib} {
        lappend fast_cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set rc_rules $platform_dir/rcx_patterns.rules
set root_gate_master ICGx8DC_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_pad_buffer BUFx4f_ASAP7_75t_L
# A chain of n stretches drives at most this much wire a stretch. At 90 um a
# region gate 175 um away got one buffer, its gate arrived 40 ps late and the
# other four were padded to it (run r18, trial a)
set trunk_spacing 75.0             ;# um of wire a trunk buffer drives at most
set trunk_layers M6-M7
set trunk_spread_ps 12             ;# gate arrivals are padded to within this
set leaf_pad_buffer BUFx6f_ASAP7_75t_L
set leaf_spread_ps 12              ;# region and always-on means are padded to within this
set always_on_buffer BUFx12f_ASAP7_75t_L
set always_on_pad_buffer BUFx2_ASAP7_75t_L
set leaf_max_skew_ps 30
# Leaves aim at a clock slew 4/3 of the tree builder's own (about 49 ps), so
# each drives more registers: 2,842 cells for the trees and repairs in place
# of 4,203 in a trial (run r12)
set leaf_load_ratio 0.8

# MEMORY CLOCKS
# Each memory clock pin has a gate of its own, and each region's gates a
# branch from the region gate that runs ahead of the region's leaves at the
# fast corner. The lead meets most of the memories' hold, and the leaves'
# skew at the slow corner stays within the budget with the lead included.
set memory_clock_pin_count 14
set memory_gate_master ICGx4_ASAP7_75t_L
set memory_head_buffer BUFx16f_ASAP7_75t_L
set memory_pad_buffer BUFx4f_ASAP7_75t_L
set memory_clock_lead_ps 20            ;# at the fast corner
set memory_spread_ps 5
# The skew of all core clock pins, memories included, is held to 70 ps at the
# slow corner, 10 ps inside the specification's 80; the guard covers routing
# and extraction, which moved the pins by up to 3 ps in r13
set memory_skew_budget_ps 70
set memory_skew_guard_ps 10

# TIMING REPAIR
set setup_margin_ps 10
# Slew and load are repaired with a margin, because the sign-off extraction
# read 15 pins of the scan-enable tree and of repair buffers up to 31 ps over
# the library's 320 ps at the slow corner.
set slew_margin_pct 15
set cap_margin_pct 10
# Sign-off read hold 0.2 ps below the flow's own figure in r4 (+7.3 ps); a
# 15 ps margin cost 2,500 buffers (1.2% of cell area) and gave +16 ps here.
set hold_margin_ps 15
# Delay cells for hold only: a HB4xp67 gives about three buffers' delay, and
# 1,393 of release 2.0's 2,605 hold buffers sat on scan inputs
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold cells go only to the ends that miss the hold margin, on the global
# routes and in the ECO stage. Padding every end that met it narrowly took
# 2,306 cells on the global routes and 2,202 in the ECO stage of the portrait
# layout, where 28 ends were under the margin on the routed layout (run r20,
# trials p2 and p4), and 4,439 in release 3.1's landscape layout (run r21)
set route_hold_missed_only 1
set eco_hold_missed_only 1
set max_slvt_share 0.25

# ECO
# Slew is judged in sign-off's timer, and pins within the margin of the cells'
# limit at the slow corner are repaired
set max_slew_ps 320.0
set eco_slew_margin_pct 10
set limit_buffer BUFx6f_ASAP7_75t_R
set limit_drive_steps {BUF {4 4f 6f 8 12f 16f 24} INV {4 6 8 11 13}}
set eco_rounds 3
set eco_setup_margin_ps 5
# Input hold on pix_data read 5.1 ps at FF in sign-off after the global-route
# repair had held it to 15 ps (run r18, trial a), and sign-off reads those
# paths 2 ps under the flow's extraction (trial b: 8.6 against 10.6 ps). The
# routed layout is mended up to the hold margin whenever its worst hold is
# under this floor.
set eco_hold_floor_ps 15
set eco_time_limit_s 1200

# GDS
# The memories ship no layout and stay empty cells in the merge
set cell_gds {}
foreach flavour {R L SL} { lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }
set layer_map_tech $platform_dir/KLayout/asap7.lyt
