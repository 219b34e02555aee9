name,figure,value
tiller_trk,bench_samples_per_cycle,24
tiller_trk,bench_tracking_end_ns,3.0361e+06
tiller_trk,bench_tracking_start_ns,2.248e+06
tiller_trk,cell_area_um2,284064
tiller_trk,chip_drop_pct,0.795208
tiller_trk,core_area_um2,8.66349e+06
tiller_trk,die_area_um2,1.34535e+07
tiller_trk,excepted_endpoints,5336
tiller_trk,exceptions,17
tiller_trk,hold_slack_ns,0.115165
tiller_trk,max_delays_ns,16.578
tiller_trk,period_ns,6.578
tiller_trk,power_mw,210.494
tiller_trk,setup_slack_ns,0.36056
tiller_trk,synth_cells,12633
tiller_trk,timed_endpoints,17117
tiller_trk,wire_length_um,1.484e+06
tiller_trk_eco,bench_samples_per_cycle,24
tiller_trk_eco,bench_tracking_end_ns,3.0361e+06
tiller_trk_eco,bench_tracking_start_ns,2.248e+06
tiller_trk_eco,cell_area_um2,277340
tiller_trk_eco,chip_drop_pct,1.05583
tiller_trk_eco,core_area_um2,8.99808e+06
tiller_trk_eco,die_area_um2,1.38643e+07
tiller_trk_eco,excepted_endpoints,5284
tiller_trk_eco,exceptions,17
tiller_trk_eco,hold_slack_ns,0.132709
tiller_trk_eco,max_delays_ns,16.578
tiller_trk_eco,period_ns,6.578
tiller_trk_eco,power_mw,293.916
tiller_trk_eco,setup_slack_ns,1.01062
tiller_trk_eco,synth_cells,13552
tiller_trk_eco,timed_endpoints,17049
tiller_trk_eco,wire_length_um,1.46014e+06
tiller_trk_wrap,bench_samples_per_cycle,24
tiller_trk_wrap,bench_tracking_end_ns,3.0361e+06
tiller_trk_wrap,bench_tracking_start_ns,2.248e+06
tiller_trk_wrap,cell_area_um2,284082
tiller_trk_wrap,chip_drop_pct,0.799479
tiller_trk_wrap,core_area_um2,8.66349e+06
tiller_trk_wrap,die_area_um2,1.34535e+07
tiller_trk_wrap,excepted_endpoints,5336
tiller_trk_wrap,exceptions,17
tiller_trk_wrap,hold_slack_ns,0.115165
tiller_trk_wrap,max_delays_ns,16.578
tiller_trk_wrap,period_ns,6.578
tiller_trk_wrap,power_mw,211.911
tiller_trk_wrap,setup_slack_ns,0.355722
tiller_trk_wrap,synth_cells,12619
tiller_trk_wrap,timed_endpoints,17117
tiller_trk_wrap,wire_length_um,1.48423e+06
trk_partition,bench_samples_per_cycle,24
trk_partition,bench_tracking_end_ns,3.0361e+06
trk_partition,bench_tracking_start_ns,2.248e+06
trk_partition,cell_area_um2,771441
trk_partition,core_area_um2,1.68289e+06
trk_partition,die_area_um2,1.69899e+06
trk_partition,excepted_endpoints,0
trk_partition,exceptions,3
trk_partition,hold_slack_ns,0.05352
trk_partition,period_ns,6.578
trk_partition,power_mw,46.1794
trk_partition,setup_slack_ns,0.753726
trk_partition,synth_cells,31004
trk_partition,timed_endpoints,53887
trk_partition,wire_length_um,2.0924e+06
trk_partition_wrap,bench_samples_per_cycle,24
trk_partition_wrap,bench_tracking_end_ns,3.0361e+06
trk_partition_wrap,bench_tracking_start_ns,2.248e+06
trk_partition_wrap,cell_area_um2,779718
trk_partition_wrap,core_area_um2,1.68289e+06
trk_partition_wrap,die_area_um2,1.69899e+06
trk_partition_wrap,excepted_endpoints,0
trk_partition_wrap,exceptions,3
trk_partition_wrap,hold_slack_ns,0.054447
trk_partition_wrap,period_ns,6.578
trk_partition_wrap,power_mw,46.5337
trk_partition_wrap,setup_slack_ns,0.410852
trk_partition_wrap,synth_cells,31448
trk_partition_wrap,timed_endpoints,54307
trk_partition_wrap,wire_length_um,2.12563e+06
