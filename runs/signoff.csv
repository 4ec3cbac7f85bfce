name,figure,value
botley,bench_freeze_latency_cycles,7
botley,bench_throughput_pct,100
botley,bench_workload_from_ns,21615
botley,bench_workload_to_ns,51845
botley,cell_area_um2,886131
botley,core_area_um2,5.14382e+06
botley,die_area_um2,8.82732e+06
botley,excepted_endpoints,58850
botley,exceptions,19
botley,hold_slack_ns,0.032192
botley,max_delays_ns,10
botley,multicycles,10
botley,period_ns,10
botley,power_mw,33.6534
botley,setup_slack_ns,1.07094
botley,synth_cells,30773
botley,timed_endpoints,80806
botley,wire_length_um,4.28589e+06
