source flow/settings.tcl

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc report {name faults summary} {
  global failed
  if {[llength $faults] == 0} {
    puts "check: PASS $name, $summary"
    return
  }
  set failed 1
  puts "check: FAIL $name, [llength $faults] faults, $summary"
  foreach fault [lrange $faults 0 9] {
    puts "check:   $fault"
  }
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc kind_of {master} {
  return [regsub {^sg13g2_} $master {}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the plan of each kind of cluster, and the cluster boxes
proc plan_of {contents} {
  set plan {}
  foreach {master count} $contents {
    set kind [kind_of $master]
    set before [expr {[dict exists $plan $kind] ? [lindex [dict get $plan $kind] 1] : 0}]
    dict set plan $kind [list $master [expr {$before + $count}]]
  }
  return $plan
}
set plans [dict create logic [plan_of $spare_cluster] sequential [plan_of [concat $spare_cluster $spare_sequential]] \
  control [plan_of [concat $spare_cluster $spare_control_sequential]]]
set all_kinds {}
dict for {type plan} $plans {
  dict for {kind entry} $plan {
    dict set all_kinds $kind [lindex $entry 0]
  }
}
set tie_kind [kind_of $spare_tie]

set clusters {}
set channel [open $::env(CHECK_CLUSTERS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line prefix left bottom right top purpose type
  if {![dict exists $plans $type]} {
    error "cluster $prefix is of an unknown kind '$type'"
  }
  set box [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
  dict set clusters $prefix [list {*}$box $purpose $type]
}
close $channel
if {[dict size $clusters] == 0} {
  error "no spare clusters in $::env(CHECK_CLUSTERS)"
}

# spares and ties by name
set members {}
set strays {}
set found {}
set spare_insts {}
set spare_names {}
set tie_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_\d+)_(.+)_(\d+)$} $name -> prefix kind index]} {
    lappend strays $name
    continue
  }
  dict lappend members $prefix $inst
  dict incr found $kind
  if {$kind eq $tie_kind} {
    lappend tie_insts $inst
  } else {
    lappend spare_insts $inst
    dict set spare_names $name 1
  }
}

# the spares that a metal change has used, one name a line; without a list no spare may be used
set listing [expr {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""}]
set used {}
set listed_strays {}
if {$listing} {
  set channel [open $::env(CHECK_USED)]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[dict exists $spare_names $name]} {
      dict set used $name 1
    } else {
      lappend listed_strays $name
    }
  }
  close $channel
}

# counts
set cluster_count [dict size $clusters]
set faults {}
set figures {}
set expected_counts {}
set type_counts {}
dict for {prefix entry} $clusters {
  set type [lindex $entry 5]
  dict incr type_counts $type
  dict for {kind plan_entry} [dict get $plans $type] {
    dict incr expected_counts $kind [lindex $plan_entry 1]
  }
}
dict for {kind expected} $expected_counts {
  set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  if {$count != $expected} {
    lappend faults "$kind: $count spares, the plan gives $expected for the clusters ($type_counts)"
  }
  lappend figures "$kind $count"
}
dict for {kind count} $found {
  if {$kind ne $tie_kind && ![dict exists $all_kinds $kind]} {
    lappend faults "$kind: $count spares of a kind that the plan does not have"
  }
}
foreach name $strays {
  lappend faults "$name is not named spare_NNN_KIND_I"
}
set tie_total [expr {[dict exists $found $tie_kind] ? [dict get $found $tie_kind] : 0}]
report counts $faults "[llength $spare_insts] spares in $cluster_count clusters ($type_counts: [join $figures {, }]) and $tie_total ties"

# clusters: the planned cells, fixed and unresized, inside the box
set faults {}
dict for {prefix entry} $clusters {
  lassign $entry left bottom right top purpose type
  set plan [dict get $plans $type]
  if {![dict exists $members $prefix]} {
    lappend faults "$prefix ($purpose) is not in the layout"
    continue
  }
  set missing {}
  dict for {kind entry} $plan {
    for {set index 0} {$index < [lindex $entry 1]} {incr index} {
      lappend missing ${prefix}_${kind}_$index
    }
  }
  set ties 0
  foreach inst [dict get $members $prefix] {
    set name [$inst getName]
    regexp {^spare_\d+_(.+)_\d+$} $name -> kind
    set master [[$inst getMaster] getName]
    if {$kind eq $tie_kind} {
      set planned $spare_tie
      incr ties
    } elseif {[set position [lsearch -exact $missing $name]] >= 0} {
      set planned [lindex [dict get $plan $kind] 0]
      set missing [lreplace $missing $position $position]
    } else {
      lappend faults "$name is not a cell of the plan"
      continue
    }
    if {$master ne $planned} {
      lappend faults "$name is $master, not $planned"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top} {
      lappend faults "$name at ([um [$box xMin]], [um [$box yMin]]) is outside its box"
    }
  }
  foreach name $missing {
    lappend faults "$name is missing"
  }
  if {$ties == 0} {
    lappend faults "$prefix has no tie cell"
  }
}
dict for {prefix insts} $members {
  if {![dict exists $clusters $prefix]} {
    lappend faults "$prefix is in the layout but not in the cluster file"
  }
}
report clusters $faults "$cluster_count clusters in $::env(CHECK_CLUSTERS) against $::env(CHECK_DEF)"

# ties: every input of a spare outside the list on a tie net of its own cluster, judged once a net; a
# listed spare's inputs may leave their ties, and the tie nets that it still reaches are judged as well
proc cluster_of {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> prefix
  return $prefix
}

# clock pins: the cluster's gate on the core clock's tree, its flip-flops on the gate's output alone
# the net that a clock net is buffered from, through buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc unit_clock_root {unit} {
  global scan_cell_map block
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_cell_map]} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  return ""
}

proc clock_fault {iterm prefix} {
  global spare_clock_gate spare_clock_port spare_own_clock_units clusters block
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $spare_clock_gate} {
    set purpose [lindex [dict get $clusters $prefix] 4]
    if {$purpose in $spare_own_clock_units} {
      set root [unit_clock_root $purpose]
      set source "the clock of $purpose"
    } else {
      set root [[$block findBTerm $spare_clock_port] getNet]
      set source $spare_clock_port
    }
    if {$root eq "" || [clock_root $net] ne $root} {
      return "[pin_name $iterm] is on [$net getName], which buffers do not join to $source"
    }
    return ""
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers $other
    } elseif {[$other isInputSignal] && ![string match ${prefix}_* [[$other getInst] getName]]} {
      return "[$net getName] on [pin_name $iterm] also clocks [pin_name $other]"
    }
  }
  if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] getName] ne $spare_clock_gate
      || ![string match ${prefix}_* [[[lindex $drivers 0] getInst] getName]]} {
    return "[pin_name $iterm] is not clocked by the clock gate of $prefix"
  }
  return ""
}

set faults {}
set tie_nets {}
set tied 0
set clocked 0
set largest 0
foreach inst $spare_insts {
  set prefix [cluster_of $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[pin_name $iterm] is unconnected"
      continue
    }
    set net_name [$net getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set fault [clock_fault $iterm $prefix]
      if {$fault ne ""} {
        lappend faults $fault
      } else {
        incr clocked
      }
      continue
    }
    if {![regexp "^${prefix}_tie_\\d+\$" $net_name]} {
      if {![dict exists $used [$inst getName]]} {
        lappend faults "[pin_name $iterm] is on $net_name, not a tie net of $prefix"
      }
      continue
    }
    incr tied
    if {[dict exists $tie_nets $net_name]} {
      continue
    }
    dict set tie_nets $net_name 1
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other isOutputSignal]} {
        lappend drivers $other
      } elseif {[$other isInputSignal] && [string match ${prefix}_* [$other_inst getName]] \
        && [dict exists $spare_names [$other_inst getName]]} {
        incr loads
      } elseif {[$other isInputSignal] || [$other isOutputSignal]} {
        lappend faults "$net_name reaches [pin_name $other], which is not a spare input of $prefix"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend faults "$net_name reaches a port"
    }
    if {[llength $drivers] != 1} {
      lappend faults "$net_name has [llength $drivers] drivers"
    } else {
      set driver [[lindex $drivers 0] getInst]
      if {[[$driver getMaster] getName] ne $spare_tie || [cluster_of $driver] ne $prefix} {
        lappend faults "$net_name is driven by [pin_name [lindex $drivers 0]], not a $tie_kind of $prefix"
      }
    }
    if {$loads > $spare_tie_fanout} {
      lappend faults "$net_name ties $loads inputs, more than $spare_tie_fanout"
    }
    set largest [expr {max($largest, $loads)}]
  }
}
report ties $faults "$tied spare inputs on [dict size $tie_nets] tie nets, at most $largest a net (limit $spare_tie_fanout), $clocked clock pins on the cluster's gate or the core clock"

# outputs of the spares outside the list: open, or alone on their net; a tie output on a tie net was judged
# above
set faults {}
set open 0
set alone 0
set tie_outputs 0
set gate_outputs 0
foreach inst [concat $spare_insts $tie_insts] {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr open
      continue
    }
    if {![dict exists $spare_names [$inst getName]] && [dict exists $tie_nets [$net getName]]} {
      incr tie_outputs
      continue
    }
    set others {}
    set gated [expr {[[$inst getMaster] getName] eq $spare_clock_gate}]
    foreach other [$net getITerms] {
      if {$gated && [[$other getMTerm] getName] eq "CLK" && [$other isInputSignal]
          && [string match [cluster_of $inst]_* [[$other getInst] getName]]} {
        incr gate_outputs
        continue
      }
      if {$other ne $iterm && ([$other isInputSignal] || [$other isOutputSignal])} {
        lappend others "[pin_name $other] ([[[$other getInst] getMaster] getName])"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
    if {[llength $others] == 0} {
      if {!$gated} {
        incr alone
      }
    } else {
      lappend faults "[pin_name $iterm] drives [join [lrange $others 0 2] {, }]"
    }
  }
}
report outputs $faults "$open outputs unconnected, $alone alone on a net, $tie_outputs on tie nets, $gate_outputs clock pins behind the clusters' gates"

# used spares: every listed one has an input off its ties or a load on its output, and no other one has;
# a listed flip-flop needs its cluster's clock gate listed too, since the gate's enable is tied low otherwise
proc spare_use {inst} {
  global spare_clock_gate
  set prefix [cluster_of $inst]
  set gated [expr {[[$inst getMaster] getName] eq $spare_clock_gate}]
  set moved {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$pin ne "CLK" && ![regexp "^${prefix}_tie_\\d+\$" [$net getName]]} {
        lappend moved $pin
      }
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm || !([$other isInputSignal] || [$other isOutputSignal])} {
        continue
      }
      if {$gated && [[$other getMTerm] getName] eq "CLK" && [string match ${prefix}_* [[$other getInst] getName]]} {
        continue
      }
      lappend loads [pin_name $other]
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port [$bterm getName]"
    }
  }
  set inputs [expr {[llength $moved] > 0 ? "[join $moved {, }] off its ties" : "every input on its ties"}]
  set outputs [expr {[llength $loads] > 0 ? "output to [join [lrange $loads 0 2] {, }]" : "no new load on its output"}]
  if {[llength $loads] > 3} {
    append outputs " and [expr {[llength $loads] - 3}] more"
  }
  return [list [expr {[llength $moved] + [llength $loads] > 0}] "$inputs, $outputs"]
}

if {$listing} {
  set faults {}
  foreach name $listed_strays {
    lappend faults "$name is in the list but is not a spare cell of the layout"
  }
  set listed_kinds {}
  foreach inst $spare_insts {
    set name [$inst getName]
    lassign [spare_use $inst] in_use text
    if {![dict exists $used $name]} {
      if {$in_use} {
        lappend faults "$name is used but not in the list, $text"
      }
      continue
    }
    regexp {^(spare_\d+)_(.+)_\d+$} $name -> prefix kind
    dict incr listed_kinds $kind
    set place "not in the cluster file"
    if {[dict exists $clusters $prefix]} {
      set place [join [lrange [dict get $clusters $prefix] 4 5] {, }]
    }
    puts "check: used $name, $kind in $prefix ($place), $text"
    if {!$in_use} {
      lappend faults "$name is in the list but unused, $text"
    }
    if {[[$inst getMaster] getName] ne $spare_clock_gate && [$inst findITerm CLK] ne "NULL"} {
      foreach member [dict get $members $prefix] {
        if {[[$member getMaster] getName] eq $spare_clock_gate && ![dict exists $used [$member getName]]} {
          lappend faults "$name is in the list but [$member getName], its clock gate, is not"
        }
      }
    }
  }
  report used $faults "[dict size $used] spares in the list ([join [lsort [dict keys $listed_kinds]] {, }]),\
    the other [expr {[llength $spare_insts] - [dict size $used]}] judged on their ties, outputs and reach"
}

# reach of the spares outside the list: the cells on a grid of bins; for each bin of cells, the spares that
# can be nearest to one of its points, and the bins taken from the largest bound down until no bin can beat
# the worst cell found
set bin [expr {50 * $dbu}]
set cell_bins {}
set cell_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
    || [string match spare_* $name] || ![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend cell_bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] $x $y [llength $cell_names]
  lappend cell_names $name
}
set die [$block getDieArea]
set ring_limit [expr {int(max([$die xMax], [$die yMax]) / $bin) + 1}]

proc farthest_cell {points} {
  global bin cell_bins ring_limit
  set point_bins {}
  foreach {x y name} $points {
    dict lappend point_bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] $x $y $name
  }
  set ranked {}
  dict for {key cells} $cell_bins {
    lassign $key column row
    set x0 [expr {$column * $bin}]
    set y0 [expr {$row * $bin}]
    set x1 [expr {$x0 + $bin}]
    set y1 [expr {$y0 + $bin}]
    set bound Inf
    set near {}
    for {set ring 0} {$ring <= $ring_limit && ($ring - 1) * $bin <= $bound} {incr ring} {
      for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
        set step [expr {abs($dx) == $ring ? 1 : 2 * $ring}]
        for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy $step} {
          set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {![dict exists $point_bins $other]} {
            continue
          }
          foreach {x y name} [dict get $point_bins $other] {
            lappend near $x $y $name
            set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
            if {$far < $bound} {
              set bound $far
            }
          }
        }
      }
    }
    set candidates {}
    foreach {x y name} $near {
      if {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) <= $bound} {
        lappend candidates $x $y $name
      }
    }
    lappend ranked [list $bound $key $candidates]
  }
  set worst [list -1 {} {}]
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item bound key candidates
    if {$bound <= [lindex $worst 0]} {
      break
    }
    foreach {cx cy index} [dict get $cell_bins $key] {
      set nearest Inf
      foreach {x y name} $candidates {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set spare $name
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $index $spare]
      }
    }
  }
  return $worst
}

set spare_points {}
foreach inst $spare_insts {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind
  dict lappend spare_points $kind {*}[centre $inst] [$inst getName]
}
set sequential_kinds [dict keys [plan_of $spare_sequential]]
set faults {}
set overall 0
set overall_sequential 0
dict for {kind master} $all_kinds {
  if {![dict exists $spare_points $kind]} {
    lappend faults "no $kind spares"
    continue
  }
  lassign [farthest_cell [dict get $spare_points $kind]] distance index spare
  set limit [expr {$kind in $sequential_kinds ? $spare_sequential_reach : $spare_reach}]
  if {$kind in $sequential_kinds} {
    set overall_sequential [expr {max($overall_sequential, $distance)}]
  } else {
    set overall [expr {max($overall, $distance)}]
  }
  puts "check: reach $kind [um $distance] um (limit $limit um), from [lindex $cell_names $index] to $spare"
  if {$distance > $limit * $dbu} {
    lappend faults "$kind beyond the limit by [um [expr {$distance - $limit * $dbu}]] um"
  }
}
report reach $faults "[llength $cell_names] cells within [um $overall] um of a spare of every logic kind (limit\
  $spare_reach um) and [um $overall_sequential] um of a flip-flop and a clock gate (limit $spare_sequential_reach um)"

# the control units' registers are no farther from a cluster on average than the other cells
set cluster_centres {}
dict for {prefix entry} $clusters {
  lassign $entry left bottom right top
  lappend cluster_centres [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

proc nearest_cluster {x y} {
  global cluster_centres
  set nearest 1e18
  foreach centre $cluster_centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

set registers [dict values $scan_cell_map]
set bins {}
set unit_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $spare_names $name] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"
      || [regexp {^sg13g2_(fill|decap|antenna|tie)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set unit ""
  foreach candidate $spare_control_units {
    if {[string match "$candidate.*" $name] && [[$inst getMaster] getName] in $registers} {
      set unit $candidate
    }
  }
  if {$unit ne ""} {
    dict lappend unit_cells $unit [list $x $y]
  } else {
    set key [list [expr {round($x / (10.0 * $dbu))}] [expr {round($y / (10.0 * $dbu))}]]
    dict incr bins $key
  }
}
set total 0.0
set count 0
dict for {key weight} $bins {
  lassign $key bx by
  set total [expr {$total + $weight * [nearest_cluster [expr {$bx * 10.0 * $dbu}] [expr {$by * 10.0 * $dbu}]]}]
  incr count $weight
}
set others [expr {$total / $count}]
set faults {}
foreach unit $spare_control_units {
  if {![dict exists $unit_cells $unit]} {
    lappend faults "no registers of $unit"
    continue
  }
  set sum 0.0
  set farthest 0.0
  set near {}
  foreach cell [dict get $unit_cells $unit] {
    lassign $cell x y
    set distance [nearest_cluster $x $y]
    set sum [expr {$sum + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    set index 0
    foreach centre $cluster_centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $spare_reach * $dbu} {
        dict set near $index 1
      }
      incr index
    }
  }
  set mean [expr {$sum / [llength [dict get $unit_cells $unit]]}]
  puts "check: control unit $unit, [llength [dict get $unit_cells $unit]] registers, [dict size $near] clusters within\
    $spare_reach um of them, mean [um $mean] um and largest [um $farthest] um to a cluster's centre"
  if {$mean > $others} {
    lappend faults "$unit has its registers [um $mean] um from a cluster on average, the other cells [um $others] um"
  }
}
report "control units" $faults "the other cells [um $others] um from a cluster's centre on average"

if {$failed} {
  exit 1
}
puts "check: PASS all"
