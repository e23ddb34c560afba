name,figure,value
eq_mf,bench_mse_step_db,0.799
eq_mf,bench_msym_per_s,11.4
eq_mf,cell_area_um2,436895
eq_mf,core_area_um2,1.27832e+06
eq_mf,die_area_um2,1.31363e+06
eq_mf,excepted_endpoints,2543
eq_mf,exceptions,4
eq_mf,hold_slack_ns,0.044439
eq_mf,period_ns,7.2727
eq_mf,power_mw,70.8256
eq_mf,setup_slack_ns,0.164539
eq_mf,synth_cells,28091
eq_mf,timed_endpoints,16344
eq_mf,wire_length_um,2.17394e+06
