source flow/common.tcl

load_stage floorplan 4_grid.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set_dont_use $dont_use_cells

# room for routes is judged against the tracks that the global route keeps
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/agg_place.tcl

# a first placement gives the locations that the chains are stitched by
global_placement -density $placement_density
source flow/scan_stitch.tcl

save_stage place 5_global.odb
write_def [stage_file place ifc_global.def]
