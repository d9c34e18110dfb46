name,figure,value
calabar_ors,bench_cycles,46480
calabar_ors,bench_rate_permille,439
calabar_ors,bench_rate_windows_start_ns,20899
calabar_ors,bench_ready_latency_cycles,20
calabar_ors,bench_release_permille,849
calabar_ors,cell_area_um2,24952.9
calabar_ors,core_area_um2,65254.4
calabar_ors,die_area_um2,68413
calabar_ors,excepted_endpoints,96860
calabar_ors,exceptions,8
calabar_ors,hold_slack_ns,0.00247
calabar_ors,max_delays_ns,11.111
calabar_ors,period_ns,1.111
calabar_ors,power_mw,184.454
calabar_ors,setup_slack_ns,0.000842
calabar_ors,synth_cells,137512
calabar_ors,timed_endpoints,238394
calabar_ors,wire_length_um,1.32255e+06
