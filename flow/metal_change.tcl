source flow/common.tcl

# the revision's routed database, with both corners of every mode
set ::clock_tree_built 1
foreach corner [list $slow_corner $fast_corner] {
  read_corner $corner
}
read_db $::env(FLOW_CHANGE_START)
read_mode_constraints [stage_file final constraints_unmatched.txt]
foreach {mode file} $::env(FLOW_MODES) {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries [set ${corner}_corner]]
  }
}
source $rc_script
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(FLOW_CHANGE)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# the nets that the change reads must be the ones it was worked out on
foreach {name driver} $change_anchors {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flow: the change reads net $name, which the database lacks"
  }
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[$iterm getInst] getName]
    }
  }
  if {$found ne $driver} {
    error "flow: net $name is driven by '$found', not by $driver as the change expects"
  }
}

# pins onto their new nets; spares lose their marks only while they are reconnected
global_route -start_incremental {*}$global_route_options
set touched {}
set spares {}
foreach {inst_name pin net_name} $change_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "flow: the change names instance $inst_name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "flow: $inst_name has no pin $pin"
  }
  set spare [string match spare_* $inst_name]
  if {!$spare && [$iterm isOutputSignal]} {
    error "flow: the change moves output $inst_name/$pin of a design cell"
  }
  if {$spare && $inst_name ni $spares} {
    lappend spares $inst_name
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] ni $touched} {
      lappend touched [$old getName]
    }
    $old setDoNotTouch 0
  }
  if {$net_name ni $touched} {
    lappend touched $net_name
  }
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if {$spare} {
    $inst setDoNotTouch 1
  }
}

# stop on a touched net left without a pin
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "flow: net $name has no pin left after the change"
  }
}

# only the wires of the touched nets are routed again
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$global_route_options
detailed_route -output_drc [stage_file final drc_change.rpt] -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1 {*}$route_options

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "flow: the change left $cells_after cells of $cells_before"
}
check_placement -verbose

set markers [stage_file final drc.rpt]
drt::check_drc -output_file $markers
set channel [open $markers]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file [stage_file final antenna.rpt]]
puts "flow: $change_name, [llength $spares] spares and [llength $touched] nets, $violations router violations and\
  $antennas antenna violations"

# the spares used, each with the distance from its inputs' drivers and to its output's loads, and the nets
# routed again
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set used [open [stage_file final spares_used.txt] w]
set record [open [stage_file final change_spares.txt] w]
puts $record [format "%-24s %-16s %-10s %12s %12s" spare master cluster "drivers um" "loads um"]
foreach name $spares {
  puts $used $name
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set from_drivers 0
  set to_loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [centre [$other getInst]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {[$iterm isOutputSignal]} {
        set to_loads [expr {max($to_loads, $distance)}]
      } elseif {[$other isOutputSignal]} {
        set from_drivers [expr {max($from_drivers, $distance)}]
      }
    }
  }
  regexp {^(spare_[0-9]+)_} $name -> cluster
  puts $record [format "%-24s %-16s %-10s %12.1f %12.1f" $name [[$inst getMaster] getName] $cluster \
    [microns $from_drivers] [microns $to_loads]]
}
close $used
close $record
set channel [open [stage_file final change_nets.txt] w]
foreach name [lsort $touched] {
  puts $channel $name
}
close $channel
set channel [open [stage_file final change_pins.txt] w]
foreach {inst_name pin net_name} $change_connections {
  puts $channel "$inst_name/$pin"
}
close $channel

save_stage final 12_final.odb
write_def [stage_file final ifc.def]
write_verilog [stage_file final ifc.v]
write_verilog -include_pwr_gnd [stage_file final ifc_power.v]
set channel [open [stage_file final lefs.txt] w]
puts $channel [concat $tech_lef $cell_lef $sram_lefs]
close $channel
