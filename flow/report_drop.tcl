source flow/common.tcl

# the placed database unless a later stage is named
set stage place
set database 6_placed.odb
if {[info exists ::env(FLOW_REPORT_STAGE)]} {
  lassign $::env(FLOW_REPORT_STAGE) stage database
}
set report $build_dir/$stage/drop.rpt

foreach file [corner_libraries $slow_corner] {
  read_liberty $file
}
read_db $build_dir/$stage/$database
read_sdc $::env(FLOW_SDC)
source $rc_script
estimate_parasitics -placement

# default activity, held to the random-data rate in transitions per cycle of the fastest clock
# propagation adds the input rates at every XOR, so nets of the FFT multipliers reach tens of transitions
# a cycle and their cells draw up to a hundred times the workload's power; every such net is set to the limit
set drop_activity_limit 0.5
set period [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]
set held {}
foreach pin [get_pins -hierarchical *] {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "propagated" && $density * $period * 1e-9 > $drop_activity_limit
      && ![get_property $pin is_clock]} {
    lappend held $pin $duty
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -activity $drop_activity_limit -duty $duty
}
set power [lindex [sta::design_power [sta::cmd_scene]] 3]

# kit resistances
# set_layer_rc has written its per-length wire values into the database's layers (Metal1 ten times the
# kit's sheet resistance, vias a tenth of the kit's), so the technology LEF's values are put back
set tech [ord::get_db_tech]
set restored {}
set layer ""
set channel [open $tech_lef]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    [$tech findLayer $layer] setResistance $value
    lappend restored $layer
  }
}
close $channel
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $restored} {
    error "flow: $tech_lef gives no resistance for [$layer getName]"
  }
}

# feed points where the chip's TopMetal2 straps cross the supply pins, as sign-off feeds them
set channel [open $feed_points]
set feeds [read $channel]
close $channel
set block [ord::get_db_block]
set supply 1.08
foreach {net level} [list VDD $supply VSS 0.0] {
  set pin_boxes {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {![regexp "(?n)^sources\\.$net = \\\[(.*)\\\]\\s*\$" $feeds -> points]} {
    error "flow: $feed_points has no sources for $net"
  }
  set sources $build_dir/$stage/sources_$net.csv
  set output [open $sources w]
  set count 0
  foreach {-> name x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    set on_pin 0
    foreach box $pin_boxes {
      lassign $box pin_layer left bottom right top
      if {$pin_layer eq $name && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set on_pin 1
        break
      }
    }
    if {!$on_pin} {
      error "flow: feed point of $net at $x $y on $name lies on none of its pins"
    }
    puts $output "$x, $y, $supply_strap_width, $level"
    incr count
  }
  close $output
  if {$count == 0} {
    error "flow: no feed point of $net could be read from $feed_points"
  }
  set feed_count($net) $count
}

# static drop of each rail at the slow corner
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set channel [open $report w]
puts $channel [format "static drop at %.2f V and %.1f mW, default activity held to %.1f per cycle on %d pins,\
  placement parasitics, the kit's resistances, fed at %d VDD and %d VSS points where TopMetal2 crosses" \
  $supply [expr {1000.0 * $power}] $drop_activity_limit [expr {[llength $held] / 2}] $feed_count(VDD) \
  $feed_count(VSS)]
set worst_pct 0.0
foreach {net level} [list VDD $supply VSS 0.0] {
  set voltages $build_dir/$stage/voltage_$net.csv
  analyze_power_grid -net $net -vsrc $build_dir/$stage/sources_$net.csv -voltage_file $voltages
  set input [open $voltages]
  gets $input
  set worst 0.0
  set worst_pin ""
  set pins 0
  while {[gets $input line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    incr pins
    set drop [expr {abs($level - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin "$instance/$terminal on $layer at $x $y"
    }
  }
  close $input
  if {$pins == 0} {
    error "flow: $voltages holds no pin of $net"
  }
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $channel [format "%s worst drop %.3f mV (%.3f %%) at %s" $net [expr {1000.0 * $worst}] $pct $worst_pin]
}
close $channel
puts [format "flow: worst static drop %.3f %% against %.1f %%" $worst_pct $ir_drop_limit_pct]
if {$worst_pct > $ir_drop_limit_pct} {
  exit 1
}
