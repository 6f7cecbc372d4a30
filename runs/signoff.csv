name,figure,value
fgd_framer,bench_cycles,53725
fgd_framer,bench_ingress_peak_words_per_cycle,1
fgd_framer,bench_tx_gap_cycles_n5,0
fgd_framer,bench_tx_gap_cycles_n8,0
fgd_framer,cell_area_um2,2526.99
fgd_framer,core_area_um2,4016.35
fgd_framer,die_area_um2,4309.7
fgd_framer,excepted_endpoints,360
fgd_framer,exceptions,22
fgd_framer,hold_slack_ns,0.003476
fgd_framer,max_delays_ns,0.9411
fgd_framer,period_ns,0.9411
fgd_framer,power_mw,6.82026
fgd_framer,setup_slack_ns,0.044382
fgd_framer,synth_cells,14042
fgd_framer,timed_endpoints,15562
fgd_framer,wire_length_um,86666.3
lajes_fgd,bench_cycles,53725
lajes_fgd,bench_ingress_peak_words_per_cycle,1
lajes_fgd,bench_tx_gap_cycles_n5,0
lajes_fgd,bench_tx_gap_cycles_n8,0
lajes_fgd,cell_area_um2,4991.04
lajes_fgd,core_area_um2,95116.5
lajes_fgd,die_area_um2,95588.5
lajes_fgd,excepted_endpoints,88
lajes_fgd,exceptions,12
lajes_fgd,hold_slack_ns,0.008619
lajes_fgd,max_delays_ns,2.3711
lajes_fgd,period_ns,0.9411
lajes_fgd,power_mw,224.375
lajes_fgd,setup_slack_ns,0.021556
lajes_fgd,synth_cells,25932
lajes_fgd,timed_endpoints,28022
lajes_fgd,wire_length_um,650897
