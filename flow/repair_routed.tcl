source flow/common.tcl

set ::clock_tree_built 1
load_scenes route 10_routed.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the routed wires, extracted and read at each corner
read_corner_parasitics route
foreach scene [scenes] {
  puts [format "flow: %s routed, setup wns %.3f ns, hold wns %.3f ns" $scene \
    [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}

# repairs, then the touched nets are routed again
global_route -start_incremental {*}$global_route_options
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental {*}$global_route_options
detailed_route -output_drc [stage_file route drc_repaired.rpt] -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1 {*}$route_options

# saved ahead of the extraction, which would drop the router's patches
save_stage route 11_repaired.odb

read_corner_parasitics route
foreach scene [scenes] {
  puts [format "flow: %s repaired, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
