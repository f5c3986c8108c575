source flow/common.tcl

# the globally routed placement as DEF, for the congestion picture
read_db [stage_file route 9_global_route.odb]
write_def [stage_file route ifc_global_route.def]

# usage above the reserved capacity in each routing layer, from the gcell grid that the global route saved
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set channel [open [stage_file route congestion_layers.rpt] w]
puts $channel [format "%-8s %10s %10s %10s %14s" layer "gcells over" "tracks over" "most over" "over by 5 or more"]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $bottom_routing_layer] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]} {
    lappend layers $layer
  }
}
foreach layer $layers {
  set over 0
  set tracks 0
  set most 0
  set five 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} {
        incr over
        set tracks [expr {$tracks + $excess}]
        set most [expr {max($most, $excess)}]
        if {$excess >= 5} {
          incr five
        }
      }
    }
  }
  puts $channel [format "%-8s %10d %10g %10g %14d" [$layer getName] $over $tracks $most $five]
  puts [format "flow: %s %d gcells over the reserved capacity by %g tracks, at most %g, %d by five or more" [$layer getName] $over $tracks $most $five]
}
close $channel
