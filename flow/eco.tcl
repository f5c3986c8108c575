source flow/common.tcl

# the finished database is kept as it was, and the stage's result replaces it only where timing misses
set finished [stage_file final 12_finished.odb]
file copy -force [stage_file final 12_final.odb] $finished

set ::clock_tree_built 1
load_scenes final 12_finished.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the routed wires extracted at each corner, as the final report reads them
read_corner_parasitics eco
set misses 0
foreach scene [scenes] {
  set setup [worst_slack -scene $scene -max]
  set hold [worst_slack -scene $scene -min]
  puts [format "flow: %s before the ECO, setup wns %.3f ns, hold wns %.3f ns" $scene $setup $hold]
  if {$setup < $eco_setup_margin || $hold < 0.0} {
    incr misses
  }
}
if {$misses == 0} {
  puts "flow: no scene misses, the ECO changes nothing"
  exit
}

# repairs on the routed layout: fill out, cells changed and placed, touched nets routed again, fill back
remove_fillers
global_route -start_incremental {*}$global_route_options

# a stage slower than the limit on a failing path drives a long wire, which the repairs below leave alone:
# a buffer halfway to the path's load splits it
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffered 0
foreach scene [scenes] {
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 100 \
      -endpoint_path_count 1 -scene $scene] {
    set points [get_property $path points]
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
      set input [lindex $points $index-1]
      set output [lindex $points $index]
      set load [lindex $points $index+1]
      set delay [expr {[get_property $output arrival] - [get_property $input arrival]}]
      if {[get_property [get_property $output pin] direction] ne "output" || $delay < $eco_stage_limit} {
        continue
      }
      lassign [pin_location [get_property $output pin]] x0 y0
      lassign [pin_location [get_property $load pin]] x1 y1
      set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins [list [get_property $load pin]] \
        -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -buffer_name eco_buffer -net_name eco_net]
      puts [format "flow: %s, %.3f ns from %s, buffered before %s" $scene $delay \
        [get_full_name [get_property $output pin]] [get_full_name [get_property $load pin]]]
      incr buffered
    }
  }
}
puts "flow: $buffered slow stages buffered"

repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental {*}$global_route_options
detailed_route -output_drc [stage_file final drc_eco.rpt] -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1 {*}$route_options
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers [stage_file final drc.rpt]
drt::check_drc -output_file $markers
set channel [open $markers]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file [stage_file final antenna.rpt]]
puts "flow: $violations router violations and $antennas antenna violations after the ECO"

save_stage final 12_final.odb
write_def [stage_file final ifc.def]
write_verilog [stage_file final ifc.v]
write_verilog -include_pwr_gnd [stage_file final ifc_power.v]

read_corner_parasitics eco
foreach scene [scenes] {
  puts [format "flow: %s after the ECO, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
