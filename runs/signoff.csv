name,figure,value
ars_slice,bench_cells_per_kcycle,998
ars_slice,bench_first_word_cycles,12
ars_slice,cell_area_um2,10437.3
ars_slice,core_area_um2,26335
ars_slice,die_area_um2,26459.2
ars_slice,excepted_endpoints,508
ars_slice,exceptions,16
ars_slice,hold_slack_ns,0.006432
ars_slice,max_delays_ns,1.25
ars_slice,multicycles,15
ars_slice,period_ns,1.25
ars_slice,power_mw,133.682
ars_slice,setup_slack_ns,0.045922
ars_slice,synth_cells,49561
ars_slice,timed_endpoints,67516
ars_slice,wire_length_um,556826
