name,figure,value
rxpe,bench_hit_beats_per_cycle,1
rxpe,bench_hit_latency_cycles,5
rxpe,cell_area_um2,9994.18
rxpe,core_area_um2,31691.1
rxpe,die_area_um2,33291.4
rxpe,excepted_endpoints,46639
rxpe,exceptions,9
rxpe,hold_slack_ns,0.004799
rxpe,max_delays_ns,5.909
rxpe,period_ns,0.909
rxpe,power_mw,229.887
rxpe,setup_slack_ns,0.05506
rxpe,synth_cells,47499
rxpe,timed_endpoints,82221
rxpe,wire_length_um,638284
