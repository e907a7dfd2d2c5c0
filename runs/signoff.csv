name,figure,value
tce,bench_beats_in_reset,0
tce,bench_cycles,18981
tce,bench_lanes,2
tce,bench_mixed_row_cycles,38.09
tce,bench_profiles_per_s,2442
tce,bench_row_cycles,32
tce,cell_area_um2,3.34369e+06
tce,core_area_um2,5.34807e+06
tce,die_area_um2,5.55663e+06
tce,excepted_endpoints,878
tce,exceptions,12
tce,hold_slack_ns,0.018785
tce,max_delays_ns,6.25
tce,period_ns,6.25
tce,power_mw,171.098
tce,row_issue_ratio,1
tce,setup_slack_ns,0.272188
tce,synth_cells,149192
tce,timed_endpoints,123634
tce,wire_length_um,9.88019e+06
