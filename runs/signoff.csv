name,figure,value
rxpe,bench_hit_beats_per_cycle,1
rxpe,bench_hit_latency_cycles,5
rxpe,cell_area_um2,10113.8
rxpe,core_area_um2,31691.1
rxpe,die_area_um2,33291.4
rxpe,excepted_endpoints,33670
rxpe,exceptions,11
rxpe,hold_slack_ns,0.00995
rxpe,max_delays_ns,5.909
rxpe,period_ns,0.909
rxpe,power_mw,172.498
rxpe,setup_slack_ns,0.048351
rxpe,synth_cells,45469
rxpe,timed_endpoints,85829
rxpe,wire_length_um,650579
rxpe_eco,bench_hit_beats_per_cycle,1
rxpe_eco,bench_hit_latency_cycles,5
rxpe_eco,cell_area_um2,10140.1
rxpe_eco,core_area_um2,31691.1
rxpe_eco,die_area_um2,33291.4
rxpe_eco,eco_cells,234
rxpe_eco,excepted_endpoints,33700
rxpe_eco,exceptions,11
rxpe_eco,hold_slack_ns,0.00995
rxpe_eco,max_delays_ns,5.909
rxpe_eco,period_ns,0.909
rxpe_eco,power_mw,172.547
rxpe_eco,setup_slack_ns,0.02785
rxpe_eco,synth_cells,44682
rxpe_eco,timed_endpoints,85904
rxpe_eco,wire_length_um,655760
rxpe_metal,bench_hit_beats_per_cycle,1
rxpe_metal,bench_hit_latency_cycles,5
rxpe_metal,cell_area_um2,10140.1
rxpe_metal,core_area_um2,31691.1
rxpe_metal,die_area_um2,33291.4
rxpe_metal,excepted_endpoints,33700
rxpe_metal,exceptions,11
rxpe_metal,hold_slack_ns,0.00995
rxpe_metal,max_delays_ns,5.909
rxpe_metal,period_ns,0.909
rxpe_metal,power_mw,172.547
rxpe_metal,setup_slack_ns,0.025996
rxpe_metal,synth_cells,44538
rxpe_metal,timed_endpoints,85904
rxpe_metal,wire_length_um,655766
