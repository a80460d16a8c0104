name,figure,value
oxlip_rdp,bench_cycles,136515
oxlip_rdp,bench_lanes,8
oxlip_rdp,bench_latency_sample_periods,151
oxlip_rdp,bench_samples_per_kcycle,1000
oxlip_rdp,cell_area_um2,13123.6
oxlip_rdp,core_area_um2,48636.1
oxlip_rdp,die_area_um2,51037.9
oxlip_rdp,excepted_endpoints,352
oxlip_rdp,exceptions,18
oxlip_rdp,hold_slack_ns,0.009991
oxlip_rdp,max_delays_ns,7.709
oxlip_rdp,period_ns,0.709
oxlip_rdp,power_mw,97.5113
oxlip_rdp,setup_slack_ns,0.054778
oxlip_rdp,synth_cells,83322
oxlip_rdp,throughput_per_8_lanes,1000
oxlip_rdp,timed_endpoints,73510
oxlip_rdp,wire_length_um,613962
oxlip_rdp-eco,bench_cycles,136515
oxlip_rdp-eco,bench_lanes,8
oxlip_rdp-eco,bench_latency_sample_periods,151
oxlip_rdp-eco,bench_samples_per_kcycle,1000
oxlip_rdp-eco,cell_area_um2,12864.3
oxlip_rdp-eco,core_area_um2,48636.1
oxlip_rdp-eco,die_area_um2,51037.9
oxlip_rdp-eco,excepted_endpoints,352
oxlip_rdp-eco,exceptions,18
oxlip_rdp-eco,hold_slack_ns,0.008792
oxlip_rdp-eco,max_delays_ns,7.709
oxlip_rdp-eco,period_ns,0.709
oxlip_rdp-eco,power_mw,97.0192
oxlip_rdp-eco,setup_slack_ns,0.028399
oxlip_rdp-eco,synth_cells,82768
oxlip_rdp-eco,throughput_per_8_lanes,1000
oxlip_rdp-eco,timed_endpoints,73202
oxlip_rdp-eco,wire_length_um,610264
oxlip_rdp_1500,bench_cycles,136515
oxlip_rdp_1500,bench_lanes,8
oxlip_rdp_1500,bench_latency_sample_periods,151
oxlip_rdp_1500,bench_samples_per_kcycle,1000
oxlip_rdp_1500,cell_area_um2,13123.6
oxlip_rdp_1500,core_area_um2,48636.1
oxlip_rdp_1500,die_area_um2,51037.9
oxlip_rdp_1500,excepted_endpoints,352
oxlip_rdp_1500,exceptions,18
oxlip_rdp_1500,hold_slack_ns,0.009991
oxlip_rdp_1500,max_delays_ns,7.666
oxlip_rdp_1500,period_ns,0.666
oxlip_rdp_1500,power_mw,102.611
oxlip_rdp_1500,setup_slack_ns,0.011778
oxlip_rdp_1500,synth_cells,83322
oxlip_rdp_1500,throughput_per_8_lanes,1000
oxlip_rdp_1500,timed_endpoints,73510
oxlip_rdp_1500,wire_length_um,613962
