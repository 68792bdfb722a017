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
rxd_1200,bench_cycles,51326
rxd_1200,bench_headers_per_kcycle,1667
rxd_1200,bench_latency_cycles,12
rxd_1200,bench_pipes,3
rxd_1200,bench_workload_end_ns,42261
rxd_1200,bench_workload_start_ns,38919
rxd_1200,cell_area_um2,18044.1
rxd_1200,core_area_um2,91149
rxd_1200,core_aspect,1.6
rxd_1200,die_area_um2,93848.5
rxd_1200,excepted_endpoints,316
rxd_1200,exceptions,14
rxd_1200,hold_slack_ns,0.001149
rxd_1200,max_delays_ns,0.833
rxd_1200,period_ns,0.833
rxd_1200,power_mw,228.097
rxd_1200,setup_slack_ns,0.029699
rxd_1200,synth_cells,92592
rxd_1200,throughput_ratio,1.0002
rxd_1200,timed_endpoints,103846
rxd_1200,wire_length_um,1.62309e+06
rxd_1v2,base_cells_changed,0
rxd_1v2,bench_cycles,51268
rxd_1v2,bench_headers_per_kcycle,1667
rxd_1v2,bench_latency_cycles,12
rxd_1v2,bench_pipes,3
rxd_1v2,bench_workload_end_ns,46102
rxd_1v2,bench_workload_start_ns,42455
rxd_1v2,cell_area_um2,17723.8
rxd_1v2,core_area_um2,91149
rxd_1v2,core_aspect,1.6
rxd_1v2,die_area_um2,93848.5
rxd_1v2,excepted_endpoints,316
rxd_1v2,exceptions,14
rxd_1v2,hold_slack_ns,0.001535
rxd_1v2,max_delays_ns,0.909
rxd_1v2,period_ns,0.909
rxd_1v2,power_mw,217.424
rxd_1v2,setup_slack_ns,0.067022
rxd_1v2,synth_cells,90981
rxd_1v2,throughput_ratio,1.0002
rxd_1v2,timed_endpoints,103832
rxd_1v2,wire_length_um,1.61943e+06
