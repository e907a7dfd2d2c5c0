name,figure,value
tce,bench_beats_in_reset,0
tce,bench_cycles,18981
tce,bench_lanes,2
tce,bench_mixed_row_cycles,38.09
tce,bench_profiles_per_s,2442
tce,bench_row_cycles,32
tce,cell_area_um2,3.26667e+06
tce,core_area_um2,5.34807e+06
tce,die_area_um2,5.55663e+06
tce,excepted_endpoints,886
tce,exceptions,12
tce,hold_slack_ns,0.089735
tce,max_delays_ns,6.25
tce,outline_ratio,1.60005
tce,period_ns,6.25
tce,power_mw,131.484
tce,row_issue_ratio,1
tce,setup_slack_ns,0.137378
tce,synth_cells,146410
tce,timed_endpoints,119210
tce,wire_length_um,9.91205e+06
tce_eco,bench_beats_in_reset,0
tce_eco,bench_cycles,18981
tce_eco,bench_lanes,2
tce_eco,bench_mixed_row_cycles,38.09
tce_eco,bench_profiles_per_s,2442
tce_eco,bench_row_cycles,32
tce_eco,cell_area_um2,3.26849e+06
tce_eco,changed_cells_pct,0.140171
tce_eco,core_area_um2,5.34807e+06
tce_eco,die_area_um2,5.55663e+06
tce_eco,excepted_endpoints,886
tce_eco,exceptions,12
tce_eco,hold_slack_ns,0.089735
tce_eco,max_delays_ns,6.25
tce_eco,outline_ratio,1.60005
tce_eco,period_ns,6.25
tce_eco,power_mw,131.518
tce_eco,row_issue_ratio,1
tce_eco,setup_slack_ns,0.129957
tce_eco,synth_cells,146410
tce_eco,timed_endpoints,119210
tce_eco,wire_length_um,9.92169e+06
