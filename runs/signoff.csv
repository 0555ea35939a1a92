name,figure,value
abha_sdm,bench_corr_busy_cycles,6144
abha_sdm,bench_sweep_interval_cycles,8192
abha_sdm,cell_area_um2,473369
abha_sdm,core_area_um2,6.61031e+06
abha_sdm,die_area_um2,6.6708e+06
abha_sdm,excepted_endpoints,758
abha_sdm,exceptions,33
abha_sdm,hold_slack_ns,0.091212
abha_sdm,max_delays_ns,41.111
abha_sdm,period_ns,11.111
abha_sdm,power_mw,174.707
abha_sdm,setup_slack_ns,1.48486
abha_sdm,synth_cells,29588
abha_sdm,timed_endpoints,48608
abha_sdm,wire_length_um,2.76332e+06
abha_sdm_loss,bench_corr_busy_cycles,6144
abha_sdm_loss,bench_sweep_interval_cycles,8192
abha_sdm_loss,cell_area_um2,473369
abha_sdm_loss,core_area_um2,6.61031e+06
abha_sdm_loss,die_area_um2,6.6708e+06
abha_sdm_loss,excepted_endpoints,758
abha_sdm_loss,exceptions,33
abha_sdm_loss,hold_slack_ns,0.091211
abha_sdm_loss,max_delays_ns,41.111
abha_sdm_loss,period_ns,11.111
abha_sdm_loss,power_mw,174.715
abha_sdm_loss,setup_slack_ns,1.0917
abha_sdm_loss,synth_cells,29517
abha_sdm_loss,timed_endpoints,48623
abha_sdm_loss,wire_length_um,2.771e+06
