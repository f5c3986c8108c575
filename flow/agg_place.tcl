set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top

proc net_flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm isInputSignal]} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

proc pin_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "flow: port $name has no net"
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "flow: [$inst getName] drives nothing"
  }
  return $net
}

# both stages of each bit, by their connections
set first_stage {}
set second_stage {}
for {set bit 0} {$bit < 144} {incr bit} {
  set first [net_flop_loads [pin_net "agg_in\[$bit\]"]]
  if {[llength $first] != 1} {
    error "flow: agg_in\[$bit\] reaches [llength $first] flip-flops"
  }
  set second [net_flop_loads [output_net $first]]
  if {[llength $second] != 1} {
    error "flow: the first stage of bit $bit reaches [llength $second] flip-flops"
  }
  if {[output_net $second] ne [pin_net "agg_out\[$bit\]"]} {
    error "flow: the second stage of bit $bit does not drive agg_out\[$bit\]"
  }
  lappend first_stage $first
  lappend second_stage $second
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "flow: no row at [microns $x] [microns $y]"
}

# bits rise with the pins, one row to as many bits as its height holds at the pin pitch
proc place_array {flops left} {
  global agg_rows agg_column_spacing bus_corridor_centre
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set flop_width [[[lindex $flops 0] getMaster] getWidth]
  set column_pitch [expr {int(ceil($flop_width * $agg_column_spacing / $site_width)) * $site_width}]
  set rows_bottom [expr {int(round(([dbu $bus_corridor_centre] - $agg_rows * $row_height / 2.0) / $row_height)) * $row_height}]
  set left [expr {int(round([dbu $left] / double($site_width))) * $site_width}]
  set columns [expr {[llength $flops] / $agg_rows}]
  set bit 0
  foreach flop $flops {
    set x [expr {$left + ($bit % $columns) * $column_pitch}]
    set y [expr {$rows_bottom + ($bit / $columns) * $row_height}]
    set row [row_at $x $y]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr bit
  }
}

set array_width [expr {(144 / $agg_rows) * $agg_column_spacing * \
  [microns [[[lindex $first_stage 0] getMaster] getWidth]]}]
place_array $first_stage [expr {($core_left + $core_right - $array_width) / 2.0 + $agg_first_stage_offset}]
place_array $second_stage [expr {$core_left + $agg_west_offset}]
puts "flow: 144 first-stage and 144 second-stage bus flip-flops placed"
