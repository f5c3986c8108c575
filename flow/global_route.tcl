source flow/common.tcl

set ::clock_tree_built 1
load_scenes cts 8_cts.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [stage_file route congestion.rpt] {*}$global_route_options
estimate_parasitics -global_routing
foreach scene [scenes] {
  puts [format "flow: %s at global route, setup wns %.3f ns, hold wns %.3f ns" $scene \
    [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}

# antennas, then timing on the routed estimate
repair_antennas $antenna_diode -ratio_margin $antenna_margin
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# the repaired placement routed afresh, so that the overflow is judged again
global_route -congestion_report_file [stage_file route congestion_repaired.rpt] {*}$global_route_options
estimate_parasitics -global_routing
set antennas [check_antennas -report_file [stage_file route antenna.rpt]]

foreach scene [scenes] {
  puts [format "flow: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
puts "flow: $antennas antenna violations after global route"

save_stage route 9_global_route.odb
