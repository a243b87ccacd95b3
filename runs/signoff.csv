name,figure,value
agc_port,bench_beam_msps,249.984
agc_port,bench_cycles,30019
agc_port,bench_latency_cycles,9
agc_port,bench_s3_host_write_cycles_max,36
agc_port,bench_s3_host_write_cycles_min,21
agc_port,cell_area_um2,369339
agc_port,core_area_um2,1.09885e+06
agc_port,die_area_um2,1.16456e+06
agc_port,excepted_endpoints,402
agc_port,exceptions,20
agc_port,hold_slack_ns,0.051201
agc_port,max_delays_ns,6
agc_port,period_ns,7.142
agc_port,power_mw,51.6422
agc_port,setup_slack_ns,0.051144
agc_port,synth_cells,15046
agc_port,timed_endpoints,14962
agc_port,wire_length_um,1.08138e+06
niwot_agc,bench_beam_msps,249.984
niwot_agc,bench_cycles,30019
niwot_agc,bench_latency_cycles,9
niwot_agc,bench_s3_host_write_cycles_max,36
niwot_agc,bench_s3_host_write_cycles_min,21
niwot_agc,cell_area_um2,561684
niwot_agc,core_area_um2,7.56882e+06
niwot_agc,die_area_um2,7.74377e+06
niwot_agc,excepted_endpoints,516
niwot_agc,exceptions,24
niwot_agc,hold_slack_ns,0.049102
niwot_agc,max_delays_ns,16
niwot_agc,period_ns,7.142
niwot_agc,power_mw,261.426
niwot_agc,setup_slack_ns,0.049532
niwot_agc,synth_cells,19793
niwot_agc,timed_endpoints,21428
niwot_agc,wire_length_um,3.62482e+06
