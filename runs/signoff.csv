name,figure,value
rxpe,bench_hit_beats_per_cycle,1
rxpe,bench_hit_latency_cycles,5
rxpe,cell_area_um2,9438.67
rxpe,core_area_um2,31691.1
rxpe,die_area_um2,33291.4
rxpe,excepted_endpoints,31454
rxpe,exceptions,11
rxpe,hold_slack_ns,0.008552
rxpe,max_delays_ns,5.909
rxpe,period_ns,0.909
rxpe,power_mw,172.389
rxpe,setup_slack_ns,0.041311
rxpe,synth_cells,43702
rxpe,timed_endpoints,81029
rxpe,wire_length_um,626757
rxpe_eco,bench_hit_beats_per_cycle,1
rxpe_eco,bench_hit_latency_cycles,5
rxpe_eco,cell_area_um2,9465.96
rxpe_eco,core_area_um2,31691.1
rxpe_eco,die_area_um2,33291.4
rxpe_eco,eco_cells,244
rxpe_eco,excepted_endpoints,31484
rxpe_eco,exceptions,11
rxpe_eco,hold_slack_ns,0.008714
rxpe_eco,max_delays_ns,5.909
rxpe_eco,period_ns,0.909
rxpe_eco,power_mw,172.442
rxpe_eco,setup_slack_ns,0.024549
rxpe_eco,synth_cells,43169
rxpe_eco,timed_endpoints,81104
rxpe_eco,wire_length_um,632042
