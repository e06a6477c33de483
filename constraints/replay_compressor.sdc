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

# SPEED GRADE
# The grade sets clk_core's period in ps, and nothing else: 1176 for 850 MHz, the default, and 1052.6
# for 950 MHz. The sign-off configuration of each grade gives it as the mode variable
# CLK_CORE_PERIOD_PS, and the layout flow and the project's scripts take it from the environment.
set core_period 1176
if {[info exists ::CLK_CORE_PERIOD_PS]} {
    set core_period $::CLK_CORE_PERIOD_PS
} elseif {[info exists ::env(CLK_CORE_PERIOD_PS)]} {
    set core_period $::env(CLK_CORE_PERIOD_PS)
}
if {$core_period ni {1176 1052.6}} {
    error "CLK_CORE_PERIOD_PS is 1176 (850 MHz) or 1052.6 (950 MHz), not $core_period"
}

# CLOCKS
# period and setup uncertainty in ps; func takes 3% of the period, rounded up to 0.1 ps
proc setup_uncertainty {period} {
    expr {ceil(round($period * 0.3 * 1000.0) / 1000.0) / 10.0}
}
if {$timing_mode eq "func"} {
    set clock_table {}
    foreach {clock period} [list clk_core $core_period clk_pix 2105 clk_tl 1600 clk_cfg 5000] {
        lappend clock_table $clock $period [setup_uncertainty $period]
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

    # The memories' clock gates hang on branches that reach the memory clock pins about 50 ps ahead of the
    # leaves, after a gate delay of about 40 ps.
    foreach gate [get_cells -filter "ref_name =~ ICG*" *u_*clock_gate.u_icg] {
        set_clock_latency 260 [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set_clock_latency 300 [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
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
# Outside delays count from the mean arrival of the port's clock at its registers.

# The helper gives the bare clock before the tree and a register near the mean after it.
source /opt/signoff/sdc.tcl

proc port_budget {outside inputs outputs budget} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

set arrivals [dict create]
foreach clock [dict keys $clock_periods] {
    dict set arrivals $clock [at_mean_arrival $clock]
}

if {$timing_mode eq "func"} {
    set interface_budgets {pixel 950 transport 640 register 2750}
} else {
    set interface_budgets {pixel 5000 transport 5000 register 5000}
}

foreach {interface clock inputs outputs} {
    pixel     clk_pix {pix_valid pix_frame_start pix_line_start pix_data*} {}
    transport clk_tl  {tl_ready} {tl_valid tl_start tl_end tl_data*}
    register  clk_cfg {cfg_req cfg_write cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata* cfg_irq}
} {
    port_budget [dict get $arrivals $clock] $inputs $outputs [dict get $interface_budgets $interface]
}

# Scan ports get half the period in both modes. In func they still reach the scan inputs, whose
# setup and hold arcs do not depend on scan_en. Chains 0 to 11 run on clk_core, 12 and 13 on
# clk_pix, 14 on clk_tl and 15 on clk_cfg.
foreach {clock first last} {clk_core 0 11 clk_pix 12 13 clk_tl 14 14 clk_cfg 15 15} {
    set inputs {}
    set outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend inputs "scan_in\[$chain\]"
        lappend outputs "scan_out\[$chain\]"
    }
    port_budget [dict get $arrivals $clock] $inputs $outputs [expr {[dict get $clock_periods $clock] / 2.0}]
}

# CROSSINGS
# Every crossing is bounded at the period of the faster clock of the two, with clock latency ignored,
# and has no hold check. Each bound names the launching and the capturing registers of one scheme, so
# a path between clocks that the design did not intend, even inside the same units, stays timed as
# synchronous and shows up as a violation.
proc crossing_bound {launch capture periods} {
    expr {min([dict get $periods $launch], [dict get $periods $capture])}
}

# Pins of the registers on one clock whose flat instance names match one of the patterns: clock pins,
# D pins or asynchronous set and clear pins. Synthesis names the cells of a kept unit with a slash
# after the unit, so a slash counts as a dot. An empty match is an error, because a bound that
# names nothing would leave its crossing timed as synchronous. The stand-alone generator writes
# get_pins on the same patterns in place of this proc.
proc register_pins {clock kind patterns} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] $kind] {
        regexp {^(.*)/([^/]*)$} [get_full_name $pin] -> cell pin_name
        if {$kind eq "-data_pins" && $pin_name ne "D"} {
            continue
        }
        set cell [string map {/ .} $cell]
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                lappend pins $pin
                break
            }
        }
    }
    if {![llength $pins]} {
        error "no register on $clock matches $patterns"
    }
    return $pins
}

# Synchronizer first stages, each from the one register whose level it takes: a Gray-coded FIFO
# pointer, a level of either FIFO's reset handshake, a configuration or status request, or an
# acknowledge. The bound keeps the skew between the bits of a pointer under one period of its source
# clock.
foreach {launch capture from to} {
    clk_pix  clk_core u_input.u_fifo_write.write_pointer*
                      u_input.u_fifo_read.u_write_pointer_sync.stage_1*
    clk_core clk_pix  u_input.u_fifo_read.read_pointer*
                      u_input.u_fifo_write.u_read_pointer_sync.stage_1*
    clk_pix  clk_core u_input.u_fifo_write.far_seen*
                      u_input.u_fifo_read.u_far_seen_sync.stage_1*
    clk_core clk_pix  u_input.u_fifo_read.u_catcher.u_sync.stage_2*
                      u_input.u_fifo_write.u_far_caught_sync.stage_1*
    clk_core clk_tl   u_rate.u_output_fifo.write_gray*
                      u_rate.u_output_fifo.u_write_pointer_sync.stage_1*
    clk_tl   clk_core u_rate.u_output_fifo.read_gray*
                      u_rate.u_output_fifo.u_read_pointer_sync.stage_1*
    clk_core clk_tl   u_rate.u_output_fifo.far_seen*
                      u_rate.u_output_fifo.u_far_seen_sync.stage_1*
    clk_tl   clk_core u_rate.u_output_fifo.u_tl_catcher.u_sync.stage_2*
                      u_rate.u_output_fifo.u_far_caught_sync.stage_1*
    clk_cfg  clk_core u_registers.u_core_link.request*
                      u_clocking.u_request_sync.stage_1*
    clk_core clk_cfg  {u_scheduler.u_config.config_ack* u_scheduler.u_config.needs_config*}
                      u_registers.u_core_link.u_sync.stage_1*
    clk_cfg  clk_pix  u_registers.u_pix_link.request*
                      u_input.u_config.u_request_sync.stage_1*
    clk_pix  clk_cfg  {u_input.u_config.ack* u_input.u_config.needs_config*}
                      u_registers.u_pix_link.u_sync.stage_1*
    clk_core clk_cfg  u_scheduler.u_status.status_request*
                      u_registers.u_status_link.u_sync.stage_1*
    clk_cfg  clk_core u_registers.u_status_link.ack*
                      u_scheduler.u_status.u_ack_sync.stage_1*
} {
    set starts [register_pins $launch -clock_pins $from]
    set stages [register_pins $capture -data_pins $to]
    set_max_delay [crossing_bound $launch $capture $clock_periods] -ignore_clock_latency -from $starts -to $stages
    set_false_path -hold -from $starts -to $stages
}

# Qualified data, each from its holding registers to the registers that take it once a synchronized
# level shows that it is stable. FIFO words are read two capture cycles after their pointer, the
# configuration words are held while their request is high, and so is the status snapshot, which
# also raises the interrupt causes. The bound makes the data arrive before the level that qualifies
# it.
foreach {launch capture from to} {
    clk_pix  clk_core u_input.u_fifo_write.entry*
                      {u_input.u_fifo_read.read_word* u_input.u_fifo_read.frame_start_read*}
    clk_core clk_tl   u_rate.u_output_fifo.storage*
                      {u_rate.u_tl_port.tl_data* u_rate.u_tl_port.tl_start* u_rate.u_tl_port.tl_end*
                       u_rate.u_tl_port.packet_open* u_rate.u_tl_port.words_owed*}
    clk_cfg  clk_core u_registers.u_core_link.data*
                      {u_scheduler.u_config.shadow_width* u_scheduler.u_config.shadow_height*
                       u_scheduler.u_config.shadow_grant* u_scheduler.u_config.shadow_full*}
    clk_cfg  clk_pix  u_registers.u_pix_link.data*
                      u_input.u_config.shadow_*
    clk_core clk_cfg  u_scheduler.u_status.status_data*
                      {u_registers.list_pending* u_registers.core_configured* u_registers.line_period*
                       u_registers.frame_period* u_registers.abandon_count* u_registers.list_rectangles*
                       u_registers.list_rate* u_registers.list_number* u_registers.wake_cycles*
                       u_registers.frame_count* u_registers.irq_status* u_registers.cfg_irq*}
} {
    set held [register_pins $launch -clock_pins $from]
    set takers [register_pins $capture -data_pins $to]
    set_max_delay [crossing_bound $launch $capture $clock_periods] -ignore_clock_latency -from $held -to $takers
    set_false_path -hold -from $held -to $takers
}

# RESETS
# A reset input asserts asynchronously and reaches only the set pins of reset synchronizers and FIFO
# reset catchers, which release it in their own domains. Each path is bounded at the period of the
# faster clock of the reset's own domain and the register's.
if {$timing_mode eq "func"} {
    foreach {port own capture registers} {
        rst_core_n clk_core clk_core {u_clocking.u_core_reset_sync.stage_*
                                      u_input.u_fifo_read.u_catcher.catch_flop*
                                      u_rate.u_output_fifo.u_core_catcher.catch_flop*}
        rst_core_n clk_core clk_pix  u_input.u_fifo_write.u_catcher.catch_flop*
        rst_core_n clk_core clk_tl   u_rate.u_output_fifo.u_tl_catcher.catch_flop*
        rst_pix_n  clk_pix  clk_pix  {u_input.u_pix_reset.stage_* u_input.u_fifo_write.u_catcher.catch_flop*}
        rst_pix_n  clk_pix  clk_core u_input.u_fifo_read.u_catcher.catch_flop*
        rst_tl_n   clk_tl   clk_tl   {u_rate.u_tl_reset_sync.stage_* u_rate.u_output_fifo.u_tl_catcher.catch_flop*}
        rst_tl_n   clk_tl   clk_core u_rate.u_output_fifo.u_core_catcher.catch_flop*
        rst_cfg_n  clk_cfg  clk_cfg  u_registers.u_reset_sync.stage_*
    } {
        set reset_pins [register_pins $capture -async_pins $registers]
        set_max_delay [crossing_bound $own $capture $clock_periods] -ignore_clock_latency -from [get_ports $port] -to $reset_pins
        set_false_path -hold -from [get_ports $port] -to $reset_pins
    }
}
