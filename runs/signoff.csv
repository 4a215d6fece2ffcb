name,figure,value
xtc_tile,bench_latency_cycles,6
xtc_tile,bench_lms_cycles_per_tap,4096.7
xtc_tile,bench_subcarrier_gsps,12
xtc_tile,bench_swap_latency_cycles,0
xtc_tile,cell_area_um2,4109.43
xtc_tile,core_area_um2,5805.76
xtc_tile,die_area_um2,5805.76
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,2
xtc_tile,hold_slack_ns,0.008228
xtc_tile,period_ns,0.64
xtc_tile,power_mw,18.5448
xtc_tile,setup_slack_ns,0.0077
xtc_tile,synth_cells,20680
xtc_tile,timed_endpoints,11144
xtc_tile,wire_length_um,204425
xtc_top,bench_latency_cycles,6
xtc_top,bench_lms_cycles_per_tap,4096.7
xtc_top,bench_subcarrier_gsps,12
xtc_top,bench_swap_latency_cycles,0
xtc_top,cell_area_um2,5375.05
xtc_top,core_area_um2,68215
xtc_top,die_area_um2,68790.8
xtc_top,excepted_endpoints,848
xtc_top,exceptions,16
xtc_top,hold_slack_ns,0.000328
xtc_top,max_delays_ns,5.64
xtc_top,period_ns,0.64
xtc_top,power_mw,259.116
xtc_top,setup_slack_ns,-0.038301
xtc_top,synth_cells,20596
xtc_top,timed_endpoints,39341
xtc_top,wire_length_um,896858
