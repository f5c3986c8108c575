set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_cell_map]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# a synchronizer's first stage is stitched straight into its own second stage,
# so that no chain ends on it and its output reaches nothing else
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
    if {[regexp $sync_first_stage_regexp [string map {\\ {}} [$inst getName]]]} {
      lappend first_stages $inst
    }
  }
}
set follower {}
foreach first $first_stages {
  set seconds {}
  foreach iterm [[q_net $first] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
      lappend seconds [$iterm getInst]
    }
  }
  if {[llength $seconds] != 1} {
    error "flow: synchronizer stage [$first getName] feeds [llength $seconds] flip-flops"
  }
  dict set follower $first [lindex $seconds 0]
}
set seconds [dict values $follower]

# units of one flip-flop, or of a first stage and its second stage
set units {}
foreach flop $flops {
  if {$flop in $seconds} {
    continue
  }
  if {[dict exists $follower $flop]} {
    set second [dict get $follower $flop]
    lappend units [list [centre $second] [list $flop $second]]
  } else {
    lappend units [list [centre $flop] [list $flop]]
  }
}

# slices west to east with equal counts
set total [llength $flops]
set units [lsort -integer -index {0 0} $units]
set chains {}
set index 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
  set members {}
  set count 0
  while {$count < $size && $index < [llength $units]} {
    set unit [lindex $units $index]
    if {$count + [llength [lindex $unit 1]] > $size} {
      # swap a single flip-flop ahead of a pair that would overfill the chain
      for {set ahead [expr {$index + 1}]} {$ahead < [llength $units]} {incr ahead} {
        if {[llength [lindex $units $ahead 1]] == 1} {
          break
        }
      }
      set unit [lindex $units $ahead]
      set units [lreplace $units $ahead $ahead]
      set units [linsert $units $index $unit]
    }
    lappend members $unit
    incr count [llength [lindex $unit 1]]
    incr index
  }
  lappend chains $members
}

# up the west half of a slice and down the east half, in bands across it
set band [dbu $scan_band_height]
set ordered {}
foreach members $chains {
  set xs [lsort -integer [lmap unit $members {lindex $unit 0 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set rising {}
  set falling {}
  foreach unit $members {
    lassign [lindex $unit 0] x y
    set row [expr {$y / $band}]
    set across [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend rising [list $row $across $unit]
    } else {
      lappend falling [list $row [expr {-$across}] $unit]
    }
  }
  set rising [lsort -integer -index 1 $rising]
  set rising [lsort -integer -index 0 $rising]
  set falling [lsort -integer -index 1 $falling]
  set falling [lsort -integer -decreasing -index 0 $falling]
  set chain_flops {}
  foreach entry [concat $rising $falling] {
    lappend chain_flops {*}[lindex $entry 2 1]
  }
  lappend ordered $chain_flops
}

# a chain ends on a flip-flop of the core clock, because scan_out is timed against clk_core in the functional
# mode and a ring flip-flop there would make a crossing. The last plain core flip-flop of the chain moves to
# its end, so that no synchronizer pair is split.
proc on_ring_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return [expr {$gate ne "" && [$gate getName] eq "u_ring_clock_mux.u_cell"}]
}

set moved 0
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
  set chain_flops [lindex $ordered $chain]
  if {![on_ring_clock [lindex $chain_flops end]]} {
    continue
  }
  for {set index [expr {[llength $chain_flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $chain_flops $index]
    if {![on_ring_clock $flop] && ![dict exists $follower $flop] && $flop ni $seconds} {
      break
    }
  }
  if {$index < 0} {
    error "flow: chain $chain has no plain flip-flop of the core clock to end on"
  }
  lset ordered $chain [linsert [lreplace $chain_flops $index $index] end $flop]
  incr moved
}
puts "flow: $moved chains moved a core flip-flop to their end"

# stitch
set scan_enable [port_net scan_en]
set buffer_master [$db findMaster $scan_out_buffer]
set chain 0
foreach chain_flops $ordered {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $chain_flops {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [q_net $flop]
  }

  # the stitched chain replaces the driver that held scan_out low
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [centre [lindex $chain_flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr chain
}

# clock gates that synthesis added hold their test enable low, and take scan_en like the instantiated ones
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  if {$net eq $scan_enable} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && ![regexp {^sg13g2_tielo} [[[$driver getInst] getMaster] getName]]} {
      error "flow: test enable of [$inst getName] is driven by [[$driver getInst] getName], not a tie cell"
    }
  }
  $iterm disconnect
  $iterm connect $scan_enable
  incr gates
}
puts "flow: $gates clock gates from synthesis take scan_en"

# remove tie cells that nothing reads any more
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1
        && [llength [[$iterm getNet] getBTerms]] == 0} {
      set net [$iterm getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# scan enable tree, leaves grouped in chain order so that each buffer serves
# neighbours; it is kept from repairs, which treat the held scan_en as a constant
# and string its buffers into long chains
set buffer_master [$db findMaster $scan_enable_buffer]
set position {}
foreach chain_flops $ordered {
  foreach flop $chain_flops {
    dict set position $flop [dict size $position]
  }
}

# the other loads, the clock gates, go beside the first register in chain order that they clock, or the
# nearest one, because a buffer that served gates from across the die crossed every channel with its net
set beside {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[dict exists $position $inst]} {
    continue
  }
  set nearest ""
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set other [$load getInst]
      if {[dict exists $position $other] && ($nearest eq "" || [dict get $position $other] < $nearest)} {
        set nearest [dict get $position $other]
      }
    }
  }
  if {$nearest eq ""} {
    lassign [centre $inst] x y
    set shortest ""
    dict for {flop index} $position {
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$shortest eq "" || $distance < $shortest} {
        set shortest $distance
        set nearest $index
      }
    }
  }
  dict lappend beside $nearest $iterm
}
set loads {}
dict for {flop index} $position {
  lappend loads [$flop findITerm SCE]
  if {[dict exists $beside $index]} {
    lappend loads {*}[dict get $beside $index]
  }
}
set level 0
set tree {}
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_enable_buffer_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_[llength $drivers]"]
    [$buffer findITerm X] connect $net
    lappend tree $buffer $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      $load disconnect
      $load connect $net
      lassign [centre [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach load $loads {
  $load disconnect
  $load connect $scan_enable
}
foreach object [concat $tree $scan_enable] {
  $object setDoNotTouch 1
}
global_connect

# chain order for the scan shift simulation
set channel [open [stage_file place scan_chains.txt] w]
puts $channel "# generated by flow/scan_stitch.tcl: chain, position from scan_in, instance as the netlist names it"
set chain 0
set lengths {}
foreach chain_flops $ordered {
  set position 0
  foreach flop $chain_flops {
    puts $channel "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  lappend lengths [llength $chain_flops]
  incr chain
}
close $channel
puts "flow: $total flip-flops in $scan_chain_count chains of $lengths, [llength $first_stages] synchronizer pairs kept together, scan_en tree of $level levels"
