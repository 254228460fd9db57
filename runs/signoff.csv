name,figure,value
ars_slice,bench_cells_per_kcycle,998
ars_slice,bench_first_word_cycles,12
ars_slice,cell_area_um2,10454
ars_slice,core_area_um2,26335
ars_slice,die_area_um2,26459.2
ars_slice,hold_slack_ns,0.006827
ars_slice,period_ns,1.25
ars_slice,power_mw,133.654
ars_slice,setup_slack_ns,0.037305
ars_slice,synth_cells,49561
ars_slice,wire_length_um,562715
hanley_ars,bench_cells_per_kcycle,998
hanley_ars,bench_first_word_cycles,12
hanley_ars,cell_area_um2,18972.5
hanley_ars,core_area_um2,190314
hanley_ars,die_area_um2,190818
hanley_ars,hold_slack_ns,0.009332
hanley_ars,period_ns,1.25
hanley_ars,power_mw,633.67
hanley_ars,setup_slack_ns,-0.032697
hanley_ars,synth_cells,48454
hanley_ars,wire_length_um,1.98795e+06
