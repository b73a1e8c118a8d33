name,figure,value
fmc_slice,bench_updates_per_kcycle,496.1
fmc_slice,cell_area_um2,3197.31
fmc_slice,core_area_um2,17069.6
fmc_slice,die_area_um2,17667.5
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,1
fmc_slice,hold_slack_ns,0.007177
fmc_slice,period_ns,0.889
fmc_slice,power_mw,21.0682
fmc_slice,setup_slack_ns,0.02307
fmc_slice,synth_cells,14738
fmc_slice,timed_endpoints,27469
fmc_slice,wire_length_um,247664
fmc_top,bench_desc_per_kcycle,1000
fmc_top,bench_flush_desc_per_kcycle,1000
fmc_top,bench_flush_low_four,17
fmc_top,bench_flush_low_single,17
fmc_top,bench_flush_low_three,17
fmc_top,bench_flush_low_two_0,17
fmc_top,bench_flush_low_two_240000,17
fmc_top,bench_flush_low_two_60000,17
fmc_top,bench_new_flow_desc_per_kcycle,498
fmc_top,bench_slice_desc_per_kcycle,496
fmc_top,cell_area_um2,3761
fmc_top,core_area_um2,114091
fmc_top,die_area_um2,115748
fmc_top,excepted_endpoints,0
fmc_top,exceptions,1
fmc_top,flush_low_excess_four,0
fmc_top,flush_low_excess_three,0
fmc_top,flush_low_excess_two_0,0
fmc_top,flush_low_excess_two_240000,0
fmc_top,flush_low_excess_two_60000,0
fmc_top,hold_slack_ns,0.007693
fmc_top,period_ns,0.889
fmc_top,power_mw,94.3061
fmc_top,setup_slack_ns,0.058436
fmc_top,synth_cells,12527
fmc_top,timed_endpoints,30905
fmc_top,wire_length_um,378586
