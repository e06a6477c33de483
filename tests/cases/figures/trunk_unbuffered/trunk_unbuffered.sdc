create_clock -name clk_core -period 1176 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
