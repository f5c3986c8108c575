name,figure,value
ifc,bench_latency_cycles,1525
ifc,bench_transform_cycles,512
ifc,cell_area_um2,1.03188e+06
ifc,core_area_um2,3.12828e+06
ifc,die_area_um2,3.12828e+06
ifc,excepted_endpoints,2056
ifc,exceptions,12
ifc,hold_slack_ns,0.088542
ifc,max_delays_ns,8.138
ifc,period_ns,8.138
ifc,power_mw,31.4739
ifc,setup_slack_ns,0.309943
ifc,synth_cells,45072
ifc,timed_endpoints,47459
ifc,wire_length_um,4.49078e+06
ifc_final,bench_latency_cycles,1526
ifc_final,bench_transform_cycles,512
ifc_final,cell_area_um2,1.0472e+06
ifc_final,core_area_um2,3.12828e+06
ifc_final,die_area_um2,3.12828e+06
ifc_final,excepted_endpoints,2124
ifc_final,exceptions,12
ifc_final,hold_slack_ns,0.128525
ifc_final,max_delays_ns,8.138
ifc_final,period_ns,8.138
ifc_final,power_mw,31.4775
ifc_final,setup_slack_ns,0.463431
ifc_final,synth_cells,45868
ifc_final,timed_endpoints,47744
ifc_final,wire_length_um,4.55289e+06
