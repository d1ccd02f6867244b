name,figure,value
pdm_partition,bench_cycles,4147
pdm_partition,bench_steady_end_ns,2504
pdm_partition,bench_steady_start_ns,1408
pdm_partition,bench_symbols_per_cycle,12
pdm_partition,cell_area_um2,11470.2
pdm_partition,core_area_um2,19228.8
pdm_partition,die_area_um2,19288
pdm_partition,excepted_endpoints,2008
pdm_partition,exceptions,7
pdm_partition,hold_slack_ns,0.012024
pdm_partition,max_delays_ns,0.714
pdm_partition,period_ns,0.714
pdm_partition,power_mw,62.4729
pdm_partition,setup_slack_ns,0.022079
pdm_partition,synth_cells,68203
pdm_partition,timed_endpoints,82436
pdm_partition,wire_length_um,311530
