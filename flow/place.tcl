source flow/common.tcl

load_stage place 5_global.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set_dont_use $dont_use_cells

# room for routes is judged against the tracks that the global route keeps
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/spares.tcl

# the timing-driven spreading keeps none of its own buffers, because it kept about 4,700, mostly single
# buffers and inverters, and the layout without them draws 0.6 mW less; the repairs below add what timing needs
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $placement_density
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

save_stage place 6_placed.odb
write_def [stage_file place ifc_placed.def]
write_verilog [stage_file place ifc_placed.v]
