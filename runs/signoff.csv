name,figure,value
arran_ttr,bench_core_cycles_per_sample,3
arran_ttr,bench_steer_latency_ns,234.662
arran_ttr,cell_area_um2,1.68132e+06
arran_ttr,core_area_um2,3.19394e+06
arran_ttr,die_area_um2,3.35154e+06
arran_ttr,excepted_endpoints,520
arran_ttr,exceptions,22
arran_ttr,hold_slack_ns,0.001736
arran_ttr,max_delays_ns,7
arran_ttr,period_ns,7.2727
arran_ttr,power_mw,110.995
arran_ttr,setup_slack_ns,0.06249
arran_ttr,synth_cells,148024
arran_ttr,timed_endpoints,78313
arran_ttr,wire_length_um,5.84931e+06
arran_ttr_eco,bench_core_cycles_per_sample,3
arran_ttr_eco,bench_steer_latency_ns,234.662
arran_ttr_eco,cell_area_um2,1.67989e+06
arran_ttr_eco,core_area_um2,3.19394e+06
arran_ttr_eco,die_area_um2,3.35154e+06
arran_ttr_eco,excepted_endpoints,518
arran_ttr_eco,exceptions,22
arran_ttr_eco,hold_slack_ns,0.012703
arran_ttr_eco,max_delays_ns,7
arran_ttr_eco,period_ns,7.2727
arran_ttr_eco,power_mw,111.78
arran_ttr_eco,setup_slack_ns,0.051094
arran_ttr_eco,synth_cells,148699
arran_ttr_eco,timed_endpoints,78416
arran_ttr_eco,wire_length_um,5.87975e+06
