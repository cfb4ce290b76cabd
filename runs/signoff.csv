name,figure,value
haarbank_lpc,bench_core_min_high_ns,6.4
haarbank_lpc,bench_core_min_low_ns,6.4
haarbank_lpc,bench_cycles,2480
haarbank_lpc,bench_latency_max_cycles,12
haarbank_lpc,bench_latency_min_cycles,11
haarbank_lpc,bench_link_mdwords_per_s,150.05
haarbank_lpc,bench_mdwords_per_s,156.25
haarbank_lpc,cell_area_um2,602856
haarbank_lpc,core_area_um2,4.86235e+06
haarbank_lpc,die_area_um2,4.96109e+06
haarbank_lpc,excepted_endpoints,4582
haarbank_lpc,exceptions,37
haarbank_lpc,hold_slack_ns,0.030042
haarbank_lpc,max_delays_ns,58.4
haarbank_lpc,period_ns,12.8
haarbank_lpc,power_mw,95.3324
haarbank_lpc,setup_slack_ns,0.111251
haarbank_lpc,synth_cells,46278
haarbank_lpc,timed_endpoints,71164
haarbank_lpc,wire_length_um,2.98094e+06
