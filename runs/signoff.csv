name,figure,value
ufd_tile,bench_busy_end_ns,55236
ufd_tile,bench_busy_start_ns,22203
ufd_tile,bench_idle_end_ns,73675
ufd_tile,bench_idle_start_ns,71454
ufd_tile,bench_window_cycles,4357
ufd_tile,cell_area_um2,8535.2
ufd_tile,core_area_um2,36624.8
ufd_tile,die_area_um2,36624.8
ufd_tile,excepted_endpoints,8
ufd_tile,exceptions,8
ufd_tile,hold_slack_ns,0.004811
ufd_tile,max_delays_ns,3.333
ufd_tile,period_ns,1.111
ufd_tile,power_mw,63.136
ufd_tile,setup_slack_ns,0.048904
ufd_tile,synth_cells,58237
ufd_tile,timed_endpoints,50325
ufd_tile,wire_length_um,464007
