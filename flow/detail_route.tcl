source flow/common.tcl

set ::clock_tree_built 1
load_scenes route 9_global_route.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

detailed_route -output_drc [stage_file route drc.rpt] -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1 {*}$route_options
set antennas [check_antennas -report_file [stage_file route antenna_routed.rpt]]
puts "flow: $antennas antenna violations after detailed route"

save_stage route 10_routed.odb
