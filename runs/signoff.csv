name,figure,value
abha_sdm,bench_corr_busy_cycles,6144
abha_sdm,bench_sweep_interval_cycles,8192
abha_sdm,cell_area_um2,483837
abha_sdm,core_area_um2,6.61031e+06
abha_sdm,die_area_um2,6.6708e+06
abha_sdm,excepted_endpoints,748
abha_sdm,exceptions,33
abha_sdm,hold_slack_ns,0.10053
abha_sdm,max_delays_ns,40.526
abha_sdm,period_ns,10.526
abha_sdm,power_mw,148.011
abha_sdm,setup_slack_ns,0.362065
abha_sdm,synth_cells,30140
abha_sdm,timed_endpoints,48579
abha_sdm,wire_length_um,2.8119e+06
