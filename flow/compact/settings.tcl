# compact derivative: the final revision's function in an outline 8 % smaller

# floorplan; the height keeps D2 above D1: the input band, D0, the gap, D1 and a halo (503.94 um) under D2, F1,
# the channel and E1 (736.51 um)
set target_utilization 0.57
set target_aspect 2.0
set min_aspect 1.7
set max_aspect 2.1
set min_core_height 1240.45
set max_die_area 2878000.0
set outline_file flow/compact/outline.tcl

# placement
set placement_density 0.68
set region_density_limit 0.75

# power grid
set feed_points signoff/ifc_compact_sources.toml

# macros: D2 stands above D1, so that the routes between the south band and the rest of the core pass east of
# D1 and not only through the slot between S and D1, which carries routes alone. The stack of D0 and D1 stands
# 20 um east of the strip's centre, which widens that slot to 130 um and leaves 107 um between D0 and H and 90 um
# between D1 and D2, where the routes between the input band, the channel under D2 and the strip turn
set input_band_height 200.0
set centre_stack_offset 0.0
set passage_macros {D0 D1}
set channel_shares {F1 0.0 H 1.0 F0 0.0 T 1.0}
