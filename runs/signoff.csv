name,figure,value
rxd,bench_cycles,51268
rxd,bench_headers_per_kcycle,1667
rxd,bench_latency_cycles,12
rxd,bench_pipes,3
rxd,bench_workload_end_ns,46102
rxd,bench_workload_start_ns,42455
rxd,cell_area_um2,17723.8
rxd,core_area_um2,91149
rxd,core_aspect,1.6
rxd,die_area_um2,93848.5
rxd,excepted_endpoints,316
rxd,exceptions,14
rxd,hold_slack_ns,0.001535
rxd,max_delays_ns,0.909
rxd,period_ns,0.909
rxd,power_mw,217.424
rxd,setup_slack_ns,0.067409
rxd,synth_cells,90496
rxd,throughput_ratio,1.0002
rxd,timed_endpoints,103830
rxd,wire_length_um,1.61915e+06
