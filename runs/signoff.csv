name,figure,value
callander_bpu,bench_blocks_per_cycle,1
callander_bpu,bench_cycles,17114
callander_bpu,bench_redirect_cycles_max,3
callander_bpu,cell_area_um2,5097.93
callander_bpu,core_area_um2,19629.9
callander_bpu,die_area_um2,20885.6
callander_bpu,excepted_endpoints,13676
callander_bpu,exceptions,9
callander_bpu,hold_slack_ns,0.0103
callander_bpu,max_delays_ns,6.25
callander_bpu,period_ns,1.25
callander_bpu,power_mw,143.207
callander_bpu,setup_slack_ns,0.030077
callander_bpu,synth_cells,26871
callander_bpu,timed_endpoints,35848
callander_bpu,wire_length_um,333115
callander_bpu_900,bench_blocks_per_cycle,1
callander_bpu_900,bench_cycles,17188
callander_bpu_900,bench_redirect_cycles_max,3
callander_bpu_900,cell_area_um2,5102.31
callander_bpu_900,core_area_um2,19629.9
callander_bpu_900,die_area_um2,20885.6
callander_bpu_900,excepted_endpoints,13676
callander_bpu_900,exceptions,9
callander_bpu_900,hold_slack_ns,0.007278
callander_bpu_900,max_delays_ns,7.361
callander_bpu_900,period_ns,1.111
callander_bpu_900,power_mw,160.713
callander_bpu_900,setup_slack_ns,0.014726
callander_bpu_900,synth_cells,26923
callander_bpu_900,timed_endpoints,35848
callander_bpu_900,wire_length_um,328259
callander_bpu_900_eco2,bench_blocks_per_cycle,1
callander_bpu_900_eco2,bench_cycles,17167
callander_bpu_900_eco2,bench_redirect_cycles_max,3
callander_bpu_900_eco2,cell_area_um2,5142.32
callander_bpu_900_eco2,core_area_um2,19629.9
callander_bpu_900_eco2,die_area_um2,20885.6
callander_bpu_900_eco2,excepted_endpoints,13684
callander_bpu_900_eco2,exceptions,9
callander_bpu_900_eco2,hold_slack_ns,0.006369
callander_bpu_900_eco2,max_delays_ns,7.361
callander_bpu_900_eco2,period_ns,1.111
callander_bpu_900_eco2,power_mw,160.85
callander_bpu_900_eco2,setup_slack_ns,0.014535
callander_bpu_900_eco2,synth_cells,26935
callander_bpu_900_eco2,timed_endpoints,35868
callander_bpu_900_eco2,wire_length_um,331030
callander_bpu_compact,bench_blocks_per_cycle,1
callander_bpu_compact,bench_cycles,17090
callander_bpu_compact,bench_redirect_cycles_max,3
callander_bpu_compact,cell_area_um2,5048.02
callander_bpu_compact,core_area_um2,16771
callander_bpu_compact,die_area_um2,17933.2
callander_bpu_compact,excepted_endpoints,13684
callander_bpu_compact,exceptions,9
callander_bpu_compact,hold_slack_ns,0.009582
callander_bpu_compact,max_delays_ns,6.25
callander_bpu_compact,period_ns,1.25
callander_bpu_compact,power_mw,143.078
callander_bpu_compact,setup_slack_ns,0.029393
callander_bpu_compact,synth_cells,26785
callander_bpu_compact,timed_endpoints,35868
callander_bpu_compact,wire_length_um,311171
callander_bpu_eco,bench_blocks_per_cycle,1
callander_bpu_eco,bench_cycles,17114
callander_bpu_eco,bench_redirect_cycles_max,3
callander_bpu_eco,cell_area_um2,5097.96
callander_bpu_eco,core_area_um2,19629.9
callander_bpu_eco,die_area_um2,20885.6
callander_bpu_eco,excepted_endpoints,13676
callander_bpu_eco,exceptions,9
callander_bpu_eco,hold_slack_ns,0.0103
callander_bpu_eco,max_delays_ns,6.25
callander_bpu_eco,period_ns,1.25
callander_bpu_eco,power_mw,143.214
callander_bpu_eco,setup_slack_ns,0.030748
callander_bpu_eco,synth_cells,26871
callander_bpu_eco,timed_endpoints,35848
callander_bpu_eco,wire_length_um,334159
callander_bpu_eco2,bench_blocks_per_cycle,1
callander_bpu_eco2,bench_cycles,17090
callander_bpu_eco2,bench_redirect_cycles_max,3
callander_bpu_eco2,cell_area_um2,5137.88
callander_bpu_eco2,core_area_um2,19629.9
callander_bpu_eco2,die_area_um2,20885.6
callander_bpu_eco2,excepted_endpoints,13684
callander_bpu_eco2,exceptions,9
callander_bpu_eco2,hold_slack_ns,0.010261
callander_bpu_eco2,max_delays_ns,6.25
callander_bpu_eco2,period_ns,1.25
callander_bpu_eco2,power_mw,143.245
callander_bpu_eco2,setup_slack_ns,0.030591
callander_bpu_eco2,synth_cells,26843
callander_bpu_eco2,timed_endpoints,35868
callander_bpu_eco2,wire_length_um,336929
callander_bpu_low_power,bench_blocks_per_cycle,1
callander_bpu_low_power,bench_cycles,17090
callander_bpu_low_power,bench_redirect_cycles_max,3
callander_bpu_low_power,cell_area_um2,5125.39
callander_bpu_low_power,core_area_um2,16771
callander_bpu_low_power,die_area_um2,17933.2
callander_bpu_low_power,excepted_endpoints,13726
callander_bpu_low_power,exceptions,9
callander_bpu_low_power,hold_slack_ns,0.010416
callander_bpu_low_power,max_delays_ns,6.25
callander_bpu_low_power,period_ns,1.25
callander_bpu_low_power,power_mw,98.9553
callander_bpu_low_power,setup_slack_ns,0.004913
callander_bpu_low_power,synth_cells,27083
callander_bpu_low_power,timed_endpoints,35931
callander_bpu_low_power,wire_length_um,313803
