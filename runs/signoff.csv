name,figure,value
calabar_ors,bench_cycles,18620
calabar_ors,bench_ready_latency_cycles,20
calabar_ors,bench_release_permille,848
calabar_ors,cell_area_um2,26769
calabar_ors,core_area_um2,65254.4
calabar_ors,die_area_um2,68413
calabar_ors,excepted_endpoints,96872
calabar_ors,exceptions,8
calabar_ors,hold_slack_ns,0.011926
calabar_ors,max_delays_ns,11.111
calabar_ors,period_ns,1.111
calabar_ors,power_mw,185.394
calabar_ors,setup_slack_ns,-0.085481
calabar_ors,synth_cells,137184
calabar_ors,timed_endpoints,238424
calabar_ors,wire_length_um,1.35125e+06
