name,figure,value
iba,bench_cycles,2083
iba,bench_fill_end_ns,1141.5
iba,bench_fill_start_ns,44.5
iba,bench_four_port_cells_per_cycle,2
iba,bench_single_queue_cells_per_cycle,0.5
iba,cell_area_um2,17795.2
iba,core_area_um2,68433.2
iba,die_area_um2,70745.4
iba,excepted_endpoints,6
iba,exceptions,10
iba,hold_slack_ns,0.005092
iba,max_delays_ns,0.5
iba,period_ns,1
iba,power_mw,122.343
iba,setup_slack_ns,0.006378
iba,synth_cells,106777
iba,timed_endpoints,142654
iba,wire_length_um,1.31437e+06
