name,figure,value
rxpe,bench_hit_beats_per_cycle,1
rxpe,bench_hit_latency_cycles,5
rxpe,cell_area_um2,9749.05
rxpe,core_area_um2,31691.1
rxpe,die_area_um2,33291.4
rxpe,excepted_endpoints,31410
rxpe,exceptions,11
rxpe,hold_slack_ns,0.006987
rxpe,max_delays_ns,5.909
rxpe,period_ns,0.909
rxpe,power_mw,229.893
rxpe,setup_slack_ns,0.080894
rxpe,synth_cells,47676
rxpe,timed_endpoints,82221
rxpe,wire_length_um,617917
rxpe_eco,bench_hit_beats_per_cycle,1
rxpe_eco,bench_hit_latency_cycles,5
rxpe_eco,cell_area_um2,9775.79
rxpe_eco,core_area_um2,31691.1
rxpe_eco,die_area_um2,33291.4
rxpe_eco,eco_cells,235
rxpe_eco,excepted_endpoints,31440
rxpe_eco,exceptions,11
rxpe_eco,hold_slack_ns,0.006606
rxpe_eco,max_delays_ns,5.909
rxpe_eco,period_ns,0.909
rxpe_eco,power_mw,229.941
rxpe_eco,setup_slack_ns,0.028254
rxpe_eco,synth_cells,47848
rxpe_eco,timed_endpoints,82296
rxpe_eco,wire_length_um,622977
