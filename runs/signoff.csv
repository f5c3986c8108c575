name,figure,value
ifc,bench_latency_cycles,1525
ifc,bench_transform_cycles,512
ifc,cell_area_um2,1.00199e+06
ifc,core_area_um2,3.12828e+06
ifc,die_area_um2,3.12828e+06
ifc,excepted_endpoints,2052
ifc,exceptions,12
ifc,hold_slack_ns,0.139549
ifc,max_delays_ns,8.138
ifc,period_ns,8.138
ifc,power_mw,37.6651
ifc,setup_slack_ns,0.496038
ifc,synth_cells,47064
ifc,timed_endpoints,44328
ifc,wire_length_um,4.16167e+06
ifc_final,bench_latency_cycles,1526
ifc_final,bench_transform_cycles,512
ifc_final,cell_area_um2,1.01442e+06
ifc_final,core_area_um2,3.12828e+06
ifc_final,die_area_um2,3.12828e+06
ifc_final,excepted_endpoints,2096
ifc_final,exceptions,12
ifc_final,hold_slack_ns,0.13715
ifc_final,max_delays_ns,8.138
ifc_final,period_ns,8.138
ifc_final,power_mw,38.3043
ifc_final,setup_slack_ns,0.559873
ifc_final,synth_cells,47794
ifc_final,timed_endpoints,44578
ifc_final,wire_length_um,4.26574e+06
