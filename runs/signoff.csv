name,figure,value
ctm_partition,bench_idle_end_ns,2733.68
ctm_partition,bench_idle_start_ns,1670.18
ctm_partition,bench_load_end_ns,1527.67
ctm_partition,bench_load_start_ns,438.646
ctm_partition,bench_sustained_rate_pct,99.93
ctm_partition,cell_area_um2,7525.25
ctm_partition,core_area_um2,26866.4
ctm_partition,die_area_um2,28320.9
ctm_partition,excepted_endpoints,0
ctm_partition,exceptions,2
ctm_partition,hold_slack_ns,0.010288
ctm_partition,period_ns,0.709
ctm_partition,power_mw,103.006
ctm_partition,setup_slack_ns,0.002059
ctm_partition,synth_cells,38211
ctm_partition,timed_endpoints,36760
ctm_partition,wire_length_um,386290
ctm_partition_flight,bench_idle_end_ns,2733.68
ctm_partition_flight,bench_idle_start_ns,1670.18
ctm_partition_flight,bench_load_end_ns,1527.67
ctm_partition_flight,bench_load_start_ns,438.646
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
ctm_partition_flight,power_mw,103.057
ctm_partition_flight,setup_slack_ns,0.00214
ctm_partition_flight,synth_cells,38211
ctm_partition_flight,timed_endpoints,36760
ctm_partition_flight,wire_length_um,387029
oilbird_ctm,bench_idle_end_ns,2733.68
oilbird_ctm,bench_idle_start_ns,1670.18
oilbird_ctm,bench_load_end_ns,1527.67
oilbird_ctm,bench_load_start_ns,438.646
oilbird_ctm,bench_sustained_rate_pct,99.93
oilbird_ctm,cell_area_um2,16515.4
oilbird_ctm,core_area_um2,182260
oilbird_ctm,die_area_um2,184240
oilbird_ctm,excepted_endpoints,852
oilbird_ctm,exceptions,18
oilbird_ctm,hold_slack_ns,0.01085
oilbird_ctm,max_delays_ns,0.709
oilbird_ctm,multicycles,3
oilbird_ctm,period_ns,0.709
oilbird_ctm,power_mw,537.97
oilbird_ctm,setup_slack_ns,0.001435
oilbird_ctm,synth_cells,68080
oilbird_ctm,timed_endpoints,85190
oilbird_ctm,wire_length_um,1.50503e+06
oilbird_ctm_flight,bench_idle_end_ns,2733.68
oilbird_ctm_flight,bench_idle_start_ns,1670.18
oilbird_ctm_flight,bench_load_end_ns,1527.67
oilbird_ctm_flight,bench_load_start_ns,438.646
oilbird_ctm_flight,bench_sustained_rate_pct,99.93
oilbird_ctm_flight,cell_area_um2,16626
oilbird_ctm_flight,core_area_um2,182260
oilbird_ctm_flight,die_area_um2,184240
oilbird_ctm_flight,eco_added_or_resized_pct,1.93258
oilbird_ctm_flight,eco_moved_pct,0.0328157
oilbird_ctm_flight,excepted_endpoints,852
oilbird_ctm_flight,exceptions,18
oilbird_ctm_flight,hold_slack_ns,0.00787
oilbird_ctm_flight,max_delays_ns,0.709
oilbird_ctm_flight,multicycles,3
oilbird_ctm_flight,period_ns,0.709
oilbird_ctm_flight,power_mw,538.283
oilbird_ctm_flight,setup_slack_ns,0.002219
oilbird_ctm_flight,synth_cells,68080
oilbird_ctm_flight,timed_endpoints,85190
oilbird_ctm_flight,wire_length_um,1.50621e+06
