source flow/common.tcl

load_stage place 6_placed.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [centre [$bterm getBBox]]
  }
  error "flow: net [$net getName] has no driver"
}

# midway between early and late arrival of the rising clock edge at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flow: no rising clock edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# macro clock pins wait outside the tree, grouped by macro and clock net
set sram_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
      continue
    }
    dict lappend sram_groups [list [$inst getName] [$net getName]] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
puts "flow: [dict size $sram_groups] macro clock branches held back from the tree"

# a gate that clocks macros drives its registers through a few buffers of its own, so that the
# branch to the macros, which starts at the gate, has time to reach them ahead of the registers
set delayed {}
dict for {key pins} $sram_groups {
  set net [$block findNet [lindex $key 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      dict set delayed [$net getName] [$iterm getInst]
    }
  }
}
dict for {name gate} $delayed {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set location [$gate getLocation]
  set unit [lindex [split [$gate getName] .] 0]
  set input $net
  for {set index 0} {$index < $gate_delay_stages} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster $gate_delay_buffer] "${unit}_delay_$index"]
    set output [odb::dbNet_create $block "${unit}_delayed_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}
puts "flow: [dict size $delayed] clock gates of macros delay their registers by $gate_delay_stages x $gate_delay_buffer"

# register tree
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -buf_list $clock_buffers {*}$tree_options

# a clock of a few registers gets no tree from the builder, so it gets a buffer of its own
proc db_iterm {pin} {
  set name [get_full_name $pin]
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# a spare flip-flop stays on its cluster's clock gate alone, which the tree reaches
set direct {}
foreach pin [all_registers -clock_pins] {
  set iterm [db_iterm $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] isDoNotTouch]} {
    continue
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    dict set direct [$net getName] 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      dict set direct [$net getName] 1
    }
  }
}
foreach name [dict keys $direct] {
  insert_buffer -net [get_nets $name] -buffer_cell $small_clock_buffer -buffer_name clock_root_buffer -net_name clock_root
  puts "flow: clock net $name had no tree and got a buffer"
}
estimate_parasitics -placement

# macro branches, each a chain of buffers from the root of its clock net, laid along the way to the macro
proc remove_chain {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "sram_clock_buffer_${name}_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match "sram_clock_${name}_*" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

proc build_chain {name root macro pins masters} {
  set block [ord::get_db_block]
  remove_chain $name
  lassign [net_driver_location $root] x0 y0
  set iterms [lmap pin $pins {$macro findITerm $pin}]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {round([mean $xs])}]
  set y1 [expr {round([mean $ys])}]
  # up or down the strip first, then along the macro's pin edge
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [llength $masters]
  set input $root
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set master [[ord::get_db] findMaster [lindex $masters $index]]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${name}_$index"]
    set output [odb::dbNet_create $block "sram_clock_${name}_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $iterms {
    $iterm connect $input
  }
  estimate_parasitics -placement
  return [clock_arrival [get_pins [$macro getName]/[lindex $pins 0]]]
}

set report [open [stage_file cts clock_tree.rpt] w]
puts $report "macro clock branches at the slow corner, func mode: arrival midway between early and late (ns)"
puts $report [format "%-42s %-8s %8s %8s %8s  %s" macro root capture target arrival stages]
dict for {key pins} $sram_groups {
  lassign $key macro_name root_name
  set macro [$block findInst $macro_name]
  set root [$block findNet $root_name]
  set name [lindex [split $macro_name .] 1]

  # the registers that take the read data set the target
  set outputs [get_pins -of_objects [get_cells $macro_name] -filter "direction == output"]
  set capture {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set inst [$block findInst [get_full_name [$end instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [$end instance]] {
      if {[sta::is_clock $pin]} {
        dict set capture [$inst getName] [clock_arrival $pin]
      }
    }
  }
  if {[dict size $capture] == 0} {
    error "flow: no register takes the read data of $macro_name"
  }
  set reference [mean [dict values $capture]]
  set target [expr {$reference - $sram_clock_advance}]

  # the fastest chain whose segments stay within reach, then slower stages one at a time, the
  # last stage kept strong for the slew at the macro, and a stage more once every other is slow
  lassign [net_driver_location $root] x0 y0
  lassign [centre [[$macro findITerm [lindex $pins 0]] getBBox]] x1 y1
  set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $sram_clock_segment)))}]
  set fast [lindex $sram_clock_masters 0]
  set slow [lindex $sram_clock_masters end]
  set masters [lrepeat $count $fast]
  set best {}
  while {[llength $masters] < 40} {
    set arrival [build_chain $name $root $macro $pins $masters]
    set offset [expr {$arrival - $target}]
    if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $masters $arrival]
    }
    if {$offset >= -$sram_clock_tolerance} {
      break
    }
    set stage [lsearch -not -exact [lrange $masters 0 end-1] $slow]
    if {$stage < 0} {
      set masters [lrepeat [expr {[llength $masters] + 1}] $fast]
      continue
    }
    set next [lindex $sram_clock_masters [expr {[lsearch -exact $sram_clock_masters [lindex $masters $stage]] + 1}]]
    lset masters $stage $next
  }
  lassign $best offset masters arrival
  set arrival [build_chain $name $root $macro $pins $masters]
  foreach inst [$block getInsts] {
    if {[string match "sram_clock_buffer_${name}_*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set stages [join [lmap master $masters {string map {sg13g2_ {}} $master}] " "]
  puts $report [format "%-42s %-8s %8.3f %8.3f %8.3f  %s" $macro_name $root_name $reference $target $arrival $stages]
  puts [format "flow: %s clocked at %.3f ns, %.3f ns ahead of its %d capture registers, by %s" \
    $macro_name $arrival [expr {$reference - $arrival}] [dict size $capture] $stages]
}
close $report

save_stage cts 7_tree.odb
