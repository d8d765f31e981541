name,figure,value
lane,bench_cycles,14332
lane,bench_dependent_rate,0.4597
lane,bench_merge_rate,0.9503
lane,cell_area_um2,4553.48
lane,core_area_um2,13130.6
lane,die_area_um2,13650
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.010958
lane,period_ns,1
lane,power_mw,33.7017
lane,setup_slack_ns,0.016625
lane,synth_cells,29362
lane,timed_endpoints,18328
lane,wire_length_um,167214
pivot,bench_cycles,14332
pivot,bench_dependent_rate,0.4597
pivot,bench_merge_rate,0.9503
pivot,cell_area_um2,2070.5
pivot,core_area_um2,4827.4
pivot,die_area_um2,5200
pivot,excepted_endpoints,0
pivot,exceptions,4
pivot,hold_slack_ns,0.006282
pivot,period_ns,1
pivot,power_mw,19.549
pivot,setup_slack_ns,0.071405
pivot,synth_cells,12265
pivot,timed_endpoints,9868
pivot,wire_length_um,64100
row_update_engine,bench_cycles,14332
row_update_engine,bench_dependent_rate,0.4597
row_update_engine,bench_merge_rate,0.9503
row_update_engine,cell_area_um2,8535.6
row_update_engine,core_area_um2,91631
row_update_engine,die_area_um2,93280
row_update_engine,excepted_endpoints,8
row_update_engine,exceptions,8
row_update_engine,hold_slack_ns,0.004807
row_update_engine,max_delays_ns,0.5
row_update_engine,period_ns,1
row_update_engine,power_mw,171.63
row_update_engine,setup_slack_ns,0.015732
row_update_engine,synth_cells,37338
row_update_engine,timed_endpoints,50480
row_update_engine,wire_length_um,558800
row_update_engine_ceded,bench_cycles,14332
row_update_engine_ceded,bench_dependent_rate,0.4597
row_update_engine_ceded,bench_merge_rate,0.9503
row_update_engine_ceded,cell_area_um2,8554.4
row_update_engine_ceded,core_area_um2,87956
row_update_engine_ceded,die_area_um2,89549
row_update_engine_ceded,excepted_endpoints,8
row_update_engine_ceded,exceptions,8
row_update_engine_ceded,hold_slack_ns,0.008522
row_update_engine_ceded,max_delays_ns,0.5
row_update_engine_ceded,period_ns,1
row_update_engine_ceded,power_mw,171.65
row_update_engine_ceded,setup_slack_ns,0.01687
row_update_engine_ceded,synth_cells,37338
row_update_engine_ceded,timed_endpoints,50480
row_update_engine_ceded,wire_length_um,558680
