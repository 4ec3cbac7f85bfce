name,figure,value
botley,bench_freeze_latency_cycles,7
botley,bench_throughput_pct,100
botley,bench_workload_from_ns,21615
botley,bench_workload_to_ns,51845
botley,cell_area_um2,883299
botley,core_area_um2,5.42182e+06
botley,die_area_um2,9.19036e+06
botley,excepted_endpoints,58194
botley,exceptions,21
botley,hold_slack_ns,0.053003
botley,max_delays_ns,10
botley,multicycles,10
botley,period_ns,10
botley,power_mw,33.1495
botley,setup_slack_ns,0.550827
botley,synth_cells,30760
botley,timed_endpoints,80315
botley,wire_length_um,4.16478e+06
