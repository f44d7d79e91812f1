name,figure,value
rxpe,bench_hit_beats_per_cycle,1
rxpe,bench_hit_latency_cycles,5
rxpe,cell_area_um2,9841.14
rxpe,core_area_um2,31569.8
rxpe,die_area_um2,33166.4
rxpe,excepted_endpoints,46328
rxpe,exceptions,9
rxpe,hold_slack_ns,0.007781
rxpe,max_delays_ns,5.909
rxpe,period_ns,0.909
rxpe,power_mw,229.977
rxpe,setup_slack_ns,0.041149
rxpe,synth_cells,47115
rxpe,timed_endpoints,81776
rxpe,wire_length_um,638048
