name,figure,value
pwb,bench_cycles,11440
pwb,bench_rx_words_per_cycle,1
pwb,bench_tx_words_per_cycle,1
pwb,cell_area_um2,904807
pwb,core_area_um2,5.45996e+06
pwb,die_area_um2,5.51274e+06
pwb,excepted_endpoints,29608
pwb,exceptions,13
pwb,hold_slack_ns,0.122903
pwb,max_delays_ns,9.3
pwb,period_ns,9.3
pwb,power_mw,298.41
pwb,setup_slack_ns,0.073046
pwb,synth_cells,68910
pwb,timed_endpoints,109628
pwb,wire_length_um,5.27901e+06
pwb_prot,bench_cycles,11440
pwb_prot,bench_rx_words_per_cycle,1
pwb_prot,bench_tx_words_per_cycle,1
pwb_prot,cell_area_um2,924942
pwb_prot,core_area_um2,5.45996e+06
pwb_prot,die_area_um2,5.51274e+06
pwb_prot,excepted_endpoints,32340
pwb_prot,exceptions,13
pwb_prot,free_utilisation_pct,59.5228
pwb_prot,hold_slack_ns,0.063381
pwb_prot,max_delays_ns,9.3
pwb_prot,period_ns,9.3
pwb_prot,power_mw,300.668
pwb_prot,setup_slack_ns,0.167283
pwb_prot,synth_cells,72613
pwb_prot,timed_endpoints,118796
pwb_prot,wire_length_um,5.38756e+06
pwb_prot_m1,bench_cycles,11440
pwb_prot_m1,bench_rx_words_per_cycle,1
pwb_prot_m1,bench_tx_words_per_cycle,1
pwb_prot_m1,cell_area_um2,924942
pwb_prot_m1,core_area_um2,5.45996e+06
pwb_prot_m1,die_area_um2,5.51274e+06
pwb_prot_m1,excepted_endpoints,32340
pwb_prot_m1,exceptions,13
pwb_prot_m1,free_utilisation_pct,59.5228
pwb_prot_m1,hold_slack_ns,0.062631
pwb_prot_m1,max_delays_ns,9.3
pwb_prot_m1,period_ns,9.3
pwb_prot_m1,power_mw,300.672
pwb_prot_m1,setup_slack_ns,0.167133
pwb_prot_m1,synth_cells,72481
pwb_prot_m1,timed_endpoints,118796
pwb_prot_m1,wire_length_um,5.38981e+06
