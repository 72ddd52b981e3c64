name,figure,value
scdma_fec,bench_frame_drain_cycles,4190
scdma_fec,bench_rs_latency_cycles,150
scdma_fec,cell_area_um2,1.30375e+06
scdma_fec,core_area_um2,8.77556e+06
scdma_fec,core_aspect,1.59775
scdma_fec,die_area_um2,9.0322e+06
scdma_fec,excepted_endpoints,356
scdma_fec,exceptions,16
scdma_fec,hold_slack_ns,0.124558
scdma_fec,max_delays_ns,9.43
scdma_fec,period_ns,9.43
scdma_fec,power_mw,41.0802
scdma_fec,setup_slack_ns,1.35577
scdma_fec,synth_cells,51319
scdma_fec,timed_endpoints,49780
scdma_fec,wire_length_um,5.17967e+06
scdma_fec_125,bench_frame_drain_cycles,4190
scdma_fec_125,bench_rs_latency_cycles,150
scdma_fec_125,cell_area_um2,1.4513e+06
scdma_fec_125,core_area_um2,8.77556e+06
scdma_fec_125,core_aspect,1.59775
scdma_fec_125,die_area_um2,9.0322e+06
scdma_fec_125,excepted_endpoints,356
scdma_fec_125,exceptions,16
scdma_fec_125,hold_slack_ns,0.109633
scdma_fec_125,max_delays_ns,8
scdma_fec_125,period_ns,8
scdma_fec_125,power_mw,47.517
scdma_fec_125,setup_slack_ns,0.659128
scdma_fec_125,synth_cells,51076
scdma_fec_125,timed_endpoints,49780
scdma_fec_125,wire_length_um,5.47188e+06
scdma_fec_reduced,bench_frame_drain_cycles,4190
scdma_fec_reduced,bench_rs_latency_cycles,150
scdma_fec_reduced,cell_area_um2,1.295e+06
scdma_fec_reduced,core_area_um2,7.78675e+06
scdma_fec_reduced,die_area_um2,8.02531e+06
scdma_fec_reduced,excepted_endpoints,356
scdma_fec_reduced,exceptions,16
scdma_fec_reduced,hold_slack_ns,0.124971
scdma_fec_reduced,max_delays_ns,9.43
scdma_fec_reduced,period_ns,9.43
scdma_fec_reduced,power_mw,39.6649
scdma_fec_reduced,setup_slack_ns,1.21636
scdma_fec_reduced,synth_cells,51319
scdma_fec_reduced,timed_endpoints,49780
scdma_fec_reduced,wire_length_um,5.27996e+06
