name,figure,value
sqm_corr,bench_epoch_cycles,3427
sqm_corr,bench_loaded_ns,102641
sqm_corr,bench_readout_ns,108355
sqm_corr,bench_sample_period_cycles,2
sqm_corr,bench_satellites_correlated,16
sqm_corr,cell_area_um2,1.04713e+06
sqm_corr,core_area_um2,1.85772e+06
sqm_corr,die_area_um2,1.90195e+06
sqm_corr,excepted_endpoints,196
sqm_corr,exceptions,7
sqm_corr,hold_slack_ns,0.046939
sqm_corr,multicycles,7
sqm_corr,period_ns,5.714
sqm_corr,power_mw,88.6497
sqm_corr,setup_slack_ns,0.072335
sqm_corr,synth_cells,44142
sqm_corr,timed_endpoints,47356
sqm_corr,wire_length_um,4.25153e+06
sqm_top,bench_epoch_cycles,3427
sqm_top,bench_loaded_ns,102641
sqm_top,bench_readout_ns,108355
sqm_top,bench_sample_period_cycles,2
sqm_top,bench_satellites_correlated,16
sqm_top,cell_area_um2,458864
sqm_top,core_area_um2,1.14401e+07
sqm_top,die_area_um2,1.15815e+07
sqm_top,excepted_endpoints,274
sqm_top,exceptions,11
sqm_top,hold_slack_ns,0.03291
sqm_top,max_delays_ns,10
sqm_top,period_ns,5.714
sqm_top,power_mw,367.793
sqm_top,setup_slack_ns,0.191795
sqm_top,synth_cells,15023
sqm_top,timed_endpoints,22555
sqm_top,wire_length_um,4.35352e+06
sqm_top-eco,bench_epoch_cycles,3427
sqm_top-eco,bench_loaded_ns,102641
sqm_top-eco,bench_readout_ns,108355
sqm_top-eco,bench_sample_period_cycles,2
sqm_top-eco,bench_satellites_correlated,16
sqm_top-eco,cell_area_um2,458312
sqm_top-eco,core_area_um2,1.14401e+07
sqm_top-eco,die_area_um2,1.15815e+07
sqm_top-eco,excepted_endpoints,268
sqm_top-eco,exceptions,11
sqm_top-eco,hold_slack_ns,0.0449
sqm_top-eco,max_delays_ns,10
sqm_top-eco,period_ns,5.714
sqm_top-eco,power_mw,382.502
sqm_top-eco,setup_slack_ns,0.081862
sqm_top-eco,synth_cells,14982
sqm_top-eco,timed_endpoints,22441
sqm_top-eco,wire_length_um,4.45264e+06
