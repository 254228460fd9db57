name,figure,value
ars_slice,bench_cells_per_kcycle,997
ars_slice,bench_first_word_cycles,12
ars_slice,bench_held_peak,17
ars_slice,bench_held_share_pct,29
ars_slice,bench_skew_38_cells_per_kcycle,1000
ars_slice,bench_skew_39_cells_per_kcycle,1000
ars_slice,bench_skew_40_cells_per_kcycle,889
ars_slice,cell_area_um2,11652.8
ars_slice,core_area_um2,26335
ars_slice,die_area_um2,26459.2
ars_slice,excepted_endpoints,512
ars_slice,exceptions,16
ars_slice,hold_slack_ns,0.010167
ars_slice,max_delays_ns,1.25
ars_slice,multicycles,15
ars_slice,period_ns,1.25
ars_slice,power_mw,130.467
ars_slice,setup_slack_ns,0.03201
ars_slice,synth_cells,60678
ars_slice,timed_endpoints,69808
ars_slice,wire_length_um,649081
hanley_ars,bench_cells_per_kcycle,997
hanley_ars,bench_first_word_cycles,12
hanley_ars,bench_held_peak,17
hanley_ars,bench_held_share_pct,29
hanley_ars,bench_skew_38_cells_per_kcycle,1000
hanley_ars,bench_skew_39_cells_per_kcycle,1000
hanley_ars,bench_skew_40_cells_per_kcycle,889
hanley_ars,cell_area_um2,18105.2
hanley_ars,core_area_um2,190314
hanley_ars,die_area_um2,190818
hanley_ars,excepted_endpoints,1488
hanley_ars,exceptions,16
hanley_ars,hold_slack_ns,0.014431
hanley_ars,max_delays_ns,1.25
hanley_ars,multicycles,15
hanley_ars,period_ns,1.25
hanley_ars,power_mw,612.471
hanley_ars,setup_slack_ns,0.007436
hanley_ars,synth_cells,48124
hanley_ars,timed_endpoints,133908
hanley_ars,wire_length_um,1.90846e+06
