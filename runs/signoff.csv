name,figure,value
bfw,bench_cycles,21717
bfw,bench_iterate_end_ns,148550
bfw,bench_iterate_start_ns,37320.5
bfw,bench_vector_interval_cycles,4.992
bfw,bench_weights_done_cycles,15573
bfw,cell_area_um2,1.17461e+06
bfw,core_area_um2,5.25391e+06
bfw,die_area_um2,5.45533e+06
bfw,excepted_endpoints,560
bfw,exceptions,15
bfw,hold_slack_ns,0.040013
bfw,max_delays_ns,27.142
bfw,period_ns,7.142
bfw,power_mw,102.78
bfw,setup_slack_ns,0.036815
bfw,synth_cells,58023
bfw,timed_endpoints,63723
bfw,wire_length_um,5.55302e+06
bfw_eco1,bench_cycles,21697
bfw_eco1,bench_iterate_end_ns,148550
bfw_eco1,bench_iterate_start_ns,37320.5
bfw_eco1,bench_vector_interval_cycles,4.992
bfw_eco1,bench_weights_done_cycles,15573
bfw_eco1,cell_area_um2,1.17946e+06
bfw_eco1,core_area_um2,5.25391e+06
bfw_eco1,die_area_um2,5.45533e+06
bfw_eco1,excepted_endpoints,648
bfw_eco1,exceptions,15
bfw_eco1,hold_slack_ns,0.039534
bfw_eco1,max_delays_ns,27.142
bfw_eco1,period_ns,7.142
bfw_eco1,power_mw,103.127
bfw_eco1,setup_slack_ns,0.036279
bfw_eco1,synth_cells,56434
bfw_eco1,timed_endpoints,64117
bfw_eco1,wire_length_um,5.58112e+06
bfw_r2,bench_cycles,21697
bfw_r2,bench_iterate_end_ns,148550
bfw_r2,bench_iterate_start_ns,37320.5
bfw_r2,bench_vector_interval_cycles,4.992
bfw_r2,bench_weights_done_cycles,15573
bfw_r2,cell_area_um2,1.17791e+06
bfw_r2,core_area_um2,5.25391e+06
bfw_r2,die_area_um2,5.45533e+06
bfw_r2,excepted_endpoints,768
bfw_r2,exceptions,15
bfw_r2,hold_slack_ns,0.041913
bfw_r2,max_delays_ns,27.142
bfw_r2,period_ns,7.142
bfw_r2,power_mw,100.353
bfw_r2,setup_slack_ns,0.070175
bfw_r2,synth_cells,56434
bfw_r2,timed_endpoints,64501
bfw_r2,wire_length_um,5.48873e+06
bfw_r21,bench_cycles,21697
bfw_r21,bench_iterate_end_ns,148550
bfw_r21,bench_iterate_start_ns,37320.5
bfw_r21,bench_vector_interval_cycles,4.992
bfw_r21,bench_weights_done_cycles,15573
bfw_r21,cell_area_um2,1.17791e+06
bfw_r21,core_area_um2,5.25391e+06
bfw_r21,die_area_um2,5.45533e+06
bfw_r21,excepted_endpoints,768
bfw_r21,exceptions,15
bfw_r21,hold_slack_ns,0.041913
bfw_r21,max_delays_ns,27.142
bfw_r21,period_ns,7.142
bfw_r21,power_mw,100.354
bfw_r21,setup_slack_ns,0.070175
bfw_r21,synth_cells,59840
bfw_r21,timed_endpoints,64513
bfw_r21,wire_length_um,5.49016e+06
bfw_r22,bench_cycles,21697
bfw_r22,bench_iterate_end_ns,148550
bfw_r22,bench_iterate_start_ns,37320.5
bfw_r22,bench_vector_interval_cycles,4.992
bfw_r22,bench_weights_done_cycles,15573
bfw_r22,cell_area_um2,1.17791e+06
bfw_r22,core_area_um2,5.25391e+06
bfw_r22,die_area_um2,5.45533e+06
bfw_r22,excepted_endpoints,768
bfw_r22,exceptions,15
bfw_r22,hold_slack_ns,0.041913
bfw_r22,max_delays_ns,27.142
bfw_r22,period_ns,7.142
bfw_r22,power_mw,100.355
bfw_r22,setup_slack_ns,0.070175
bfw_r22,synth_cells,56248
bfw_r22,timed_endpoints,64513
bfw_r22,wire_length_um,5.49049e+06
bfw_r23,bench_cycles,21697
bfw_r23,bench_iterate_end_ns,148550
bfw_r23,bench_iterate_start_ns,37320.5
bfw_r23,bench_vector_interval_cycles,4.992
bfw_r23,bench_weights_done_cycles,15573
bfw_r23,cell_area_um2,1.17791e+06
bfw_r23,core_area_um2,5.25391e+06
bfw_r23,die_area_um2,5.45533e+06
bfw_r23,excepted_endpoints,768
bfw_r23,exceptions,15
bfw_r23,hold_slack_ns,0.041913
bfw_r23,max_delays_ns,27.142
bfw_r23,period_ns,7.142
bfw_r23,power_mw,100.356
bfw_r23,setup_slack_ns,0.066704
bfw_r23,synth_cells,56248
bfw_r23,timed_endpoints,64513
bfw_r23,wire_length_um,5.48967e+06
