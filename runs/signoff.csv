name,figure,value
replay_compressor,bench_max_wake_cycles,4
replay_compressor,bench_pixel_rate_mpps,1900.2
replay_compressor,cell_area_um2,15783.5
replay_compressor,core_area_um2,49054.1
replay_compressor,die_area_um2,51014.6
replay_compressor,excepted_endpoints,1960
replay_compressor,exceptions,9
replay_compressor,hold_slack_ns,0.011618
replay_compressor,max_delays_ns,19.881
replay_compressor,period_ns,1.176
replay_compressor,power_mw,59.7496
replay_compressor,setup_slack_ns,0.165782
replay_compressor,synth_cells,92633
replay_compressor,timed_endpoints,84314
replay_compressor,wire_length_um,874534
replay_compressor_950,bench_max_wake_cycles,4
replay_compressor_950,bench_pixel_rate_mpps,1900.2
replay_compressor_950,cell_area_um2,15783.5
replay_compressor_950,core_area_um2,49054.1
replay_compressor_950,die_area_um2,51014.6
replay_compressor_950,excepted_endpoints,1960
replay_compressor_950,exceptions,9
replay_compressor_950,hold_slack_ns,0.011618
replay_compressor_950,max_delays_ns,19.7576
replay_compressor_950,period_ns,1.0526
replay_compressor_950,power_mw,65.509
replay_compressor_950,setup_slack_ns,0.046082
replay_compressor_950,synth_cells,92633
replay_compressor_950,timed_endpoints,84314
replay_compressor_950,wire_length_um,874534
replay_compressor_portrait,bench_max_wake_cycles,4
replay_compressor_portrait,bench_pixel_rate_mpps,1900.2
replay_compressor_portrait,cell_area_um2,15767.2
replay_compressor_portrait,core_area_um2,49013.8
replay_compressor_portrait,die_area_um2,51014.6
replay_compressor_portrait,excepted_endpoints,1960
replay_compressor_portrait,exceptions,9
replay_compressor_portrait,hold_slack_ns,0.012228
replay_compressor_portrait,max_delays_ns,19.881
replay_compressor_portrait,period_ns,1.176
replay_compressor_portrait,power_mw,59.7978
replay_compressor_portrait,setup_slack_ns,0.162384
replay_compressor_portrait,synth_cells,92633
replay_compressor_portrait,timed_endpoints,84314
replay_compressor_portrait,wire_length_um,791520
replay_compressor_portrait_950,bench_max_wake_cycles,4
replay_compressor_portrait_950,bench_pixel_rate_mpps,1900.2
replay_compressor_portrait_950,cell_area_um2,15767.2
replay_compressor_portrait_950,core_area_um2,49013.8
replay_compressor_portrait_950,die_area_um2,51014.6
replay_compressor_portrait_950,excepted_endpoints,1960
replay_compressor_portrait_950,exceptions,9
replay_compressor_portrait_950,hold_slack_ns,0.012228
replay_compressor_portrait_950,max_delays_ns,19.7576
replay_compressor_portrait_950,period_ns,1.0526
replay_compressor_portrait_950,power_mw,65.5695
replay_compressor_portrait_950,setup_slack_ns,0.042684
replay_compressor_portrait_950,synth_cells,92633
replay_compressor_portrait_950,timed_endpoints,84314
replay_compressor_portrait_950,wire_length_um,791520
