name,figure,value
pdm_partition,bench_cycles,4147
pdm_partition,bench_steady_end_ns,2504
pdm_partition,bench_steady_start_ns,1408
pdm_partition,bench_symbols_per_cycle,12
pdm_partition,cell_area_um2,11356.1
pdm_partition,core_area_um2,19579.6
pdm_partition,die_area_um2,19639.2
pdm_partition,excepted_endpoints,2008
pdm_partition,exceptions,7
pdm_partition,hold_slack_ns,0.008843
pdm_partition,max_delays_ns,0.714
pdm_partition,period_ns,0.714
pdm_partition,power_mw,63.7175
pdm_partition,setup_slack_ns,0.023931
pdm_partition,synth_cells,68203
pdm_partition,timed_endpoints,82436
pdm_partition,wire_length_um,308494
pdm_partition_eco,bench_cycles,4147
pdm_partition_eco,bench_steady_end_ns,2504
pdm_partition_eco,bench_steady_start_ns,1408
pdm_partition_eco,bench_symbols_per_cycle,12
pdm_partition_eco,cell_area_um2,11359.7
pdm_partition_eco,core_area_um2,19579.6
pdm_partition_eco,die_area_um2,19639.2
pdm_partition_eco,excepted_endpoints,2012
pdm_partition_eco,exceptions,7
pdm_partition_eco,hold_slack_ns,0.008843
pdm_partition_eco,max_delays_ns,0.714
pdm_partition_eco,period_ns,0.714
pdm_partition_eco,power_mw,63.7215
pdm_partition_eco,setup_slack_ns,0.02394
pdm_partition_eco,synth_cells,67768
pdm_partition_eco,timed_endpoints,82446
pdm_partition_eco,wire_length_um,308893
pdm_partition_r12,bench_cycles,4147
pdm_partition_r12,bench_steady_end_ns,2504
pdm_partition_r12,bench_steady_start_ns,1408
pdm_partition_r12,bench_symbols_per_cycle,12
pdm_partition_r12,cell_area_um2,11193.9
pdm_partition_r12,core_area_um2,19579.6
pdm_partition_r12,die_area_um2,19639.2
pdm_partition_r12,excepted_endpoints,2012
pdm_partition_r12,exceptions,7
pdm_partition_r12,hold_slack_ns,0.008316
pdm_partition_r12,max_delays_ns,0.714
pdm_partition_r12,period_ns,0.714
pdm_partition_r12,power_mw,61.4693
pdm_partition_r12,setup_slack_ns,0.017082
pdm_partition_r12,synth_cells,67768
pdm_partition_r12,timed_endpoints,82446
pdm_partition_r12,wire_length_um,310076
pdm_partition_r13,bench_cycles,4147
pdm_partition_r13,bench_failed_trials,0
pdm_partition_r13,bench_steady_end_ns,2504
pdm_partition_r13,bench_steady_start_ns,1408
pdm_partition_r13,bench_symbols_per_cycle,12
pdm_partition_r13,bench_trials,211
pdm_partition_r13,cell_area_um2,11427.8
pdm_partition_r13,core_area_um2,19579.6
pdm_partition_r13,die_area_um2,19639.2
pdm_partition_r13,excepted_endpoints,2012
pdm_partition_r13,exceptions,7
pdm_partition_r13,hold_slack_ns,0.010369
pdm_partition_r13,max_delays_ns,0.714
pdm_partition_r13,period_ns,0.714
pdm_partition_r13,power_mw,62.2085
pdm_partition_r13,setup_slack_ns,0.011094
pdm_partition_r13,synth_cells,69488
pdm_partition_r13,timed_endpoints,83542
pdm_partition_r13,wire_length_um,315081
pdm_top,bench_cycles,4147
pdm_top,bench_steady_end_ns,2504
pdm_top,bench_steady_start_ns,1408
pdm_top,bench_symbols_per_cycle,12
pdm_top,cell_area_um2,1745.18
pdm_top,core_area_um2,137226
pdm_top,die_area_um2,137626
pdm_top,excepted_endpoints,424
pdm_top,exceptions,15
pdm_top,hold_slack_ns,0.019901
pdm_top,max_delays_ns,0.714
pdm_top,period_ns,0.714
pdm_top,power_mw,388.795
pdm_top,setup_slack_ns,0.032016
pdm_top,synth_cells,9907
pdm_top,timed_endpoints,16979
pdm_top,wire_length_um,186918
pdm_top_eco,bench_cycles,4147
pdm_top_eco,bench_steady_end_ns,2504
pdm_top_eco,bench_steady_start_ns,1408
pdm_top_eco,bench_symbols_per_cycle,12
pdm_top_eco,cell_area_um2,1745.18
pdm_top_eco,core_area_um2,137226
pdm_top_eco,die_area_um2,137626
pdm_top_eco,excepted_endpoints,424
pdm_top_eco,exceptions,15
pdm_top_eco,hold_slack_ns,0.019901
pdm_top_eco,max_delays_ns,0.714
pdm_top_eco,period_ns,0.714
pdm_top_eco,power_mw,388.82
pdm_top_eco,setup_slack_ns,0.032016
pdm_top_eco,synth_cells,9907
pdm_top_eco,timed_endpoints,16979
pdm_top_eco,wire_length_um,186918
pdm_top_r12,power_mw,375.319
pdm_top_r13,bench_cycles,4147
pdm_top_r13,bench_failed_trials,0
pdm_top_r13,bench_steady_end_ns,2504
pdm_top_r13,bench_steady_start_ns,1408
pdm_top_r13,bench_symbols_per_cycle,12
pdm_top_r13,bench_trials,211
pdm_top_r13,cell_area_um2,1596.7
pdm_top_r13,core_area_um2,137226
pdm_top_r13,die_area_um2,137626
pdm_top_r13,excepted_endpoints,426
pdm_top_r13,exceptions,15
pdm_top_r13,hold_slack_ns,0.010252
pdm_top_r13,max_delays_ns,0.714
pdm_top_r13,period_ns,0.714
pdm_top_r13,power_mw,379.677
pdm_top_r13,setup_slack_ns,0.020183
pdm_top_r13,synth_cells,9901
pdm_top_r13,timed_endpoints,16976
pdm_top_r13,wire_length_um,179793
