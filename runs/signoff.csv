name,figure,value
sitiawan_rip,bench_active_edges,464
sitiawan_rip,bench_drained_end_ns,425006
sitiawan_rip,bench_drained_start_ns,385006
sitiawan_rip,bench_line_cycles,485
sitiawan_rip,bench_load_end_ns,374186
sitiawan_rip,bench_load_start_ns,148266
sitiawan_rip,bench_stall_end_ns,148266
sitiawan_rip,bench_stall_start_ns,108266
sitiawan_rip,bench_start_latency_cycles,4
sitiawan_rip,cell_area_um2,890043
sitiawan_rip,core_area_um2,3.8039e+06
sitiawan_rip,die_area_um2,7.0756e+06
sitiawan_rip,excepted_endpoints,682
sitiawan_rip,exceptions,16
sitiawan_rip,hold_slack_ns,0.077144
sitiawan_rip,max_delays_ns,10
sitiawan_rip,period_ns,10
sitiawan_rip,power_mw,95.3011
sitiawan_rip,setup_slack_ns,0.101767
sitiawan_rip,synth_cells,46581
sitiawan_rip,timed_endpoints,37825
sitiawan_rip,wire_length_um,2.78493e+06
sitiawan_rip_eco,bench_active_edges,464
sitiawan_rip_eco,bench_idle_end_ns,371836
sitiawan_rip_eco,bench_idle_start_ns,331836
sitiawan_rip_eco,bench_line_cycles,485
sitiawan_rip_eco,bench_load_end_ns,320756
sitiawan_rip_eco,bench_load_start_ns,74356
sitiawan_rip_eco,bench_start_latency_cycles,4
sitiawan_rip_eco,cell_area_um2,865913
sitiawan_rip_eco,core_area_um2,3.8039e+06
sitiawan_rip_eco,die_area_um2,7.0756e+06
sitiawan_rip_eco,excepted_endpoints,770
sitiawan_rip_eco,exceptions,16
sitiawan_rip_eco,hold_slack_ns,0.062812
sitiawan_rip_eco,max_delays_ns,10
sitiawan_rip_eco,period_ns,10
sitiawan_rip_eco,power_mw,76.0298
sitiawan_rip_eco,setup_slack_ns,0.12019
sitiawan_rip_eco,synth_cells,46324
sitiawan_rip_eco,timed_endpoints,37785
sitiawan_rip_eco,wire_length_um,2.74978e+06
