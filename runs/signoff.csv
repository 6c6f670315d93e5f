name,figure,value
fmux,bench_cycles,157707
fmux,bench_sample_interval_max_cycles,12
fmux,bench_sample_interval_min_cycles,12
fmux,bench_sfn_latency_cycles,4
fmux,bench_workload_end_ns,1.4372e+06
fmux,bench_workload_start_ns,142279
fmux,cell_area_um2,971121
fmux,core_area_um2,4.06636e+06
fmux,die_area_um2,4.35289e+06
fmux,excepted_endpoints,33828
fmux,exceptions,27
fmux,hold_slack_ns,0.046663
fmux,max_delays_ns,38.2292
fmux,multicycles,3
fmux,period_ns,9.1146
fmux,power_mw,53.2959
fmux,setup_slack_ns,0.319165
fmux,synth_cells,46513
fmux,timed_endpoints,77321
fmux,wire_length_um,3.05915e+06
