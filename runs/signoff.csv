name,figure,value
eq_mf,bench_mse_step_db,1.081
eq_mf,bench_msym_per_s,11.4
eq_mf,cell_area_um2,440359
eq_mf,core_area_um2,1.27832e+06
eq_mf,die_area_um2,1.31363e+06
eq_mf,excepted_endpoints,2543
eq_mf,exceptions,4
eq_mf,hold_slack_ns,0.053318
eq_mf,period_ns,7.2727
eq_mf,power_mw,71.0541
eq_mf,setup_slack_ns,0.580251
eq_mf,synth_cells,28286
eq_mf,timed_endpoints,16344
eq_mf,wire_length_um,1.64481e+06
eq_mf_eco,bench_mse_step_db,1.081
eq_mf_eco,bench_msym_per_s,11.4
eq_mf_eco,cell_area_um2,445878
eq_mf_eco,core_area_um2,1.27832e+06
eq_mf_eco,die_area_um2,1.31363e+06
eq_mf_eco,excepted_endpoints,2569
eq_mf_eco,exceptions,4
eq_mf_eco,hold_slack_ns,0.054575
eq_mf_eco,period_ns,7.2727
eq_mf_eco,power_mw,71.4825
eq_mf_eco,setup_slack_ns,0.041661
eq_mf_eco,synth_cells,28956
eq_mf_eco,timed_endpoints,16500
eq_mf_eco,wire_length_um,1.69518e+06
savaii_eq,bench_mse_step_db,1.081
savaii_eq,bench_msym_per_s,11.4
savaii_eq,cell_area_um2,594358
savaii_eq,core_area_um2,2.85323e+06
savaii_eq,die_area_um2,5.7121e+06
savaii_eq,excepted_endpoints,17206
savaii_eq,exceptions,17
savaii_eq,hold_slack_ns,0.052235
savaii_eq,max_delays_ns,200.909
savaii_eq,period_ns,7.2727
savaii_eq,power_mw,134.967
savaii_eq,setup_slack_ns,0.114853
savaii_eq,synth_cells,36373
savaii_eq,timed_endpoints,30393
savaii_eq,wire_length_um,2.2918e+06
savaii_eq_eco,bench_mse_step_db,1.081
savaii_eq_eco,bench_msym_per_s,11.4
savaii_eq_eco,cell_area_um2,594358
savaii_eq_eco,core_area_um2,2.85323e+06
savaii_eq_eco,die_area_um2,5.7121e+06
savaii_eq_eco,excepted_endpoints,17206
savaii_eq_eco,exceptions,17
savaii_eq_eco,hold_slack_ns,0.052235
savaii_eq_eco,max_delays_ns,200.909
savaii_eq_eco,period_ns,7.2727
savaii_eq_eco,power_mw,135.396
savaii_eq_eco,setup_slack_ns,0.114853
savaii_eq_eco,synth_cells,36373
savaii_eq_eco,timed_endpoints,30393
savaii_eq_eco,wire_length_um,2.2918e+06
