source flow/settings.tcl

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failed 0

proc report {name faults detail} {
  global failed
  if {[llength $faults] == 0} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail; [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
    set failed 1
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# area of the union of rectangles within a region, on the grid of their edges
proc covered_area {region boxes} {
  lassign $region rx0 ry0 rx1 ry1
  set xs [list $rx0 $rx1]
  set ys [list $ry0 $ry1]
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $rx0)}]
    set y0 [expr {max($y0, $ry0)}]
    set x1 [expr {min($x1, $rx1)}]
    set y1 [expr {min($y1, $ry1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# macros by master and instance path
set macros {}
set faults {}
foreach {name instance master column orientation} $macro_table {
  set pattern "^[string map {. {[./]}} $instance]\[./\]"
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    lappend faults "$name matches [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  dict set macros $name [list $inst $column $orientation [box_um [$inst getBBox]]]
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
if {$block_count != [dict size $macros]} {
  lappend faults "$block_count macros in the layout, [dict size $macros] in the plan"
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
dict for {name entry} $macros {
  lassign $entry inst column orientation box
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    lappend faults "$name outside the core"
  }
  if {[[$inst getBBox] xMin] % $grid || [[$inst getBBox] yMin] % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name not fixed"
  }
  dict for {other other_entry} $macros {
    if {$other ne $name && [overlap_area $box [lindex $other_entry 3]] > 0} {
      lappend faults "$name overlaps $other"
    }
  }
}
report "macros inside the core" $faults "[dict size $macros] macros found by master and instance path"

# orientation
set faults {}
dict for {name entry} $macros {
  lassign $entry inst column orientation
  if {[$inst getOrient] ne $orientation} {
    lappend faults "$name is [$inst getOrient], not $orientation"
  }
}
report orientation $faults "R0 and MX as planned, no rotation"

# columns: flush with the core edges, tiers in order, gaps by the edges that face
set faults {}
set column_inner {west 0.0 east 1e30}
set stack_height 0.0
foreach column {west east} {
  set members {}
  foreach {name instance master macro_column orientation} $macro_table {
    if {$macro_column eq $column && [dict exists $macros $name]} {
      lappend members $name
    }
  }
  set widest 0.0
  foreach name $members {
    lassign [lindex [dict get $macros $name] 3] x0 y0 x1 y1
    set widest [expr {max($widest, $x1 - $x0)}]
  }
  set inner [expr {$column eq "west" ? $core_left + $widest : $core_right - $widest}]
  dict set column_inner $column $inner
  foreach name $members {
    lassign [lindex [dict get $macros $name] 3] x0 y0 x1 y1
    set outer_flush [expr {$column eq "west" ? abs($x0 - $core_left) < 0.01 : abs($x1 - $core_right) < 0.01}]
    set inner_flush [expr {$column eq "west" ? abs($x1 - $inner) < 0.01 : abs($x0 - $inner) < 0.01}]
    if {!$outer_flush && !$inner_flush} {
      lappend faults "$name stands flush with neither side of the $column column"
    }
  }
  lassign [lindex [dict get $macros [lindex $members 0]] 3] x0 y0 x1 top
  lassign [lindex [dict get $macros [lindex $members end]] 3] x0 bottom x1 y1
  if {abs($top - $core_top) > 0.01 || abs($bottom - $core_bottom) > 0.01} {
    lappend faults "$column column not flush with the north and south edges"
  }
  set used 0.0
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set upper [lindex $members $index]
    set lower [lindex $members $index+1]
    set upper_entry [dict get $macros $upper]
    set lower_entry [dict get $macros $lower]
    set gap [expr {[lindex $upper_entry 3 1] - [lindex $lower_entry 3 3]}]
    if {[lindex $upper_entry 2] eq "MX" && [lindex $lower_entry 2] eq "R0"} {
      if {abs($gap - $back_to_back_gap) > 0.01} {
        lappend faults "$upper and $lower back to back at [format %.2f $gap] um"
      }
      set used [expr {$used + $gap}]
    } else {
      if {$gap < $min_pin_channel - 0.01} {
        lappend faults "$upper and $lower [format %.2f $gap] um apart, under $min_pin_channel"
      }
      set used [expr {$used + $min_pin_channel}]
    }
  }
  foreach name $members {
    lassign [lindex [dict get $macros $name] 3] x0 y0 x1 y1
    set used [expr {$used + $y1 - $y0}]
  }
  set stack_height [expr {max($stack_height, $used)}]
}
set centre_left [dict get $column_inner west]
set centre_right [dict get $column_inner east]
foreach {name instance master column orientation} $macro_table {
  if {$column eq "centre" && [dict exists $macros $name]} {
    lassign [lindex [dict get $macros $name] 3] x0 y0 x1 y1
    if {$x0 < $centre_left + $macro_halo - 0.01 || $x1 > $centre_right - $macro_halo + 0.01} {
      lappend faults "$name leaves the centre strip with its halo"
    }
  }
}
report "macro columns" $faults [format "west and east columns flush, tallest stack %.2f um, centre strip %.2f to %.2f um" \
  $stack_height $centre_left $centre_right]

# outline
set faults {}
set aspect [expr {$core_width / $core_height}]
if {$aspect < $min_aspect || $aspect > $max_aspect} {
  lappend faults "aspect [format %.3f $aspect]"
}
if {$core_height < max($min_core_height, $stack_height) - 0.01} {
  lappend faults "core height $core_height under [expr {max($min_core_height, $stack_height)}] um"
}
report outline $faults [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# keep-outs: 20 um on the free edges, the smaller keep-out along the pin edge
set keepouts {}
dict for {name entry} $macros {
  lassign $entry inst column orientation box
  lassign $box x0 y0 x1 y1
  set pins_up [expr {$orientation eq "MX"}]
  lappend keepouts [list $name [list [expr {$x0 - $macro_halo}] \
    [expr {$y0 - ($pins_up ? $macro_halo : $pin_edge_keepout)}] [expr {$x1 + $macro_halo}] \
    [expr {$y1 + ($pins_up ? $pin_edge_keepout : $macro_halo)}]]]
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
}
set faults {}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap_area $box [lindex $keepout 1]] > 1e-6} {
      lappend faults "[plain [$inst getName]] in the keep-out of [lindex $keepout 0]"
    }
  }
}
report halos $faults "[llength $cells] cells against $macro_halo um halos and $pin_edge_keepout um along pin edges"

# utilization: cells of the synthesized netlist, in their scan form, over the core outside the macros
set channel [open $::env(CHECK_NETLIST)]
set netlist_cells {}
foreach {match name} [regexp -all -inline -line {^\s+sg13g2_\w+\s+(\\\S+|\S+)\s*\(} [read $channel]] {
  dict set netlist_cells [string trimleft $name \\] 1
}
close $channel
set cell_area 0.0
set base_count 0
foreach inst $cells {
  if {[dict exists $netlist_cells [plain [$inst getName]]]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    incr base_count
  }
}
set macro_area 0.0
dict for {name entry} $macros {
  lassign [lindex $entry 3] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
set faults {}
if {abs($utilization - 100.0 * $target_utilization) > 100.0 * $utilization_tolerance} {
  lappend faults [format "%.2f %%" $utilization]
}
report utilization $faults [format "%.2f %% from %d cells of the netlist, %.0f um2 over %.0f um2" \
  $utilization $base_count $cell_area [expr {$core_width * $core_height - $macro_area}]]

# regions: centre strip, the channels of each column and the free part of a tier
set regions [list centre [list $centre_left $core_bottom $centre_right $core_top]]
foreach column {west east} {
  set members {}
  foreach {name instance master macro_column orientation} $macro_table {
    if {$macro_column eq $column && [dict exists $macros $name]} {
      lappend members $name
    }
  }
  set x0 [expr {$column eq "west" ? $core_left : $centre_right}]
  set x1 [expr {$column eq "west" ? $centre_left : $core_right}]
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set upper [lindex $members $index]
    set lower [lindex $members $index+1]
    set top [lindex [dict get $macros $upper] 3 1]
    set bottom [lindex [dict get $macros $lower] 3 3]
    if {$top - $bottom > $back_to_back_gap + 0.01} {
      lappend regions "channel $upper-$lower" [list $x0 $bottom $x1 $top]
    }
  }
  foreach name $members {
    lassign [lindex [dict get $macros $name] 3] mx0 my0 mx1 my1
    if {$mx0 - $x0 > 2 * $macro_halo} {
      lappend regions "beside $name" [list $x0 $my0 $mx0 $my1]
    }
    if {$x1 - $mx1 > 2 * $macro_halo} {
      lappend regions "beside $name" [list $mx1 $my0 $x1 $my1]
    }
  }
}
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [box_um [$blockage getBBox]]
}
dict for {name entry} $macros {
  lappend blocked [lindex $entry 3]
}
set faults {}
set densities {}
foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [covered_area $region $blocked]}]
  set area 0.0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    set cx [expr {($cx0 + $cx1) / 2.0}]
    set cy [expr {($cy0 + $cy1) / 2.0}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set area [expr {$area + ($cx1 - $cx0) * ($cy1 - $cy0)}]
    }
  }
  set density [expr {$free > 0 ? 100.0 * $area / $free : 0.0}]
  lappend densities [format "%s %.1f %%" $name $density]
  if {$density > 100.0 * $region_density_limit} {
    lappend faults [format "%s at %.1f %%" $name $density]
  }
}
report "region density" $faults [join $densities ", "]

# pins by edge; the bus bits at one height on both edges, inside the corridor
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [box_um $box]]
    }
  }
  return {}
}
set faults {}
set layer_faults {}
set routing_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] eq $bottom_routing_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
  if {[$layer getName] eq $top_routing_layer} {
    set inside 0
  }
}
set corridor_bottom [expr {$bus_corridor_centre - $bus_corridor_height / 2.0}]
set corridor_top [expr {$bus_corridor_centre + $bus_corridor_height / 2.0}]
set heights {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set shape [pin_box $bterm]
  if {$shape eq ""} {
    lappend faults "$name has no shape"
    continue
  }
  lassign $shape layer box
  lassign $box x0 y0 x1 y1
  if {$layer ni $routing_layers} {
    lappend layer_faults "$name on $layer"
  }
  set edges {}
  if {abs($y0 - $core_bottom) < 0.01} { lappend edges south }
  if {abs($y1 - $core_top) < 0.01} { lappend edges north }
  if {abs($x1 - $core_right) < 0.01} { lappend edges east }
  if {abs($x0 - $core_left) < 0.01} { lappend edges west }
  switch -glob $name {
    egress_* { set side north }
    agg_in* { set side east }
    agg_out* { set side west }
    default { set side south }
  }
  if {$edges ne $side} {
    lappend faults "$name on [expr {$edges eq {} ? {no edge} : $edges}], not $side"
    continue
  }
  if {$side in {north south} && ($x0 < $centre_left || $x1 > $centre_right)} {
    lappend faults "$name outside the centre strip"
  }
  if {$side in {east west}} {
    set y [expr {($y0 + $y1) / 2.0}]
    if {$y < $corridor_bottom || $y > $corridor_top} {
      lappend faults "$name outside the bus corridor"
    }
    regexp {\[(\d+)\]} $name match bit
    dict lappend heights $bit $y
  }
}
dict for {bit ys} $heights {
  if {[llength $ys] != 2 || abs([lindex $ys 0] - [lindex $ys 1]) > 0.001} {
    lappend faults "bus bit $bit at heights $ys"
  }
}
report "pin sides" $faults "$pin_count pins: DDC, ring, clocks, resets and test south, egress north, agg_in east, agg_out west"

# routing layers
if {$bottom_routing_layer ne "Metal1" || $top_routing_layer ne "Metal5"} {
  lappend layer_faults "flow routes on $bottom_routing_layer to $top_routing_layer"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer ni $routing_layers} {
    lappend layer_faults "tracks on $layer"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getGeometry] {
    if {[[$shape getTechLayer] getName] ni $routing_layers} {
      lappend layer_faults "[plain [$net getName]] wired on [[$shape getTechLayer] getName]"
      break
    }
  }
}
report "routing layers" $layer_faults "signals, pins and tracks on [join $routing_layers {, }]"

# loads of a net on pins of this name, through buffers, delay cells and inverters, each with the number of
# inversions; hold repair puts delay cells on the chains where a flip-flop's output also serves logic
proc repeater_output {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] match kind]} {
    return {}
  }
  set net [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
  return [list $net [expr {$kind eq "inv"}]]
}
proc loads_through {net pin masters depth {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] getName] in $masters} {
      lappend found [list $inst $inversions]
    } elseif {$depth > 0 && [$iterm isInputSignal] && [set next [repeater_output $inst]] ne ""} {
      lassign $next out inverts
      if {$out ne "NULL"} {
        lappend found {*}[loads_through $out $pin $masters [expr {$depth - 1}] [expr {$inversions + $inverts}]]
      }
    }
  }
  return $found
}
proc reaches_port {net port depth {inversions 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list $inversions]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [set next [repeater_output $inst]] ne ""} {
      lassign $next out inverts
      if {$out ne "NULL"} {
        set reached [reaches_port $out $port [expr {$depth - 1}] [expr {$inversions + $inverts}]]
        if {$reached ne ""} {
          return $reached
        }
      }
    }
  }
  return {}
}
set scan_masters [dict values $scan_cell_map]

# bus stages: the first at the centre of the block, the second beside agg_out in the west tier's free part
set faults {}
set centre_x [expr {($core_left + $core_right) / 2.0}]
for {set bit 0} {$bit < 144} {incr bit} {
  set first [loads_through [[$block findBTerm "agg_in\[$bit\]"] getNet] D $scan_masters 6]
  if {[llength $first] != 1} {
    lappend faults "agg_in\[$bit\] reaches [llength $first] flip-flops"
    continue
  }
  set first [lindex $first 0 0]
  set second [loads_through [[$first findITerm Q] getNet] D $scan_masters 6]
  if {[llength $second] != 1} {
    lappend faults "bit $bit has [llength $second] second stages"
    continue
  }
  set second [lindex $second 0 0]
  lassign [box_um [$first getBBox]] x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2.0 - $centre_x) > 0.1 * $core_width} {
    lappend faults "first stage of bit $bit at x [format %.1f $x0]"
  }
  lassign [box_um [$second getBBox]] x0 y0 x1 y1
  if {$x0 > $core_left + 0.25 * $core_width || $y1 > $corridor_top + $bus_corridor_height} {
    lappend faults "second stage of bit $bit at [format %.1f $x0] [format %.1f $y0]"
  }
}
report "bus stages" $faults "144 first stages near the centre line, 144 second stages by the west edge"

# scan chains, traced through the netlist and held to the order that the flow wrote
set faults {}
set flops {}
set stitched {}
# spare flip-flops stay off the chains, with their scan pins tied; the spare check judges them
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
    dict set flops [plain [$inst getName]] $inst
  }
}
set written {}
set channel [open $::env(CHECK_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  dict lappend written $chain $name
}
close $channel
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set traced {}
  while {1} {
    set next [loads_through $net SCD $scan_masters 40]
    if {[llength $next] == 0} {
      set reached [reaches_port $net "scan_out\[$chain\]" 40]
      if {$reached eq ""} {
        lappend faults "chain $chain stops after [llength $traced] flip-flops short of scan_out\[$chain\]"
      } elseif {$reached % 2} {
        lappend faults "chain $chain inverts into scan_out\[$chain\]"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend faults "chain $chain branches after [llength $traced] flip-flops"
      break
    }
    lassign [lindex $next 0] flop inversions
    set name [plain [$flop getName]]
    if {$inversions % 2} {
      lappend faults "chain $chain inverts into $name"
    }
    if {![dict exists $flops $name] || [dict exists $stitched $name]} {
      lappend faults "chain $chain meets $name twice or off the scan cells"
      break
    }
    dict set stitched $name $chain
    lappend traced $name
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name drives nothing"
      break
    }
  }
  lappend lengths [llength $traced]
  if {![dict exists $written $chain] || [dict get $written $chain] ne $traced} {
    lappend faults "chain $chain differs from the order file"
  }
  if {[llength $traced] > 0 && [regexp $sync_first_stage_regexp [lindex $traced end]]} {
    lappend faults "chain $chain ends on the synchronizer stage [lindex $traced end]"
  }
  for {set index 0} {$index < [llength $traced]} {incr index} {
    set name [lindex $traced $index]
    if {[regexp $sync_first_stage_regexp $name]} {
      set seconds [loads_through [[[dict get $flops $name] findITerm Q] getNet] D $scan_masters 40]
      if {[llength $seconds] != 1 || [plain [[lindex $seconds 0 0] getName]] ne [lindex $traced $index+1]} {
        lappend faults "$name not followed by its own second stage"
      }
    }
  }
}
set missing [expr {[dict size $flops] - [dict size $stitched]}]
if {$missing > 0} {
  lappend faults "$missing scan flip-flops on no chain"
}
if {[llength $lengths] != $scan_chain_count
    || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths"
}

# scan enable through buffers alone, none driving over twice the planned fanout
set enable_faults 0
dict for {name inst} $flops {
  set net [[$inst findITerm SCE] getNet]
  set depth 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $depth < 12} {
    if {[llength [$net getITerms]] > 2 * $scan_enable_fanout + 1} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_en"
      || $depth == 0} {
    incr enable_faults
  }
}
if {$enable_faults > 0} {
  lappend faults "$enable_faults scan enables off a buffer tree from scan_en"
}
report "scan chains" $faults "[llength $lengths] chains of [join $lengths {, }] flip-flops, scan_en on a buffer tree"

if {$failed} {
  puts "check: FAIL some floorplan or scan targets are missed"
  exit 1
}
puts "check: PASS all floorplan and scan targets"
