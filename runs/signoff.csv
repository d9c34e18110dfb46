name,figure,value
calabar_ors,bench_cycles,31078
calabar_ors,bench_ready_latency_cycles,20
calabar_ors,bench_release_permille,848
calabar_ors,cell_area_um2,24757.6
calabar_ors,core_area_um2,65254.4
calabar_ors,die_area_um2,68413
calabar_ors,excepted_endpoints,96728
calabar_ors,exceptions,8
calabar_ors,hold_slack_ns,0.003072
calabar_ors,max_delays_ns,11.111
calabar_ors,period_ns,1.111
calabar_ors,power_mw,180.875
calabar_ors,setup_slack_ns,0.005998
calabar_ors,synth_cells,136404
calabar_ors,timed_endpoints,238064
calabar_ors,wire_length_um,1.31106e+06
