name,figure,value
ifc,bench_latency_cycles,1525
ifc,bench_transform_cycles,512
ifc,cell_area_um2,1.06369e+06
ifc,core_area_um2,3.12828e+06
ifc,die_area_um2,3.12828e+06
ifc,excepted_endpoints,2048
ifc,exceptions,12
ifc,hold_slack_ns,0.125615
ifc,max_delays_ns,8.138
ifc,period_ns,8.138
ifc,power_mw,31.9074
ifc,setup_slack_ns,0.239821
ifc,synth_cells,44954
ifc,timed_endpoints,47474
ifc,wire_length_um,4.16002e+06
ifc_compact,bench_latency_cycles,1526
ifc_compact,bench_transform_cycles,512
ifc_compact,cell_area_um2,1.07517e+06
ifc_compact,core_area_um2,2.87366e+06
ifc_compact,die_area_um2,2.87366e+06
ifc_compact,excepted_endpoints,2150
ifc_compact,exceptions,12
ifc_compact,hold_slack_ns,0.099669
ifc_compact,max_delays_ns,8.138
ifc_compact,period_ns,8.138
ifc_compact,power_mw,31.8158
ifc_compact,setup_slack_ns,0.222278
ifc_compact,synth_cells,45799
ifc_compact,timed_endpoints,47766
ifc_compact,wire_length_um,3.97034e+06
ifc_fast,bench_latency_cycles,1526
ifc_fast,bench_transform_cycles,512
ifc_fast,cell_area_um2,1.07482e+06
ifc_fast,core_area_um2,3.12828e+06
ifc_fast,die_area_um2,3.12828e+06
ifc_fast,excepted_endpoints,2148
ifc_fast,exceptions,12
ifc_fast,hold_slack_ns,0.121878
ifc_fast,max_delays_ns,7.233
ifc_fast,period_ns,7.233
ifc_fast,power_mw,33.264
ifc_fast,setup_slack_ns,0.242957
ifc_fast,synth_cells,46278
ifc_fast,timed_endpoints,47768
ifc_fast,wire_length_um,4.16916e+06
ifc_final,bench_latency_cycles,1526
ifc_final,bench_transform_cycles,512
ifc_final,cell_area_um2,1.07931e+06
ifc_final,core_area_um2,3.12828e+06
ifc_final,die_area_um2,3.12828e+06
ifc_final,excepted_endpoints,2112
ifc_final,exceptions,12
ifc_final,hold_slack_ns,0.117791
ifc_final,max_delays_ns,8.138
ifc_final,period_ns,8.138
ifc_final,power_mw,32.0836
ifc_final,setup_slack_ns,0.282039
ifc_final,synth_cells,45962
ifc_final,timed_endpoints,47747
ifc_final,wire_length_um,4.17946e+06
ifc_final_m1,bench_latency_cycles,1526
ifc_final_m1,bench_transform_cycles,512
ifc_final_m1,cell_area_um2,1.0777e+06
ifc_final_m1,core_area_um2,3.12828e+06
ifc_final_m1,die_area_um2,3.12828e+06
ifc_final_m1,excepted_endpoints,2122
ifc_final_m1,exceptions,12
ifc_final_m1,hold_slack_ns,0.129637
ifc_final_m1,max_delays_ns,8.138
ifc_final_m1,period_ns,8.138
ifc_final_m1,power_mw,31.5936
ifc_final_m1,setup_slack_ns,0.40535
ifc_final_m1,synth_cells,45908
ifc_final_m1,timed_endpoints,47766
ifc_final_m1,wire_length_um,4.18567e+06
ifc_final_m2,bench_latency_cycles,1526
ifc_final_m2,bench_transform_cycles,512
ifc_final_m2,cell_area_um2,1.07909e+06
ifc_final_m2,core_area_um2,3.12828e+06
ifc_final_m2,die_area_um2,3.12828e+06
ifc_final_m2,excepted_endpoints,2156
ifc_final_m2,exceptions,12
ifc_final_m2,hold_slack_ns,0.129626
ifc_final_m2,max_delays_ns,8.138
ifc_final_m2,period_ns,8.138
ifc_final_m2,power_mw,31.789
ifc_final_m2,setup_slack_ns,0.154733
ifc_final_m2,synth_cells,45983
ifc_final_m2,timed_endpoints,47768
ifc_final_m2,wire_length_um,4.2797e+06
