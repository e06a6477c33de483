# MODE
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
    error "SIGNOFF_MODE is func or shift, not $timing_mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
# period and setup uncertainty in ps; func takes 3% of the period, rounded up to 0.1 ps
if {$timing_mode eq "func"} {
    set clock_table {
        clk_core 1176  35.3
        clk_pix  2105  63.2
        clk_tl   1600  48.0
        clk_cfg  5000 150.0
    }
} else {
    set clock_table {
        clk_core 10000 300.0
        clk_pix  10000 300.0
        clk_tl   10000 300.0
        clk_cfg  10000 300.0
    }
}

set clock_periods [dict create]
foreach {clock period setup} $clock_table {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
    dict set clock_periods $clock $period
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Ideal clk_core arrives as the planned trunk will deliver it: leaves at 350 ps, the root gate at 60 and
    # the five region gates at 180. Without this the enable paths into the gates look 170 to 290 ps easier
    # than they will be after the tree. A latency set on a pin also holds for the pins after it, so each
    # gate output is set back to the leaf value.
    set_clock_latency 350 [get_clocks clk_core]
    foreach gate [get_cells -filter "ref_name =~ ICG*" u_clocking*] {
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        if {[get_full_name [get_nets -of_objects $clock_pin]] eq "clk_core"} {
            set_clock_latency 60 $clock_pin
        } else {
            set_clock_latency 180 $clock_pin
        }
        set_clock_latency 350 [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    }
}

# TEST MODE
if {$timing_mode eq "func"} {
    # Functional mode never shifts, so every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift forces every clock gate open through its test enable and selects the scan inputs.
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds every reset inactive while it shifts, so no asynchronous clear disturbs a chain.
    set_case_analysis 1 [get_ports {rst_core_n rst_pix_n rst_tl_n rst_cfg_n}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_pix clk_tl clk_cfg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their delays and checks get twice the cell derate.
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers: the bare clock before the tree, a register
# near the mean after it.
source /opt/signoff/sdc.tcl

proc port_budget {ports outside budget} {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set arrivals [dict create]
foreach clock [dict keys $clock_periods] {
    dict set arrivals $clock [at_mean_arrival $clock]
}

set pixel_ports {pix_valid pix_frame_start pix_line_start pix_data*}
set transport_ports {tl_ready tl_valid tl_start tl_end tl_data*}
set register_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_irq}

# chains 0 to 11 run on clk_core, 12 and 13 on clk_pix, 14 on clk_tl and 15 on clk_cfg
set scan_ports {
    clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
              scan_in[8] scan_in[9] scan_in[10] scan_in[11]
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
              scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
    clk_pix  {scan_in[12] scan_in[13] scan_out[12] scan_out[13]}
    clk_tl   {scan_in[14] scan_out[14]}
    clk_cfg  {scan_in[15] scan_out[15]}
}

if {$timing_mode eq "func"} {
    port_budget $pixel_ports [dict get $arrivals clk_pix] 950
    port_budget $transport_ports [dict get $arrivals clk_tl] 640
    port_budget $register_ports [dict get $arrivals clk_cfg] 2750
} else {
    port_budget $pixel_ports [dict get $arrivals clk_pix] 5000
    port_budget $transport_ports [dict get $arrivals clk_tl] 5000
    port_budget $register_ports [dict get $arrivals clk_cfg] 5000
}

# Scan ports get half the period in both modes. In func they still reach the scan inputs, whose
# setup and hold arcs do not depend on scan_en.
dict for {clock ports} $scan_ports {
    port_budget $ports [dict get $arrivals $clock] [expr {[dict get $clock_periods $clock] / 2.0}]
}

# CROSSINGS
# Every crossing is bounded at the period of the faster clock of the two, with clock latency ignored,
# and has no hold check. Paths between clocks that no rule below names stay timed as synchronous, so a
# crossing that the design did not intend shows up as a violation.
proc crossing_bound {launch capture periods} {
    expr {min([dict get $periods $launch], [dict get $periods $capture])}
}

proc capture_pins {clock include {exclude ""}} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
        set name [get_full_name $pin]
        if {[regexp $include $name] && ($exclude eq "" || ![regexp $exclude $name])} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no register input on $clock matches $include"
    }
    return $pins
}

set first_stage {[./]stage_1[^./]*/D$}

# Synchronizer first stages. Each takes one level from the other domain: a Gray-coded FIFO pointer, a
# configuration or status request, or an acknowledge. The bound keeps the skew between the bits of a
# pointer under one period of its source clock.
foreach {launch capture} {
    clk_pix clk_core  clk_tl clk_core  clk_cfg clk_core
    clk_core clk_pix  clk_cfg clk_pix
    clk_core clk_tl
    clk_core clk_cfg  clk_pix clk_cfg
} {
    set stages [capture_pins $capture $first_stage]
    set_max_delay [crossing_bound $launch $capture $clock_periods] -ignore_clock_latency -from [get_clocks $launch] -to $stages
    set_false_path -hold -from [get_clocks $launch] -to $stages
}

# Qualified data, read only once a synchronized level shows that it is stable. FIFO words are read two
# capture cycles after their pointer, configuration data is held while its request is high, and the
# status snapshot while the status request is high. The bound makes the data arrive before the level
# that qualifies it.
foreach {launch capture unit} {
    clk_pix  clk_core u_input
    clk_core clk_tl   u_rate
    clk_cfg  clk_core u_scheduler
    clk_cfg  clk_pix  u_input
    clk_core clk_cfg  u_registers
} {
    set held [capture_pins $capture "^${unit}\[./\]" $first_stage]
    set_max_delay [crossing_bound $launch $capture $clock_periods] -ignore_clock_latency -from [get_clocks $launch] -to $held
    set_false_path -hold -from [get_clocks $launch] -to $held
}

# RESETS
# A reset input asserts asynchronously and reaches only reset synchronizers and FIFO reset catchers,
# which release it in their own domains. Each path is bounded at the period of the faster clock of
# the reset's own domain and the register's.
if {$timing_mode eq "func"} {
    foreach {port own captures} {
        rst_core_n clk_core {clk_core clk_pix clk_tl}
        rst_pix_n  clk_pix  {clk_pix clk_core}
        rst_tl_n   clk_tl   {clk_tl clk_core}
        rst_cfg_n  clk_cfg  {clk_cfg}
    } {
        foreach capture $captures {
            set_max_delay [crossing_bound $own $capture $clock_periods] -ignore_clock_latency -from [get_ports $port] -to [get_clocks $capture]
        }
        set_false_path -hold -from [get_ports $port]
    }
}
