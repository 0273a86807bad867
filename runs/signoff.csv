name,figure,value
iba,bench_cycles,2079
iba,bench_fill_end_ns,1149.5
iba,bench_fill_start_ns,44.5
iba,bench_four_port_cells_per_cycle,2
iba,bench_single_queue_cells_per_cycle,0.5
iba,cell_area_um2,17776.7
iba,core_area_um2,68433.2
iba,die_area_um2,70745.4
iba,excepted_endpoints,6
iba,exceptions,10
iba,hold_slack_ns,0.003895
iba,max_delays_ns,0.5
iba,period_ns,1
iba,power_mw,122.212
iba,setup_slack_ns,0.005615
iba,synth_cells,106543
iba,timed_endpoints,142936
iba,wire_length_um,1.30394e+06
