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
xcorr_top,bench_bank_latency_cycles,4
xcorr_top,bench_bank_latency_spread_cycles,0
xcorr_top,bench_direction_cycles,4
xcorr_top,bench_trigger_latency_cycles,140
xcorr_top,cell_area_um2,313817
xcorr_top,core_area_um2,5.95506e+06
xcorr_top,die_area_um2,6.0123e+06
xcorr_top,excepted_endpoints,348
xcorr_top,exceptions,16
xcorr_top,hold_slack_ns,0.060727
xcorr_top,max_delays_ns,13.333
xcorr_top,period_ns,13.333
xcorr_top,power_mw,186.96
xcorr_top,setup_slack_ns,0.355922
xcorr_top,synth_cells,15859
xcorr_top,timed_endpoints,17730
xcorr_top,wire_length_um,2.07214e+06
xcorr_top-dirmask,bench_bank_latency_cycles,4
xcorr_top-dirmask,bench_bank_latency_spread_cycles,0
xcorr_top-dirmask,bench_direction_cycles,4
xcorr_top-dirmask,bench_trigger_latency_cycles,140
xcorr_top-dirmask,cell_area_um2,331550
xcorr_top-dirmask,core_area_um2,5.95506e+06
xcorr_top-dirmask,die_area_um2,6.0123e+06
xcorr_top-dirmask,excepted_endpoints,344
xcorr_top-dirmask,exceptions,16
xcorr_top-dirmask,hold_slack_ns,0.054373
xcorr_top-dirmask,max_delays_ns,13.333
xcorr_top-dirmask,period_ns,13.333
xcorr_top-dirmask,power_mw,195.504
xcorr_top-dirmask,setup_slack_ns,0.289461
xcorr_top-dirmask,synth_cells,15793
xcorr_top-dirmask,timed_endpoints,18006
xcorr_top-dirmask,wire_length_um,2.04524e+06
