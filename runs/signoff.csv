name,figure,value
abha_sdm,bench_corr_busy_cycles,6144
abha_sdm,bench_sweep_interval_cycles,8192
abha_sdm,cell_area_um2,464932
abha_sdm,core_area_um2,6.61031e+06
abha_sdm,die_area_um2,6.6708e+06
abha_sdm,excepted_endpoints,776
abha_sdm,exceptions,33
abha_sdm,hold_slack_ns,0.078048
abha_sdm,max_delays_ns,40.526
abha_sdm,period_ns,10.526
abha_sdm,power_mw,147.302
abha_sdm,setup_slack_ns,0.287171
abha_sdm,synth_cells,30317
abha_sdm,timed_endpoints,48707
abha_sdm,wire_length_um,2.80425e+06
