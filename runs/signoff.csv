name,figure,value
agc_port,bench_beam_msps,249.984
agc_port,bench_cycles,30019
agc_port,bench_latency_cycles,9
agc_port,bench_s3_host_write_cycles_max,44
agc_port,bench_s3_host_write_cycles_min,22
agc_port,cell_area_um2,369448
agc_port,core_area_um2,1.09885e+06
agc_port,die_area_um2,1.16456e+06
agc_port,excepted_endpoints,402
agc_port,exceptions,20
agc_port,hold_slack_ns,0.064165
agc_port,max_delays_ns,6
agc_port,period_ns,7.142
agc_port,power_mw,51.6686
agc_port,setup_slack_ns,0.058257
agc_port,synth_cells,15061
agc_port,timed_endpoints,14956
agc_port,wire_length_um,1.07516e+06
niwot_agc,bench_beam_msps,249.984
niwot_agc,bench_cycles,30019
niwot_agc,bench_latency_cycles,9
niwot_agc,bench_s3_host_write_cycles_max,44
niwot_agc,bench_s3_host_write_cycles_min,22
niwot_agc,cell_area_um2,565073
niwot_agc,core_area_um2,7.56882e+06
niwot_agc,die_area_um2,7.74377e+06
niwot_agc,excepted_endpoints,516
niwot_agc,exceptions,24
niwot_agc,hold_slack_ns,0.030283
niwot_agc,max_delays_ns,16
niwot_agc,period_ns,7.142
niwot_agc,power_mw,262.743
niwot_agc,setup_slack_ns,0.191272
niwot_agc,synth_cells,19864
niwot_agc,timed_endpoints,21452
niwot_agc,wire_length_um,3.64816e+06
