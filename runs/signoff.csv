name,figure,value
fgd_framer,bench_cycles,53725
fgd_framer,bench_ingress_peak_words_per_cycle,1
fgd_framer,bench_tx_gap_cycles_n5,0
fgd_framer,bench_tx_gap_cycles_n8,0
fgd_framer,cell_area_um2,2510.11
fgd_framer,core_area_um2,3982.26
fgd_framer,die_area_um2,4274.21
fgd_framer,excepted_endpoints,354
fgd_framer,exceptions,22
fgd_framer,hold_slack_ns,0.002836
fgd_framer,max_delays_ns,0.9411
fgd_framer,period_ns,0.9411
fgd_framer,power_mw,6.78286
fgd_framer,setup_slack_ns,0.045523
fgd_framer,synth_cells,14013
fgd_framer,timed_endpoints,15564
fgd_framer,wire_length_um,86447
lajes_fgd,bench_cycles,53725
lajes_fgd,bench_ingress_peak_words_per_cycle,1
lajes_fgd,bench_tx_gap_cycles_n5,0
lajes_fgd,bench_tx_gap_cycles_n8,0
lajes_fgd,cell_area_um2,4960.67
lajes_fgd,core_area_um2,95081.2
lajes_fgd,die_area_um2,95553.1
lajes_fgd,excepted_endpoints,84
lajes_fgd,exceptions,12
lajes_fgd,hold_slack_ns,0.01024
lajes_fgd,max_delays_ns,2.3711
lajes_fgd,period_ns,0.9411
lajes_fgd,power_mw,224.068
lajes_fgd,setup_slack_ns,0.006905
lajes_fgd,synth_cells,25796
lajes_fgd,timed_endpoints,28024
lajes_fgd,wire_length_um,649843
