name,figure,value
scdma_fec,bench_frame_drain_cycles,4190
scdma_fec,bench_rs_latency_cycles,145
scdma_fec,cell_area_um2,1.28648e+06
scdma_fec,core_area_um2,8.77556e+06
scdma_fec,core_aspect,1.59775
scdma_fec,die_area_um2,9.0322e+06
scdma_fec,excepted_endpoints,352
scdma_fec,exceptions,16
scdma_fec,hold_slack_ns,0.121578
scdma_fec,max_delays_ns,9.43
scdma_fec,period_ns,9.43
scdma_fec,power_mw,40.2739
scdma_fec,setup_slack_ns,1.48692
scdma_fec,synth_cells,51312
scdma_fec,timed_endpoints,48692
scdma_fec,wire_length_um,5.23554e+06
scdma_fec_125,bench_frame_drain_cycles,4190
scdma_fec_125,bench_rs_latency_cycles,145
scdma_fec_125,cell_area_um2,1.42435e+06
scdma_fec_125,core_area_um2,8.77556e+06
scdma_fec_125,core_aspect,1.59775
scdma_fec_125,die_area_um2,9.0322e+06
scdma_fec_125,excepted_endpoints,352
scdma_fec_125,exceptions,16
scdma_fec_125,hold_slack_ns,0.119921
scdma_fec_125,max_delays_ns,8
scdma_fec_125,period_ns,8
scdma_fec_125,power_mw,48.074
scdma_fec_125,setup_slack_ns,0.514776
scdma_fec_125,synth_cells,51177
scdma_fec_125,timed_endpoints,48692
scdma_fec_125,wire_length_um,5.31977e+06
scdma_fec_reduced,bench_frame_drain_cycles,4190
scdma_fec_reduced,bench_rs_latency_cycles,145
scdma_fec_reduced,cell_area_um2,1.28142e+06
scdma_fec_reduced,core_area_um2,7.74738e+06
scdma_fec_reduced,die_area_um2,7.98522e+06
scdma_fec_reduced,excepted_endpoints,352
scdma_fec_reduced,exceptions,16
scdma_fec_reduced,hold_slack_ns,0.126457
scdma_fec_reduced,max_delays_ns,9.43
scdma_fec_reduced,period_ns,9.43
scdma_fec_reduced,power_mw,39.4296
scdma_fec_reduced,setup_slack_ns,1.67619
scdma_fec_reduced,synth_cells,51312
scdma_fec_reduced,timed_endpoints,48692
scdma_fec_reduced,wire_length_um,5.27552e+06
