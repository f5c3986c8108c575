set block [ord::get_db_block]
set db [ord::get_db]
lassign [core_box] core_left core_bottom core_right core_top
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# each kind of cluster: its cells, widest first, dealt to the rows with the least width so far; the tie
# cells that hold its inputs low come with it
proc master_width {master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "flow: no master $master for the spare cells"
  }
  return [microns [$cell getWidth]]
}

proc cluster_rows {contents} {
  global spare_tie spare_tie_fanout spare_cluster_rows
  set members {}
  set input_count 0
  foreach {master count} $contents {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $master [master_width $master]]
    }
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr input_count $count
      }
    }
  }
  set tie_count [expr {int(ceil($input_count / double($spare_tie_fanout)))}]
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend members [list $spare_tie [master_width $spare_tie]]
  }
  set rows [lrepeat $spare_cluster_rows {}]
  set widths [lrepeat $spare_cluster_rows 0.0]
  foreach member [lsort -real -decreasing -index 1 $members] {
    set narrowest 0
    for {set row 1} {$row < $spare_cluster_rows} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $narrowest]} {
        set narrowest $row
      }
    }
    lset rows $narrowest [concat [lindex $rows $narrowest] [list $member]]
    lset widths $narrowest [expr {[lindex $widths $narrowest] + [lindex $member 1]}]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

set layouts {}
dict set layouts logic [cluster_rows $spare_cluster]
dict set layouts sequential [cluster_rows [concat $spare_cluster $spare_sequential]]
dict set layouts control [cluster_rows [concat $spare_cluster $spare_control_sequential]]
set widest 0.0
dict for {type layout} $layouts {
  set widest [expr {max($widest, [lindex $layout 1])}]
}
set cluster_width [expr {ceil($widest / $site_width) * $site_width}]
set cluster_height [expr {$spare_cluster_rows * $row_height}]

# rows by height, and what no cluster may cover: blockages, macros and fixed cells
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]] $row]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$blockage isSoft]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] 0]
  }
}

proc box_is_free {left bottom soft_allowed} {
  global cluster_width cluster_height row_spans obstacles spare_cluster_rows row_height core_right core_top
  set right [expr {$left + $cluster_width}]
  set top [expr {$bottom + $cluster_height}]
  if {$right > $core_right || $top > $core_top} {
    return 0
  }
  for {set row 0} {$row < $spare_cluster_rows} {incr row} {
    set y [dbu [expr {$bottom + $row * $row_height}]]
    set covered 0
    foreach span [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}] {
      if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1 soft
    if {$soft && $soft_allowed} {
      continue
    }
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 0
    }
  }
  return 1
}

# the free place nearest a target point, on the site grid and an even row, so that every cluster starts
# on a row of the same orientation; clusters already placed are obstacles too, and channels that soft
# blockages keep free are too unless allowed
proc free_place {x y radius {soft_allowed 0}} {
  global cluster_width cluster_height site_width row_height core_left core_bottom
  set row_pitch [expr {2 * $row_height}]
  set base_left [expr {$core_left + round(($x - $cluster_width / 2.0 - $core_left) / $site_width) * $site_width}]
  set base_bottom [expr {$core_bottom + round(($y - $cluster_height / 2.0 - $core_bottom) / $row_pitch) * $row_pitch}]
  set step_x [expr {ceil(5.0 / $site_width) * $site_width}]
  set best {}
  set best_distance 1e9
  set reach [expr {int(ceil($radius / $step_x))}]
  set row_reach [expr {int(ceil($radius / $row_pitch))}]
  for {set dy [expr {-$row_reach}]} {$dy <= $row_reach} {incr dy} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx} {
      set distance [expr {abs($dx * $step_x) + abs($dy * $row_pitch)}]
      if {$distance >= $best_distance || $distance > $radius} {
        continue
      }
      set left [expr {$base_left + $dx * $step_x}]
      set bottom [expr {$base_bottom + $dy * $row_pitch}]
      if {$left < $core_left || $bottom < $core_bottom} {
        continue
      }
      if {[box_is_free $left $bottom $soft_allowed]} {
        set best [list $left $bottom]
        set best_distance $distance
      }
    }
  }
  return $best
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

# one cluster: its cells side by side in each row, every input on a tie cell of its own row's group
set clusters {}
proc place_cluster {left bottom type purpose clock_net} {
  global block db layouts row_height spare_tie spare_tie_fanout spare_clock_gate clusters obstacles \
    cluster_width cluster_height
  set row_members [lindex [dict get $layouts $type] 0]
  set number [llength $clusters]
  set prefix [format "spare_%03d" $number]
  set kind_index {}
  set cells {}
  set clock_pins {}
  set ties {}
  set inputs {}
  for {set row 0} {$row < [llength $row_members]} {incr row} {
    set x [dbu $left]
    set y [dbu [expr {$bottom + $row * $row_height}]]
    set orient [[row_at $x $y] getOrient]
    foreach member [lindex $row_members $row] {
      set master [lindex $member 0]
      set kind [string map {sg13g2_ {}} $master]
      set index [expr {[dict exists $kind_index $kind] ? [dict get $kind_index $kind] : 0}]
      dict set kind_index $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      set x [expr {$x + [[$db findMaster $master] getWidth]}]
      if {$master eq $spare_tie} {
        lappend ties $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend clock_pins $iterm
        } else {
          lappend inputs $iterm
        }
      }
    }
  }
  # the clock gate on its unit's clock, which the tree reaches; the flip-flops behind it, which stay still
  set gates {}
  set flops {}
  foreach iterm $clock_pins {
    if {[[[$iterm getInst] getMaster] getName] eq $spare_clock_gate} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  if {[llength $gates] > 1 || ([llength $gates] == 0 && [llength $flops] > 0)} {
    error "flow: $prefix has [llength $gates] clock gates for [llength $flops] flip-flops"
  }
  if {[llength $gates] == 1} {
    set gate [[lindex $gates 0] getInst]
    [lindex $gates 0] connect $clock_net
    set gated [odb::dbNet_create $block ${prefix}_gated_clock]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    foreach iterm $flops {
      $iterm connect $gated
    }
  }

  set tie_number 0
  set nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_tie_$tie_number]
    lappend nets $net
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs 0 [expr {$spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set inputs [lrange $inputs $spare_tie_fanout end]
    incr tie_number
  }
  if {[llength $inputs] > 0} {
    error "flow: $prefix has [llength $inputs] inputs left without a tie"
  }

  # kept from every later repair and resizing
  foreach object [concat $cells $nets] {
    $object setDoNotTouch 1
  }
  lappend clusters [list $prefix $left $bottom $purpose $type]
  lappend obstacles [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}] 0]
}

proc cluster_centre {cluster} {
  global cluster_width cluster_height
  lassign $cluster prefix left bottom
  return [list [expr {$left + $cluster_width / 2.0}] [expr {$bottom + $cluster_height / 2.0}]]
}

# the core clock, and the clock of a unit's registers
proc register_clock {unit} {
  global scan_cell_map
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_cell_map]} {
      return [[$inst findITerm CLK] getNet]
    }
  }
  error "flow: no registers of $unit"
}
set core_clock [[$block findBTerm $spare_clock_port] getNet]

# a diamond lattice, rows offset by half the pitch, whose reach in Manhattan distance is the row pitch;
# every other point of every other row holds the sequential kinds too
set skipped 0
set row 0
for {set y [expr {$core_bottom + $spare_pitch_y / 2.0}]} {$y < $core_top} {set y [expr {$y + $spare_pitch_y}]} {
  set offset [expr {($row % 2) * $spare_pitch_x / 2.0}]
  set column 0
  for {set x [expr {$core_left + $spare_pitch_x / 4.0 + $offset}]} {$x < $core_right} {set x [expr {$x + $spare_pitch_x}]} {
    set type [expr {$row % 2 == 0 && $column % 2 == 0 ? "sequential" : "logic"}]
    incr column
    set place [free_place $x $y $spare_pitch_y]
    if {$place eq ""} {
      incr skipped
      continue
    }
    place_cluster {*}$place $type lattice $core_clock
  }
  incr row
}
puts "flow: [llength $clusters] spare clusters on the lattice, $skipped lattice points with no free place near them"

# clusters with two flip-flops beside the registers of each control unit, one for every few hundred of them:
# the registers fall into groups by nearest centre, and each group's cluster goes beside its register nearest
# to the group's centre, its gate on the clock of the unit's registers
proc group_registers {centres count} {
  set sorted [lsort -real -index 0 $centres]
  set means {}
  for {set group 0} {$group < $count} {incr group} {
    lappend means [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach centre $centres {
      lassign $centre x y
      set best 0
      set best_distance 1e18
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $means $group] mx my
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $centre]]
    }
    for {set group 0} {$group < $count} {incr group} {
      set members [lindex $groups $group]
      if {[llength $members] > 0} {
        lset means $group [list [expr {[tcl::mathop::+ {*}[lmap centre $members {lindex $centre 0}]] / [llength $members]}] \
          [expr {[tcl::mathop::+ {*}[lmap centre $members {lindex $centre 1}]] / [llength $members]}]]
      }
    }
  }
  return [list $groups $means]
}

foreach unit $spare_control_units {
  set centres {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_cell_map]} {
      set box [$inst getBBox]
      lappend centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $centres] == 0} {
    error "flow: no registers of $unit"
  }
  set count [expr {max(1, int(round([llength $centres] / double($spare_control_registers))))}]
  lassign [group_registers $centres $count] groups means
  set clock [expr {$unit in $spare_own_clock_units ? [register_clock $unit] : $core_clock}]
  foreach members $groups mean $means {
    if {[llength $members] == 0} {
      continue
    }
    lassign $mean mean_x mean_y
    set ranked [lsort -real -index 2 [lmap centre $members {
      list {*}$centre [expr {abs([lindex $centre 0] - $mean_x) + abs([lindex $centre 1] - $mean_y)}]
    }]]
    set place {}
    foreach centre [lrange $ranked 0 49] {
      set place [free_place [lindex $centre 0] [lindex $centre 1] $spare_search_radius]
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      error "flow: no free place for a spare cluster of $unit"
    }
    place_cluster {*}$place control $unit $clock
  }
}

# further clusters where a placed cell is still beyond the reach that the lattice leaves for drift
set binned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {round([microns [expr {([$box xMin] + [$box xMax]) / 2}]] / 5.0) * 5.0}]
  set y [expr {round([microns [expr {([$box yMin] + [$box yMax]) / 2}]] / 5.0) * 5.0}]
  dict set binned "$x $y" 1
}

# cells that global placement left in a hard blockage or a macro will be legalized beside it; the channels
# that soft blockages keep free at placement still take repair buffers later
set regions {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend regions [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend regions [$inst getBBox]
  }
}
foreach point [dict keys $binned] {
  lassign $point x y
  set x [dbu $x]
  set y [dbu $y]
  foreach box $regions {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      dict unset binned $point
      break
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    for {set x [expr {ceil([microns [$box xMin]] / 5.0) * 5.0}]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 5.0}]} {
      for {set y [expr {ceil([microns [$box yMin]] / 5.0) * 5.0}]} {$y <= [microns [$box yMax]]} {set y [expr {$y + 5.0}]} {
        dict set binned "$x $y" 1
      }
    }
  }
}
# repair puts tie cells and buffers along the macros' pin edges after the clusters are placed, so a derivative
# also covers a line 5 um outside each pin edge
if {$spare_cover_pin_edges} {
  lassign [core_box] core_left core_bottom core_right core_top
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {round(([microns [$box yMax]] + 5.0) / 5.0) * 5.0}]
    } else {
      set y [expr {round(([microns [$box yMin]] - 5.0) / 5.0) * 5.0}]
    }
    if {$y <= $core_bottom || $y >= $core_top} {
      continue
    }
    for {set x [expr {ceil([microns [$box xMin]] / 5.0) * 5.0}]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 5.0}]} {
      dict set binned "$x $y" 1
    }
  }
}
set points [dict keys $binned]

# the sequential kinds first, then every kind; a cluster added for the first holds both
proc fill_reach {types reach added_type} {
  global points clusters cluster_width cluster_height spare_drift spare_search_radius core_clock
  set nearest [lrepeat [llength $points] 1e9]
  set limit [expr {$reach - ($cluster_width + $cluster_height) / 2.0 - $spare_drift}]
  set counted 0
  while {1} {
    foreach cluster [lrange $clusters $counted end] {
      if {[lindex $cluster 4] ni $types} {
        continue
      }
      lassign [cluster_centre $cluster] cx cy
      set index 0
      foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < [lindex $nearest $index]} {
          lset nearest $index $distance
        }
        incr index
      }
    }
    set counted [llength $clusters]
    set worst_distance [tcl::mathfunc::max {*}$nearest]
    if {$worst_distance <= $limit} {
      return $worst_distance
    }
    set worst [lindex $points [lsearch -exact -real $nearest $worst_distance]]
    set place [free_place {*}$worst $spare_search_radius]
    if {$place eq ""} {
      set place [free_place {*}$worst $spare_search_radius 1]
    }
    if {$place eq ""} {
      error "flow: no free place for a spare cluster near $worst"
    }
    place_cluster {*}$place $added_type reach $core_clock
    lassign [cluster_centre [lindex $clusters end]] cx cy
    if {abs([lindex $worst 0] - $cx) + abs([lindex $worst 1] - $cy) > $limit} {
      error "flow: the nearest free place for a spare cluster is out of reach of $worst"
    }
  }
}
set sequential_distance [fill_reach {sequential control} $spare_sequential_reach sequential]
set logic_distance [fill_reach {logic sequential control} $spare_reach logic]
set counts {}
foreach cluster $clusters {
  dict incr counts [lindex $cluster 4]
}
puts [format "flow: %d spare clusters (%s) of %.2f by %.2f um, every placed cell within %.1f um of a cluster centre\
  and %.1f um of one with the sequential kinds" [llength $clusters] $counts $cluster_width $cluster_height \
  $logic_distance $sequential_distance]

set channel [open [stage_file place spare_clusters.txt] w]
foreach cluster $clusters {
  lassign $cluster prefix left bottom purpose type
  puts $channel [format "%s %.3f %.3f %.3f %.3f %s %s" $prefix $left $bottom [expr {$left + $cluster_width}] \
    [expr {$bottom + $cluster_height}] $purpose $type]
}
close $channel
