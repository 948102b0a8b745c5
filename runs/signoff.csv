name,figure,value
ctm_partition,bench_idle_end_ns,2720.92
ctm_partition,bench_idle_start_ns,1657.42
ctm_partition,bench_load_end_ns,1514.91
ctm_partition,bench_load_start_ns,425.884
ctm_partition,bench_sustained_rate_pct,99.93
ctm_partition,cell_area_um2,7525.25
ctm_partition,core_area_um2,26866.4
ctm_partition,die_area_um2,28320.9
ctm_partition,excepted_endpoints,0
ctm_partition,exceptions,2
ctm_partition,hold_slack_ns,0.010288
ctm_partition,period_ns,0.709
ctm_partition,power_mw,103.253
ctm_partition,setup_slack_ns,0.002059
ctm_partition,synth_cells,38211
ctm_partition,timed_endpoints,36760
ctm_partition,wire_length_um,386290
ctm_partition_flight,bench_idle_end_ns,2720.92
ctm_partition_flight,bench_idle_start_ns,1657.42
ctm_partition_flight,bench_load_end_ns,1514.91
ctm_partition_flight,bench_load_start_ns,425.884
ctm_partition_flight,bench_sustained_rate_pct,99.93
ctm_partition_flight,cell_area_um2,7579.52
ctm_partition_flight,core_area_um2,26866.4
ctm_partition_flight,die_area_um2,28320.9
ctm_partition_flight,eco_added_or_resized_pct,1.50571
ctm_partition_flight,eco_moved_pct,0
ctm_partition_flight,excepted_endpoints,0
ctm_partition_flight,exceptions,2
ctm_partition_flight,hold_slack_ns,0.007922
ctm_partition_flight,period_ns,0.709
ctm_partition_flight,power_mw,103.305
ctm_partition_flight,setup_slack_ns,0.00214
ctm_partition_flight,synth_cells,38211
ctm_partition_flight,timed_endpoints,36760
ctm_partition_flight,wire_length_um,387029
oilbird_ctm,bench_idle_end_ns,2720.92
oilbird_ctm,bench_idle_start_ns,1657.42
oilbird_ctm,bench_load_end_ns,1514.91
oilbird_ctm,bench_load_start_ns,425.884
oilbird_ctm,bench_sustained_rate_pct,99.93
oilbird_ctm,cell_area_um2,15992.2
oilbird_ctm,core_area_um2,182260
oilbird_ctm,die_area_um2,184240
oilbird_ctm,excepted_endpoints,852
oilbird_ctm,exceptions,18
oilbird_ctm,hold_slack_ns,0.010268
oilbird_ctm,max_delays_ns,0.709
oilbird_ctm,multicycles,3
oilbird_ctm,period_ns,0.709
oilbird_ctm,power_mw,538
oilbird_ctm,setup_slack_ns,0.00094
oilbird_ctm,synth_cells,68826
oilbird_ctm,timed_endpoints,85190
oilbird_ctm,wire_length_um,1.46601e+06
oilbird_ctm_flight,bench_idle_end_ns,2720.92
oilbird_ctm_flight,bench_idle_start_ns,1657.42
oilbird_ctm_flight,bench_load_end_ns,1514.91
oilbird_ctm_flight,bench_load_start_ns,425.884
oilbird_ctm_flight,bench_sustained_rate_pct,99.93
oilbird_ctm_flight,cell_area_um2,16127.9
oilbird_ctm_flight,core_area_um2,182260
oilbird_ctm_flight,die_area_um2,184240
oilbird_ctm_flight,eco_added_or_resized_pct,2.03824
oilbird_ctm_flight,eco_moved_pct,0.00185632
oilbird_ctm_flight,excepted_endpoints,852
oilbird_ctm_flight,exceptions,18
oilbird_ctm_flight,hold_slack_ns,0.008003
oilbird_ctm_flight,max_delays_ns,0.709
oilbird_ctm_flight,multicycles,3
oilbird_ctm_flight,period_ns,0.709
oilbird_ctm_flight,power_mw,538.383
oilbird_ctm_flight,setup_slack_ns,0.004422
oilbird_ctm_flight,synth_cells,68826
oilbird_ctm_flight,timed_endpoints,85190
oilbird_ctm_flight,wire_length_um,1.46774e+06
