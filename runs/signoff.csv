name,figure,value
psd_top,bench_ingress_excess_cycles,0
psd_top,bench_workload_end_ns,4178
psd_top,bench_workload_start_ns,129
psd_top,cell_area_um2,6415.55
psd_top,core_area_um2,34589.1
psd_top,die_area_um2,35420.1
psd_top,excepted_endpoints,3596
psd_top,exceptions,30
psd_top,hold_slack_ns,0.005226
psd_top,max_delays_ns,10.943
psd_top,period_ns,0.943
psd_top,power_mw,83.0771
psd_top,setup_slack_ns,0.160074
psd_top,synth_cells,29477
psd_top,timed_endpoints,72991
psd_top,wire_length_um,607671
psd_top_compact,bench_ingress_excess_cycles,0
psd_top_compact,bench_workload_end_ns,4178
psd_top_compact,bench_workload_start_ns,129
psd_top_compact,cell_area_um2,5920.28
psd_top_compact,core_area_um2,30636
psd_top_compact,die_area_um2,31418.3
psd_top_compact,excepted_endpoints,3640
psd_top_compact,exceptions,30
psd_top_compact,hold_slack_ns,0.004574
psd_top_compact,max_delays_ns,10.943
psd_top_compact,period_ns,0.943
psd_top_compact,power_mw,62.2357
psd_top_compact,setup_slack_ns,0.112159
psd_top_compact,synth_cells,28819
psd_top_compact,timed_endpoints,73079
psd_top_compact,wire_length_um,599783
psd_top_eco,bench_ingress_excess_cycles,0
psd_top_eco,bench_workload_end_ns,4178
psd_top_eco,bench_workload_start_ns,129
psd_top_eco,cell_area_um2,6415.7
psd_top_eco,core_area_um2,34589.1
psd_top_eco,die_area_um2,35420.1
psd_top_eco,eco_changed_pct,0.00460649
psd_top_eco,excepted_endpoints,3596
psd_top_eco,exceptions,30
psd_top_eco,hold_slack_ns,0.005059
psd_top_eco,max_delays_ns,10.943
psd_top_eco,period_ns,0.943
psd_top_eco,power_mw,83.5642
psd_top_eco,setup_slack_ns,0.157027
psd_top_eco,synth_cells,29477
psd_top_eco,timed_endpoints,72991
psd_top_eco,wire_length_um,607672
psd_top_fast,bench_ingress_excess_cycles,0
psd_top_fast,bench_workload_end_ns,4178
psd_top_fast,bench_workload_start_ns,129
psd_top_fast,cell_area_um2,5892.2
psd_top_fast,core_area_um2,34589.1
psd_top_fast,die_area_um2,35420.1
psd_top_fast,excepted_endpoints,3596
psd_top_fast,exceptions,30
psd_top_fast,hold_slack_ns,0.004451
psd_top_fast,max_delays_ns,10.8
psd_top_fast,period_ns,0.8
psd_top_fast,power_mw,89.1488
psd_top_fast,setup_slack_ns,0.062657
psd_top_fast,synth_cells,28660
psd_top_fast,timed_endpoints,72991
psd_top_fast,wire_length_um,629141
psd_top_lowpower,bench_ingress_excess_cycles,0
psd_top_lowpower,bench_workload_end_ns,4178
psd_top_lowpower,bench_workload_start_ns,129
psd_top_lowpower,cell_area_um2,5951.83
psd_top_lowpower,core_area_um2,34589.1
psd_top_lowpower,die_area_um2,35420.1
psd_top_lowpower,excepted_endpoints,3640
psd_top_lowpower,exceptions,30
psd_top_lowpower,hold_slack_ns,0.003689
psd_top_lowpower,max_delays_ns,10.943
psd_top_lowpower,period_ns,0.943
psd_top_lowpower,power_mw,62.1992
psd_top_lowpower,setup_slack_ns,0.138045
psd_top_lowpower,synth_cells,28819
psd_top_lowpower,timed_endpoints,73079
psd_top_lowpower,wire_length_um,622109
psd_top_recovery,bench_ingress_excess_cycles,0
psd_top_recovery,bench_workload_end_ns,4178
psd_top_recovery,bench_workload_start_ns,129
psd_top_recovery,cell_area_um2,5985
psd_top_recovery,core_area_um2,34589.1
psd_top_recovery,die_area_um2,35420.1
psd_top_recovery,excepted_endpoints,3596
psd_top_recovery,exceptions,30
psd_top_recovery,hold_slack_ns,0.004876
psd_top_recovery,max_delays_ns,10.943
psd_top_recovery,period_ns,0.943
psd_top_recovery,power_mw,82.319
psd_top_recovery,setup_slack_ns,0.11463
psd_top_recovery,synth_cells,29477
psd_top_recovery,timed_endpoints,72991
psd_top_recovery,wire_length_um,624644
psd_top_regrid,bench_ingress_excess_cycles,0
psd_top_regrid,bench_workload_end_ns,4178
psd_top_regrid,bench_workload_start_ns,129
psd_top_regrid,cell_area_um2,6047.24
psd_top_regrid,core_area_um2,34589.1
psd_top_regrid,die_area_um2,35420.1
psd_top_regrid,excepted_endpoints,3596
psd_top_regrid,exceptions,30
psd_top_regrid,hold_slack_ns,0.004596
psd_top_regrid,max_delays_ns,10.943
psd_top_regrid,period_ns,0.943
psd_top_regrid,power_mw,83.3872
psd_top_regrid,setup_slack_ns,0.140316
psd_top_regrid,synth_cells,29477
psd_top_regrid,timed_endpoints,72991
psd_top_regrid,wire_length_um,660172
psd_top_spare,bench_ingress_excess_cycles,0
psd_top_spare,bench_workload_end_ns,4178
psd_top_spare,bench_workload_start_ns,129
psd_top_spare,cell_area_um2,5941.5
psd_top_spare,core_area_um2,34589.1
psd_top_spare,die_area_um2,35420.1
psd_top_spare,excepted_endpoints,3596
psd_top_spare,exceptions,30
psd_top_spare,hold_slack_ns,0.00454
psd_top_spare,max_delays_ns,10.8
psd_top_spare,period_ns,0.8
psd_top_spare,power_mw,89.179
psd_top_spare,setup_slack_ns,0.067632
psd_top_spare,synth_cells,28660
psd_top_spare,timed_endpoints,72991
psd_top_spare,wire_length_um,630077
psd_top_tile_number,bench_ingress_excess_cycles,0
psd_top_tile_number,bench_workload_end_ns,4178
psd_top_tile_number,bench_workload_start_ns,129
psd_top_tile_number,cell_area_um2,5941.5
psd_top_tile_number,core_area_um2,34589.1
psd_top_tile_number,die_area_um2,35420.1
psd_top_tile_number,eco_cells_changed,0
psd_top_tile_number,excepted_endpoints,3628
psd_top_tile_number,exceptions,30
psd_top_tile_number,hold_slack_ns,0.004539
psd_top_tile_number,max_delays_ns,10.8
psd_top_tile_number,period_ns,0.8
psd_top_tile_number,power_mw,89.1788
psd_top_tile_number,setup_slack_ns,0.057707
psd_top_tile_number,synth_cells,28528
psd_top_tile_number,timed_endpoints,73071
psd_top_tile_number,wire_length_um,630650
