# floorplan; the height keeps D2 above D1: the input band, D0, the gap, D1 and a halo (503.94 um) under D2, F1,
# the channel and E1 (736.51 um)
set target_utilization 0.57
set target_aspect 2.0
set min_aspect 1.7
set max_aspect 2.1
set min_core_height 1240.45
set max_die_area 2878000.0
set outline_file flow/compact/outline.tcl

# placement; at 0.68 the placed netlist of release 1.7 filled the channel between E1 and F1 to 76%, against 69%
# at 0.69
set placement_density 0.69
set region_density_limit 0.75

# power grid
set feed_points signoff/ifc_compact_sources.toml

# macros: D2 stands above D1, so that the routes between the south band and the rest of the core pass east of
# D1 and not only through the slot between S and D1, which carries routes alone
set input_band_height 200.0
set passage_macros {D0 D1}
set passage_rows_removed 1
set channel_shares {F1 0.0 H 1.0}

# spares: the tie cells that repair adds along F0's pin edge stood up to 160 um from a cluster, so the clusters
# also reach the macros' pin edges
set spare_cover_pin_edges 1
