name,figure,value
mfc_partition,bench_capacity_entries,16384
mfc_partition,bench_latency_max_cycles,13
mfc_partition,bench_lookups_per_us,998
mfc_partition,bench_window_end_ns,33026
mfc_partition,bench_window_start_ns,12026
mfc_partition,cell_area_um2,4829.38
mfc_partition,core_area_um2,23113.8
mfc_partition,die_area_um2,23800.2
mfc_partition,excepted_endpoints,0
mfc_partition,exceptions,2
mfc_partition,hold_slack_ns,0.009221
mfc_partition,period_ns,1
mfc_partition,power_mw,78.6773
mfc_partition,setup_slack_ns,0.064104
mfc_partition,synth_cells,23980
mfc_partition,timed_endpoints,25590
mfc_partition,wire_length_um,341207
mfc_top,bench_capacity_entries,16384
mfc_top,bench_latency_max_cycles,13
mfc_top,bench_lookups_per_us,998
mfc_top,bench_window_end_ns,33026
mfc_top,bench_window_start_ns,12026
mfc_top,cell_area_um2,2258.24
mfc_top,core_area_um2,72697
mfc_top,die_area_um2,128166
mfc_top,excepted_endpoints,492
mfc_top,exceptions,18
mfc_top,hold_slack_ns,0.013409
mfc_top,max_delays_ns,6
mfc_top,period_ns,1
mfc_top,power_mw,339.451
mfc_top,setup_slack_ns,0.037949
mfc_top,synth_cells,7664
mfc_top,timed_endpoints,15398
mfc_top,wire_length_um,436265
mfc_top-eco,bench_capacity_entries,16384
mfc_top-eco,bench_latency_max_cycles,13
mfc_top-eco,bench_lookups_per_us,998
mfc_top-eco,bench_window_end_ns,33026
mfc_top-eco,bench_window_start_ns,12026
mfc_top-eco,cell_area_um2,2249.02
mfc_top-eco,core_area_um2,72697
mfc_top-eco,die_area_um2,128166
mfc_top-eco,excepted_endpoints,492
mfc_top-eco,exceptions,18
mfc_top-eco,hold_slack_ns,0.015077
mfc_top-eco,max_delays_ns,6
mfc_top-eco,period_ns,1
mfc_top-eco,power_mw,339.226
mfc_top-eco,setup_slack_ns,0.077658
mfc_top-eco,synth_cells,7664
mfc_top-eco,timed_endpoints,15398
mfc_top-eco,wire_length_um,458568
