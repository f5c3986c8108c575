name,figure,value
ifc,bench_latency_cycles,1525
ifc,bench_transform_cycles,512
ifc,cell_area_um2,997976
ifc,core_area_um2,3.12828e+06
ifc,die_area_um2,3.12828e+06
ifc,excepted_endpoints,2052
ifc,exceptions,12
ifc,hold_slack_ns,0.128057
ifc,max_delays_ns,8.138
ifc,period_ns,8.138
ifc,power_mw,37.6055
ifc,setup_slack_ns,0.490153
ifc,synth_cells,47064
ifc,timed_endpoints,44328
ifc,wire_length_um,4.15472e+06
