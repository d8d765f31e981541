name,figure,value
lane,bench_cycles,14332
lane,bench_dependent_rate,0.4597
lane,bench_merge_rate,0.9503
lane,cell_area_um2,4478.35
lane,core_area_um2,13130.6
lane,die_area_um2,13650
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.007338
lane,period_ns,1
lane,power_mw,33.4692
lane,setup_slack_ns,-0.002468
lane,synth_cells,28405
lane,timed_endpoints,18198
lane,wire_length_um,165152
pivot,bench_cycles,14332
pivot,bench_dependent_rate,0.4597
pivot,bench_merge_rate,0.9503
pivot,cell_area_um2,2070.49
pivot,core_area_um2,4827.44
pivot,die_area_um2,5200
pivot,excepted_endpoints,0
pivot,exceptions,4
pivot,hold_slack_ns,0.006282
pivot,period_ns,1
pivot,power_mw,19.5493
pivot,setup_slack_ns,0.071405
pivot,synth_cells,12265
pivot,timed_endpoints,9868
pivot,wire_length_um,64100.1
row_update_engine,bench_cycles,14332
row_update_engine,bench_dependent_rate,0.4586
row_update_engine,bench_merge_rate,0.9507
row_update_engine,cell_area_um2,8153.89
row_update_engine,core_area_um2,91630.7
row_update_engine,die_area_um2,93280
row_update_engine,excepted_endpoints,8
row_update_engine,exceptions,8
row_update_engine,hold_slack_ns,0.003134
row_update_engine,max_delays_ns,0.5
row_update_engine,period_ns,1
row_update_engine,power_mw,175.01
row_update_engine,setup_slack_ns,-0.018325
row_update_engine,synth_cells,36802
row_update_engine,timed_endpoints,49416
row_update_engine,wire_length_um,561777
