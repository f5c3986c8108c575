name,figure,value
ifc,bench_latency_cycles,1525
ifc,bench_transform_cycles,512
ifc,cell_area_um2,1.06254e+06
ifc,core_area_um2,3.12828e+06
ifc,die_area_um2,3.12828e+06
ifc,excepted_endpoints,2048
ifc,exceptions,12
ifc,hold_slack_ns,0.116739
ifc,max_delays_ns,8.138
ifc,period_ns,8.138
ifc,power_mw,31.6919
ifc,setup_slack_ns,0.175846
ifc,synth_cells,45072
ifc,timed_endpoints,47459
ifc,wire_length_um,4.08358e+06
ifc_compact,bench_latency_cycles,1526
ifc_compact,bench_transform_cycles,512
ifc_compact,cell_area_um2,1.07266e+06
ifc_compact,core_area_um2,2.87366e+06
ifc_compact,die_area_um2,2.87366e+06
ifc_compact,excepted_endpoints,2086
ifc_compact,exceptions,12
ifc_compact,hold_slack_ns,0.135842
ifc_compact,max_delays_ns,8.138
ifc_compact,period_ns,8.138
ifc_compact,power_mw,31.898
ifc_compact,setup_slack_ns,0.184829
ifc_compact,synth_cells,45932
ifc_compact,timed_endpoints,47739
ifc_compact,wire_length_um,4.05022e+06
ifc_fast,bench_latency_cycles,1526
ifc_fast,bench_transform_cycles,512
ifc_fast,cell_area_um2,1.07611e+06
ifc_fast,core_area_um2,3.12828e+06
ifc_fast,die_area_um2,3.12828e+06
ifc_fast,excepted_endpoints,2128
ifc_fast,exceptions,12
ifc_fast,hold_slack_ns,0.121571
ifc_fast,max_delays_ns,7.233
ifc_fast,period_ns,7.233
ifc_fast,power_mw,33.8343
ifc_fast,setup_slack_ns,0.1629
ifc_fast,synth_cells,46332
ifc_fast,timed_endpoints,47765
ifc_fast,wire_length_um,4.19591e+06
ifc_final,bench_latency_cycles,1526
ifc_final,bench_transform_cycles,512
ifc_final,cell_area_um2,1.07651e+06
ifc_final,core_area_um2,3.12828e+06
ifc_final,die_area_um2,3.12828e+06
ifc_final,excepted_endpoints,2124
ifc_final,exceptions,12
ifc_final,hold_slack_ns,0.126991
ifc_final,max_delays_ns,8.138
ifc_final,period_ns,8.138
ifc_final,power_mw,31.8527
ifc_final,setup_slack_ns,0.212338
ifc_final,synth_cells,45868
ifc_final,timed_endpoints,47744
ifc_final,wire_length_um,4.19713e+06
ifc_final_m1,bench_latency_cycles,1526
ifc_final_m1,bench_transform_cycles,512
ifc_final_m1,cell_area_um2,1.07651e+06
ifc_final_m1,core_area_um2,3.12828e+06
ifc_final_m1,die_area_um2,3.12828e+06
ifc_final_m1,excepted_endpoints,2126
ifc_final_m1,exceptions,12
ifc_final_m1,hold_slack_ns,0.127
ifc_final_m1,max_delays_ns,8.138
ifc_final_m1,period_ns,8.138
ifc_final_m1,power_mw,31.8568
ifc_final_m1,setup_slack_ns,0.212336
ifc_final_m1,synth_cells,45882
ifc_final_m1,timed_endpoints,47750
ifc_final_m1,wire_length_um,4.19789e+06
ifc_final_m2,bench_latency_cycles,1526
ifc_final_m2,bench_transform_cycles,512
ifc_final_m2,cell_area_um2,1.07651e+06
ifc_final_m2,core_area_um2,3.12828e+06
ifc_final_m2,die_area_um2,3.12828e+06
ifc_final_m2,excepted_endpoints,2134
ifc_final_m2,exceptions,12
ifc_final_m2,hold_slack_ns,0.127001
ifc_final_m2,max_delays_ns,8.138
ifc_final_m2,period_ns,8.138
ifc_final_m2,power_mw,31.8627
ifc_final_m2,setup_slack_ns,0.212338
ifc_final_m2,synth_cells,45975
ifc_final_m2,timed_endpoints,47774
ifc_final_m2,wire_length_um,4.20228e+06
