name,figure,value
trfe_lane-base,bench_samples_per_cycle,6
trfe_lane-base,bench_window_end_ns,13982
trfe_lane-base,bench_window_start_ns,10482
trfe_lane-base,cell_area_um2,2487.84
trfe_lane-base,core_area_um2,4845.69
trfe_lane-base,die_area_um2,5152.92
trfe_lane-base,excepted_endpoints,0
trfe_lane-base,exceptions,4
trfe_lane-base,hold_slack_ns,0.008837
trfe_lane-base,period_ns,1
trfe_lane-base,power_mw,19.1679
trfe_lane-base,setup_slack_ns,0.034042
trfe_lane-base,synth_cells,16181
trfe_lane-base,timed_endpoints,8990
trfe_lane-base,wire_length_um,78493.9
