source flow/common.tcl

# a metal-only change keeps the fill of the layers that it leaves alone, from the filled layout of the revision
# that it changes, and fills only its own layers again, with that revision's keep-out classes
set change_start [expr {[info exists ::env(FLOW_FILL_START)] ? $::env(FLOW_FILL_START) : ""}]
if {$change_start eq ""} {
  set ::clock_tree_built 1
  load_scenes final 12_final.odb
} else {
  read_db [stage_file final 12_final.odb]
}
set block [ord::get_db_block]

# metal fill by the kit's filler rules. Each layer has its GDS layer number, its shapes as width and height
# pairs tried from the largest, its spacing between fill shapes and its spacing to its own wires, pins and
# obstructions. Metal1 to Metal5 take 1 to 5 um shapes, long along the layer's routing direction so that
# the narrow ones fit between its wires; TopMetal1 takes 5 to 10 um shapes
set fill_layers {
  Metal1    {8   {{5 5} {5 3} {5 2} {5 1} {3 3} {3 2} {3 1} {2 2} {2 1} {1 1}} 0.42 0.42}
  Metal2    {10  {{5 5} {3 5} {2 5} {1 5} {3 3} {2 3} {1 3} {2 2} {1 2} {1 1}} 0.42 0.42}
  Metal3    {30  {{5 5} {5 3} {5 2} {5 1} {3 3} {3 2} {3 1} {2 2} {2 1} {1 1}} 0.42 0.42}
  Metal4    {50  {{5 5} {3 5} {2 5} {1 5} {3 3} {2 3} {1 3} {2 2} {1 2} {1 1}} 0.42 0.42}
  Metal5    {67  {{5 5} {5 3} {5 2} {5 1} {3 3} {3 2} {3 1} {2 2} {2 1} {1 1}} 0.42 0.42}
  TopMetal1 {126 {{10 10} {5 5}} 3.0 3.0}
}
set fill_datatype 22
set fill_edge_margin 3.0

# the rules file that density_fill reads
set fill_rules [stage_file final fill_rules.json]
set fill_spacing [dict create]
set entries {}
set refilled [expr {$change_start eq "" ? [dict keys $fill_layers] : $::env(FLOW_FILL_LAYERS)}]
dict for {name layer} $fill_layers {
  lassign $layer number shapes fill_space wire_space
  dict set fill_spacing $name $wire_space
  if {[lsearch -exact $refilled $name] < 0} {
    continue
  }
  set widths [join [lmap shape $shapes {format %.2f [lindex $shape 0]}] ", "]
  set heights [join [lmap shape $shapes {format %.2f [lindex $shape 1]}] ", "]
  lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
      "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %.2f, "space_to_non_fill": %.2f}}} \
    $name $number $name $fill_datatype $widths $heights $fill_space $wire_space]
}
set channel [open $fill_rules w]
puts $channel "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
close $channel

# keep-outs in um around the wires of each class of nets that fill would slow. Each is a fill obstruction drawn
# that far out from the wire, since the fill reaches an obstruction's edge. Metal1 to Metal3 can give up little
# density, so there the keep-outs but the setup-critical one are limited to 0.6 um
set fill_keep_out {clock 1.0 port 1.0 bus 1.0 read 1.0 critical 2.0}
set fill_keep_out_limit {Metal1 0.6 Metal2 0.6 Metal3 0.6}
set fill_read_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

proc layer_keep_out {name distance} {
  global fill_keep_out_limit
  if {$distance <= 1.0 && [dict exists $fill_keep_out_limit $name]} {
    return [expr {min($distance, [dict get $fill_keep_out_limit $name])}]
  }
  return $distance
}

set keep_outs {}
proc keep_out {layer box distance} {
  global block fill_spacing keep_outs
  set name [$layer getName]
  if {![dict exists $fill_spacing $name]} {
    return
  }
  set grow [dbu [layer_keep_out $name $distance]]
  lassign $box x_min y_min x_max y_max
  set obstruction [odb::dbObstruction_create $block $layer [expr {$x_min - $grow}] [expr {$y_min - $grow}] \
    [expr {$x_max + $grow}] [expr {$y_max + $grow}]]
  $obstruction setFillObstruction 1
  lappend keep_outs $obstruction
}

proc keep_out_net {net distance} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 0}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          keep_out $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $distance
        }
      } else {
        keep_out [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $distance
      }
      incr count
    }
  }

  # the path walk skips the router's patches, whose corners are offsets from the point before them
  set decoder [odb::dbWireDecoder]
  set patches 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      keep_out [$decoder getLayer] [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] \
        $distance
      incr patches
    }
  }
  return [list $count $patches]
}

# the nets that each keep-out class covers, by query
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# a net and the nets that its repeaters drive, up to the first cell that is not a repeater
proc repeated_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach next [output_nets $inst] {
          if {[lsearch -exact $found $next] < 0} {
            lappend found $next
            lappend queue $next
          }
        }
      }
    }
  }
  return $found
}

set classes [dict create clock {} port {} bus {} read {} critical {}]

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  if {$type eq "CLOCK"} {
    dict lappend classes clock $net
  }
  if {[llength [$net getBTerms]]} {
    dict lappend classes port $net
  }
}

# the bus's first stage drives the long wire across the block to the second
foreach bterm [$block getBTerms] {
  if {![string match "agg_in*" [$bterm getName]]} {
    continue
  }
  foreach input [repeated_nets [$bterm getNet]] {
    foreach iterm [$input getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        foreach net [output_nets $inst] {
          dict lappend classes bus {*}[repeated_nets $net]
        }
      }
    }
  }
}

# the 512-word reads, from the macro's data outputs to the capture flip-flops
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_read_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach net [output_nets $inst] {
    dict lappend classes read {*}[repeated_nets $net]
  }
}

# the nets of every path whose setup slack at the slow corner is below the margin on the unfilled wires. The
# margin is about twice the most that fill without keep-outs took from a path, since the router's extraction
# here reads a little more capacitance than the final one
set fill_critical_margin 0.4
if {$change_start eq ""} {
  read_corner_parasitics fill
  set critical_paths [find_timing_paths -scene func_slow -path_delay max -slack_max $fill_critical_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $critical_paths {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict lappend classes critical [sta::sta_to_db_net $net]
      }
    }
  }
  puts "flow: [llength $critical_paths] paths below $fill_critical_margin ns of setup slack at the slow corner"
} else {
  # a metal change keeps the critical nets of the revision that it changes, and its bus nets too, since the
  # change's database may lack the masters' sequential flags that the bus query reads
  foreach class {critical bus} {
    set channel [open [file join [file dirname $change_start] fill_${class}_nets.txt]]
    foreach name [split [string trim [read $channel]] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict lappend classes $class $net
      }
    }
    close $channel
  }
}

# each class's nets and its keep-out on every filled layer, for the distance check of the filled DEF
set channel [open [stage_file final fill_keep_outs.txt] w]
foreach class [dict keys $classes] {
  foreach name [dict keys $fill_layers] {
    puts $channel "$class $name [layer_keep_out $name [dict get $fill_keep_out $class]]"
  }
}
close $channel

foreach class [dict keys $classes] {
  set shapes 0
  set patches 0
  set nets [lsort -unique [dict get $classes $class]]
  set channel [open [stage_file final fill_${class}_nets.txt] w]
  foreach net $nets {
    puts $channel [$net getName]
    lassign [keep_out_net $net [dict get $fill_keep_out $class]] net_shapes net_patches
    incr shapes $net_shapes
    incr patches $net_patches
  }
  close $channel
  puts "flow: fill keep-out $class, [llength $nets] nets, $shapes wire shapes, $patches patches,\
    [dict get $fill_keep_out $class] um"
}

# the pins, whose outside wires the chip draws later
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep_out [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [dict get $fill_keep_out port]
    }
  }
}

# fill inside the die, clear of its edge
set die [$block getDieArea]
set margin [dbu $fill_edge_margin]
set area [list [microns [expr {[$die xMin] + $margin}]] [microns [expr {[$die yMin] + $margin}]] \
  [microns [expr {[$die xMax] - $margin}]] [microns [expr {[$die yMax] - $margin}]]]
density_fill -rules $fill_rules -area $area

# the kept layers' fill, as the changed revision's filled DEF has it
if {$change_start ne ""} {
  set kept 0
  set channel [open $change_start]
  set in_fills 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^FILLS } $line]} {
      set in_fills 1
    } elseif {[regexp {^END FILLS} $line]} {
      break
    } elseif {$in_fills} {
      if {![regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> name x1 y1 x2 y2]} {
        error "flow: unread fill line in $change_start: $line"
      }
      if {[lsearch -exact $refilled $name] < 0} {
        odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2
        incr kept
      }
    }
  }
  close $channel
  puts "flow: $kept fill shapes kept from $change_start, layers [join $refilled {, }] filled again"
}

foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

set counts [dict create]
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
dict for {layer count} $counts {
  puts "flow: $count fill shapes on $layer"
}
if {[dict exists $counts TopMetal2]} {
  error "flow: fill on TopMetal2, which belongs to the chip"
}

save_stage final 13_filled.odb
write_def [stage_file final ifc_filled.def]
