name,figure,value
xcorr_corr,bench_bank_latency_cycles,4
xcorr_corr,bench_bank_latency_spread_cycles,0
xcorr_corr,bench_direction_cycles,4
xcorr_corr,bench_trigger_latency_cycles,140
xcorr_corr,cell_area_um2,234479
xcorr_corr,core_area_um2,387572
xcorr_corr,die_area_um2,401435
xcorr_corr,excepted_endpoints,0
xcorr_corr,exceptions,4
xcorr_corr,hold_slack_ns,0.051374
xcorr_corr,period_ns,13.333
xcorr_corr,power_mw,21.7625
xcorr_corr,setup_slack_ns,1.99183
xcorr_corr,synth_cells,17241
xcorr_corr,timed_endpoints,15330
xcorr_corr,wire_length_um,479996
