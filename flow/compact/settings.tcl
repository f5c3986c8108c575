# compact derivative: the final revision's function in an outline 8 % smaller

# floorplan
set target_utilization 0.57
set target_aspect 2.0
set min_aspect 1.7
set max_aspect 2.1
set min_core_height 0.0
set max_die_area 2878000.0
set outline_file flow/compact/outline.tcl

# placement
set placement_density 0.68
set region_density_limit 0.75

# power grid
set feed_points signoff/ifc_compact_sources.toml
