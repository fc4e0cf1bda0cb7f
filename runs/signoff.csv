name,figure,value
ufd_tile,bench_busy_end_ns,55236
ufd_tile,bench_busy_start_ns,22203
ufd_tile,bench_idle_end_ns,73689
ufd_tile,bench_idle_start_ns,71467
ufd_tile,bench_window_cycles,4357
ufd_tile,cell_area_um2,8644.82
ufd_tile,core_area_um2,36624.8
ufd_tile,die_area_um2,36624.8
ufd_tile,die_aspect,1.49965
ufd_tile,excepted_endpoints,8
ufd_tile,exceptions,8
ufd_tile,hold_slack_ns,0.006294
ufd_tile,max_delays_ns,3.333
ufd_tile,period_ns,1.111
ufd_tile,power_mw,62.4138
ufd_tile,setup_slack_ns,0.028415
ufd_tile,synth_cells,59219
ufd_tile,timed_endpoints,50949
ufd_tile,wire_length_um,459326
ufd_tile_1ghz,bench_busy_end_ns,49729
ufd_tile_1ghz,bench_busy_start_ns,19997
ufd_tile_1ghz,bench_deadline_most_cycles,5788
ufd_tile_1ghz,bench_deadline_next_without_flips,1
ufd_tile_1ghz,bench_deadline_windows,8
ufd_tile_1ghz,bench_guard_cut,0
ufd_tile_1ghz,bench_guard_cut_step0,0
ufd_tile_1ghz,bench_guard_deadline,0
ufd_tile_1ghz,bench_guard_reduced,1
ufd_tile_1ghz,bench_guard_skipped,0
ufd_tile_1ghz,bench_guard_windows,90
ufd_tile_1ghz,bench_idle_end_ns,66345
ufd_tile_1ghz,bench_idle_start_ns,64345
ufd_tile_1ghz,bench_window_cycles,4357
ufd_tile_1ghz,bench_worst_least_under_model,1338
ufd_tile_1ghz,bench_worst_most_over_model,0
ufd_tile_1ghz,bench_worst_window_cycles,7819
ufd_tile_1ghz,bench_worst_windows,11
ufd_tile_1ghz,bench_worst_windows_over_model,0
ufd_tile_1ghz,cell_area_um2,8802.4
ufd_tile_1ghz,core_area_um2,27997.5
ufd_tile_1ghz,die_area_um2,27997.5
ufd_tile_1ghz,die_aspect,1.5
ufd_tile_1ghz,excepted_endpoints,8
ufd_tile_1ghz,exceptions,8
ufd_tile_1ghz,guard_all_zero_masks,0
ufd_tile_1ghz,guard_cut_or_skipped,0
ufd_tile_1ghz,hold_slack_ns,0.00511
ufd_tile_1ghz,max_delays_ns,3
ufd_tile_1ghz,period_ns,1
ufd_tile_1ghz,power_mw,69.1721
ufd_tile_1ghz,setup_slack_ns,0.029355
ufd_tile_1ghz,synth_cells,60546
ufd_tile_1ghz,timed_endpoints,51465
ufd_tile_1ghz,wire_length_um,494359
ufd_tile_1ghz_lp,bench_busy_end_ns,49729
ufd_tile_1ghz_lp,bench_busy_start_ns,19997
ufd_tile_1ghz_lp,bench_deadline_most_cycles,5788
ufd_tile_1ghz_lp,bench_deadline_next_without_flips,1
ufd_tile_1ghz_lp,bench_deadline_windows,8
ufd_tile_1ghz_lp,bench_guard_cut,0
ufd_tile_1ghz_lp,bench_guard_cut_step0,0
ufd_tile_1ghz_lp,bench_guard_deadline,0
ufd_tile_1ghz_lp,bench_guard_reduced,1
ufd_tile_1ghz_lp,bench_guard_skipped,0
ufd_tile_1ghz_lp,bench_guard_windows,90
ufd_tile_1ghz_lp,bench_idle_end_ns,66345
ufd_tile_1ghz_lp,bench_idle_start_ns,64345
ufd_tile_1ghz_lp,bench_window_cycles,4357
ufd_tile_1ghz_lp,bench_worst_least_under_model,1338
ufd_tile_1ghz_lp,bench_worst_most_over_model,0
ufd_tile_1ghz_lp,bench_worst_window_cycles,7819
ufd_tile_1ghz_lp,bench_worst_windows,11
ufd_tile_1ghz_lp,bench_worst_windows_over_model,0
ufd_tile_1ghz_lp,cell_area_um2,8564.48
ufd_tile_1ghz_lp,core_area_um2,27997.5
ufd_tile_1ghz_lp,die_area_um2,27997.5
ufd_tile_1ghz_lp,die_aspect,1.5
ufd_tile_1ghz_lp,excepted_endpoints,8
ufd_tile_1ghz_lp,exceptions,8
ufd_tile_1ghz_lp,guard_all_zero_masks,0
ufd_tile_1ghz_lp,guard_cut_or_skipped,0
ufd_tile_1ghz_lp,hold_slack_ns,0.003757
ufd_tile_1ghz_lp,max_delays_ns,3
ufd_tile_1ghz_lp,period_ns,1
ufd_tile_1ghz_lp,power_mw,67.2603
ufd_tile_1ghz_lp,setup_slack_ns,0.024836
ufd_tile_1ghz_lp,synth_cells,56154
ufd_tile_1ghz_lp,timed_endpoints,52349
ufd_tile_1ghz_lp,wire_length_um,463569
ufd_tile_1ghz_mend,bench_busy_end_ns,49729
ufd_tile_1ghz_mend,bench_busy_start_ns,19997
ufd_tile_1ghz_mend,bench_deadline_most_cycles,5788
ufd_tile_1ghz_mend,bench_deadline_next_without_flips,1
ufd_tile_1ghz_mend,bench_deadline_windows,8
ufd_tile_1ghz_mend,bench_guard_cut,0
ufd_tile_1ghz_mend,bench_guard_cut_step0,0
ufd_tile_1ghz_mend,bench_guard_deadline,0
ufd_tile_1ghz_mend,bench_guard_reduced,1
ufd_tile_1ghz_mend,bench_guard_skipped,0
ufd_tile_1ghz_mend,bench_guard_windows,90
ufd_tile_1ghz_mend,bench_idle_end_ns,66345
ufd_tile_1ghz_mend,bench_idle_start_ns,64345
ufd_tile_1ghz_mend,bench_window_cycles,4357
ufd_tile_1ghz_mend,bench_worst_least_under_model,1338
ufd_tile_1ghz_mend,bench_worst_most_over_model,0
ufd_tile_1ghz_mend,bench_worst_window_cycles,7819
ufd_tile_1ghz_mend,bench_worst_windows,11
ufd_tile_1ghz_mend,bench_worst_windows_over_model,0
ufd_tile_1ghz_mend,cell_area_um2,8761.46
ufd_tile_1ghz_mend,core_area_um2,27997.5
ufd_tile_1ghz_mend,die_area_um2,27997.5
ufd_tile_1ghz_mend,die_aspect,1.5
ufd_tile_1ghz_mend,excepted_endpoints,8
ufd_tile_1ghz_mend,exceptions,8
ufd_tile_1ghz_mend,guard_all_zero_masks,0
ufd_tile_1ghz_mend,guard_cut_or_skipped,0
ufd_tile_1ghz_mend,hold_slack_ns,0.003079
ufd_tile_1ghz_mend,max_delays_ns,3
ufd_tile_1ghz_mend,period_ns,1
ufd_tile_1ghz_mend,power_mw,67.3723
ufd_tile_1ghz_mend,setup_slack_ns,0.026374
ufd_tile_1ghz_mend,synth_cells,56368
ufd_tile_1ghz_mend,timed_endpoints,52349
ufd_tile_1ghz_mend,wire_length_um,461111
ufd_tile_1ghz_spare,bench_busy_end_ns,49729
ufd_tile_1ghz_spare,bench_busy_start_ns,19997
ufd_tile_1ghz_spare,bench_deadline_most_cycles,5788
ufd_tile_1ghz_spare,bench_deadline_next_without_flips,1
ufd_tile_1ghz_spare,bench_deadline_windows,8
ufd_tile_1ghz_spare,bench_guard_cut,0
ufd_tile_1ghz_spare,bench_guard_cut_step0,0
ufd_tile_1ghz_spare,bench_guard_deadline,0
ufd_tile_1ghz_spare,bench_guard_reduced,1
ufd_tile_1ghz_spare,bench_guard_skipped,0
ufd_tile_1ghz_spare,bench_guard_windows,90
ufd_tile_1ghz_spare,bench_idle_end_ns,66345
ufd_tile_1ghz_spare,bench_idle_start_ns,64345
ufd_tile_1ghz_spare,bench_window_cycles,4357
ufd_tile_1ghz_spare,bench_worst_least_under_model,1338
ufd_tile_1ghz_spare,bench_worst_most_over_model,0
ufd_tile_1ghz_spare,bench_worst_window_cycles,7819
ufd_tile_1ghz_spare,bench_worst_windows,11
ufd_tile_1ghz_spare,bench_worst_windows_over_model,0
ufd_tile_1ghz_spare,cell_area_um2,8713.14
ufd_tile_1ghz_spare,core_area_um2,27997.5
ufd_tile_1ghz_spare,die_area_um2,27997.5
ufd_tile_1ghz_spare,die_aspect,1.5
ufd_tile_1ghz_spare,excepted_endpoints,8
ufd_tile_1ghz_spare,exceptions,8
ufd_tile_1ghz_spare,guard_all_zero_masks,0
ufd_tile_1ghz_spare,guard_cut_or_skipped,0
ufd_tile_1ghz_spare,hold_slack_ns,0.000914
ufd_tile_1ghz_spare,max_delays_ns,3
ufd_tile_1ghz_spare,period_ns,1
ufd_tile_1ghz_spare,power_mw,67.2559
ufd_tile_1ghz_spare,setup_slack_ns,0.022237
ufd_tile_1ghz_spare,synth_cells,56164
ufd_tile_1ghz_spare,timed_endpoints,52349
ufd_tile_1ghz_spare,wire_length_um,459475
ufd_tile_compact,bench_busy_end_ns,55249
ufd_tile_compact,bench_busy_start_ns,22217
ufd_tile_compact,bench_deadline_most_cycles,5788
ufd_tile_compact,bench_deadline_next_without_flips,1
ufd_tile_compact,bench_deadline_windows,8
ufd_tile_compact,bench_guard_cut,0
ufd_tile_compact,bench_guard_cut_step0,0
ufd_tile_compact,bench_guard_deadline,0
ufd_tile_compact,bench_guard_reduced,1
ufd_tile_compact,bench_guard_skipped,0
ufd_tile_compact,bench_guard_windows,90
ufd_tile_compact,bench_idle_end_ns,73709
ufd_tile_compact,bench_idle_start_ns,71487
ufd_tile_compact,bench_window_cycles,4357
ufd_tile_compact,bench_worst_least_under_model,1338
ufd_tile_compact,bench_worst_most_over_model,0
ufd_tile_compact,bench_worst_window_cycles,7819
ufd_tile_compact,bench_worst_windows,11
ufd_tile_compact,bench_worst_windows_over_model,0
ufd_tile_compact,cell_area_um2,8792.61
ufd_tile_compact,core_area_um2,27997.5
ufd_tile_compact,die_area_um2,27997.5
ufd_tile_compact,die_aspect,1.5
ufd_tile_compact,excepted_endpoints,8
ufd_tile_compact,exceptions,8
ufd_tile_compact,guard_all_zero_masks,0
ufd_tile_compact,guard_cut_or_skipped,0
ufd_tile_compact,hold_slack_ns,0.005543
ufd_tile_compact,max_delays_ns,3.333
ufd_tile_compact,period_ns,1.111
ufd_tile_compact,power_mw,62.4161
ufd_tile_compact,setup_slack_ns,0.045335
ufd_tile_compact,synth_cells,60004
ufd_tile_compact,timed_endpoints,51465
ufd_tile_compact,wire_length_um,468565
ufd_tile_eco,bench_busy_end_ns,55236
ufd_tile_eco,bench_busy_start_ns,22203
ufd_tile_eco,bench_guard_cut,0
ufd_tile_eco,bench_guard_cut_step0,0
ufd_tile_eco,bench_guard_reduced,1
ufd_tile_eco,bench_guard_skipped,0
ufd_tile_eco,bench_guard_windows,90
ufd_tile_eco,bench_idle_end_ns,73689
ufd_tile_eco,bench_idle_start_ns,71467
ufd_tile_eco,bench_window_cycles,4357
ufd_tile_eco,cell_area_um2,8722.57
ufd_tile_eco,core_area_um2,36624.8
ufd_tile_eco,die_area_um2,36624.8
ufd_tile_eco,die_aspect,1.49965
ufd_tile_eco,excepted_endpoints,8
ufd_tile_eco,exceptions,8
ufd_tile_eco,guard_all_zero_masks,0
ufd_tile_eco,guard_cut_or_skipped,0
ufd_tile_eco,hold_slack_ns,0.006265
ufd_tile_eco,max_delays_ns,3.333
ufd_tile_eco,period_ns,1.111
ufd_tile_eco,power_mw,62.4936
ufd_tile_eco,setup_slack_ns,0.027925
ufd_tile_eco,synth_cells,59610
ufd_tile_eco,timed_endpoints,51031
ufd_tile_eco,wire_length_um,469934
ufd_tile_eco_deadline,bench_busy_end_ns,55249
ufd_tile_eco_deadline,bench_busy_start_ns,22217
ufd_tile_eco_deadline,bench_deadline_most_cycles,5788
ufd_tile_eco_deadline,bench_deadline_next_without_flips,1
ufd_tile_eco_deadline,bench_deadline_windows,8
ufd_tile_eco_deadline,bench_guard_cut,0
ufd_tile_eco_deadline,bench_guard_cut_step0,0
ufd_tile_eco_deadline,bench_guard_deadline,0
ufd_tile_eco_deadline,bench_guard_reduced,1
ufd_tile_eco_deadline,bench_guard_skipped,0
ufd_tile_eco_deadline,bench_guard_windows,90
ufd_tile_eco_deadline,bench_idle_end_ns,73709
ufd_tile_eco_deadline,bench_idle_start_ns,71487
ufd_tile_eco_deadline,bench_window_cycles,4357
ufd_tile_eco_deadline,bench_worst_least_under_model,1338
ufd_tile_eco_deadline,bench_worst_most_over_model,0
ufd_tile_eco_deadline,bench_worst_window_cycles,7819
ufd_tile_eco_deadline,bench_worst_windows,11
ufd_tile_eco_deadline,bench_worst_windows_over_model,0
ufd_tile_eco_deadline,cell_area_um2,8841.43
ufd_tile_eco_deadline,core_area_um2,36624.8
ufd_tile_eco_deadline,die_area_um2,36624.8
ufd_tile_eco_deadline,die_aspect,1.49965
ufd_tile_eco_deadline,excepted_endpoints,8
ufd_tile_eco_deadline,exceptions,8
ufd_tile_eco_deadline,guard_all_zero_masks,0
ufd_tile_eco_deadline,guard_cut_or_skipped,0
ufd_tile_eco_deadline,hold_slack_ns,0.006555
ufd_tile_eco_deadline,max_delays_ns,3.333
ufd_tile_eco_deadline,period_ns,1.111
ufd_tile_eco_deadline,power_mw,62.5494
ufd_tile_eco_deadline,setup_slack_ns,0.021361
ufd_tile_eco_deadline,synth_cells,60004
ufd_tile_eco_deadline,timed_endpoints,51465
ufd_tile_eco_deadline,wire_length_um,485175
