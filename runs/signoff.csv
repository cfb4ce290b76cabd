name,figure,value
haarbank_lpc,bench_core_min_high_ns,6.4
haarbank_lpc,bench_core_min_low_ns,6.4
haarbank_lpc,bench_cycles,2588
haarbank_lpc,bench_latency_max_cycles,13
haarbank_lpc,bench_latency_min_cycles,12
haarbank_lpc,bench_link_mdwords_per_s,149.99
haarbank_lpc,bench_mdwords_per_s,156.25
haarbank_lpc,cell_area_um2,593510
haarbank_lpc,core_area_um2,4.86235e+06
haarbank_lpc,die_area_um2,4.96109e+06
haarbank_lpc,excepted_endpoints,4674
haarbank_lpc,exceptions,37
haarbank_lpc,hold_slack_ns,0.049166
haarbank_lpc,max_delays_ns,58.4
haarbank_lpc,period_ns,12.8
haarbank_lpc,power_mw,94.8752
haarbank_lpc,setup_slack_ns,0.064564
haarbank_lpc,synth_cells,44679
haarbank_lpc,timed_endpoints,71217
haarbank_lpc,wire_length_um,2.87583e+06
