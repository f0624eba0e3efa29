name,figure,value
ring_stop,bench_flits_per_cycle,1
ring_stop,bench_pass_cycles,2
ring_stop,bench_steady_end_ns,1369
ring_stop,bench_steady_start_ns,460
ring_stop,cell_area_um2,7849.93
ring_stop,core_area_um2,19317.3
ring_stop,die_area_um2,19960
ring_stop,excepted_endpoints,2836
ring_stop,exceptions,27
ring_stop,hold_slack_ns,0.007056
ring_stop,max_delays_ns,0.909
ring_stop,period_ns,0.909
ring_stop,power_mw,145.392
ring_stop,setup_slack_ns,0.00235
ring_stop,synth_cells,40626
ring_stop,timed_endpoints,49288
ring_stop,wire_length_um,563137
ring_stop_eco,bench_flits_per_cycle,1
ring_stop_eco,bench_pass_cycles,2
ring_stop_eco,bench_steady_end_ns,1369
ring_stop_eco,bench_steady_start_ns,460
ring_stop_eco,cell_area_um2,7849.93
ring_stop_eco,core_area_um2,19317.3
ring_stop_eco,die_area_um2,19960
ring_stop_eco,excepted_endpoints,2836
ring_stop_eco,exceptions,27
ring_stop_eco,hold_slack_ns,0.00739
ring_stop_eco,max_delays_ns,0.909
ring_stop_eco,period_ns,0.909
ring_stop_eco,power_mw,145.431
ring_stop_eco,setup_slack_ns,-0.212369
ring_stop_eco,synth_cells,41012
ring_stop_eco,timed_endpoints,49288
ring_stop_eco,wire_length_um,567510
