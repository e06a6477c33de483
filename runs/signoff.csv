name,figure,value
replay_compressor,bench_max_wake_cycles,4
replay_compressor,bench_pixel_rate_mpps,1900.2
replay_compressor,cell_area_um2,15570.9
replay_compressor,core_area_um2,49054.1
replay_compressor,die_area_um2,51014.6
replay_compressor,excepted_endpoints,1948
replay_compressor,exceptions,9
replay_compressor,hold_slack_ns,0.01182
replay_compressor,max_delays_ns,19.881
replay_compressor,period_ns,1.176
replay_compressor,power_mw,59.3096
replay_compressor,setup_slack_ns,0.059664
replay_compressor,synth_cells,90384
replay_compressor,timed_endpoints,83442
replay_compressor,wire_length_um,855378
