source flow/common.tcl

# port budgets count from the tree from here on
set ::clock_tree_built 1
load_scenes cts 7_tree.odb
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
set_dont_use $dont_use_cells

# a buffer of its own between every port and the registers or logic behind it, kept through the
# repairs that follow; a port may meet macros directly
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isDoNotTouch] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port]
    set side X
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port]
    set side A
  }

  # the buffer stands beside the cells that it serves, because the bus pins lie over the macro columns
  set inst [$block findInst [get_full_name $buffer]]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm $side] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && ![string match *antenna* [[$other getMaster] getName]]} {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set_dont_touch $buffer
  incr buffered
}
puts "flow: $buffered ports got a buffer"
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

foreach scene [scenes] {
  puts [format "flow: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}

save_stage cts 8_cts.odb
write_def [stage_file cts ifc_cts.def]
