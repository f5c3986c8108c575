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

proc read_layout {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::env(CHECK_LEFS) {
    odb::read_lef $db $lef
  }
  if {[odb::read_def [$db getTech] $def] eq "NULL"} {
    error "cannot read $def"
  }
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [format %.3f [expr {double($value) / [$block getDefUnits]}]]
}

# netlist
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
suppress_message ORD 2011
link_design ifc
set netlist [ord::get_db_block]

# bus stages, traced from agg_in through buffers to each flip-flop and on to agg_out
set buffer_pattern {^sg13g2_(buf|dlygate)}
set flop_pattern {^sg13g2_s?df}
set ignored_pattern {^sg13g2_(antenna|fill|decap|tap)}

set path_buffers 0

proc reach {net} {
  global buffer_pattern flop_pattern ignored_pattern path_buffers
  set flops {}
  set ports {}
  set others {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $ignored_pattern $master] || $pin eq "SCD"} {
        continue
      } elseif {[regexp $buffer_pattern $master]} {
        incr path_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp $flop_pattern $master] && $pin eq "D"} {
        lappend flops $inst
      } else {
        lappend others "[$inst getName]/$pin ($master)"
      }
    }
  }
  return [list $flops [lsearch -all -inline -not -glob $ports {scan_out*}] $others]
}

set faults {}
set bits 0
set stage_flops 0
foreach bterm [$netlist getBTerms] {
  if {![regexp {^agg_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  incr bits
  set net [$bterm getNet]
  set stages 0
  while {$net ne "NULL"} {
    lassign [reach $net] flops ports others
    if {[llength $others] > 0} {
      lappend faults "agg_in\[$bit\] after $stages stages reaches [join $others {, }]"
      break
    }
    if {$ports eq [list "agg_out\[$bit\]"] && [llength $flops] == 0} {
      if {$stages != 2} {
        lappend faults "agg_in\[$bit\] reaches agg_out\[$bit\] through $stages register stages instead of 2"
      }
      incr stage_flops $stages
      break
    }
    if {[llength $flops] != 1 || [llength $ports] > 0 || $stages == 2} {
      lappend faults "agg_in\[$bit\] after $stages stages reaches [llength $flops] flip-flops and ports {$ports}"
      break
    }
    incr stages
    set net [[[lindex $flops 0] findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    lappend faults "agg_in\[$bit\] ends on an unconnected pin after $stages stages"
  }
}
if {$bits != 144} {
  lappend faults "$bits agg_in bits found, not 144"
}
report "bus stages" $faults "$bits bits through $stage_flops flip-flops and $path_buffers buffers in $::env(CHECK_NETLIST)"

# pin sides
set block [read_layout $::env(CHECK_DEF)]
set die [$block getDieArea]
set faults {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    egress_* { set side north }
    agg_in* { set side east }
    agg_out* { set side west }
    clk_* - rst_* - ddc_* - ring_* - test_mode - scan_* { set side south }
    default { set side none }
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  if {$edges ne $side} {
    lappend faults "$name on [expr {$edges eq {} ? {no edge} : $edges}], not $side"
  }
  incr pins
}
report "pin sides" $faults "$pins signal pins in $::env(CHECK_DEF)"

# pin positions, recorded and compared with a reference layout and with the first release's list. The
# record gives the outline, then each pin shape by edge and along it, so that the pin order shows too.
proc pin_edge {block box} {
  set die [$block getDieArea]
  if {[$box yMax] == [$die yMax]} {
    return [list north [$box xMin]]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east [expr {-[$box yMin]}]]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south [expr {-[$box xMin]}]]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west [$box yMin]]
  }
  return [list inside 0]
}

proc pin_record {block file} {
  set die [$block getDieArea]
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [pin_edge $block $box] edge position
        set rank [lsearch {north east south west inside} $edge]
        lappend shapes [list $rank $position [list $edge [$bterm getName] [[$box getTechLayer] getName] \
          [microns $block [$box xMin]] [microns $block [$box yMin]] [microns $block [$box xMax]] \
          [microns $block [$box yMax]]]]
      }
    }
  }
  set lines [list [list outline [microns $block [$die xMin]] [microns $block [$die yMin]] \
    [microns $block [$die xMax]] [microns $block [$die yMax]]]]
  set shapes [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $shapes]]]
  foreach shape $shapes {
    lappend lines [lindex $shape 2]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return $lines
}

proc compare_pins {record reference name summary} {
  set faults {}
  foreach line $record {
    if {$line ni $reference} {
      lappend faults "only in the layout: $line"
    }
  }
  foreach line $reference {
    if {$line ni $record} {
      lappend faults "only in the reference: $line"
    }
  }
  if {[llength $faults] == 0 && $record ne $reference} {
    lappend faults "the same shapes in another order"
  }
  report $name $faults $summary
}

# a derivative in a new outline keeps each signal pin's edge, layer and rank along the edge, not its position;
# the supply pins are the grid's straps, whose number follows the outline
proc pin_order {lines} {
  set order {}
  foreach line [lrange $lines 1 end] {
    if {[lindex $line 1] ni {VDD VSS}} {
      lappend order [lrange $line 0 2]
    }
  }
  return $order
}

set compare positions
if {[info exists ::env(CHECK_PIN_COMPARE)] && $::env(CHECK_PIN_COMPARE) ne ""} {
  set compare $::env(CHECK_PIN_COMPARE)
}
if {$compare ni {positions order}} {
  error "CHECK_PIN_COMPARE is $compare, not positions or order"
}

set record [pin_record $block $::env(CHECK_PINS)]
if {[info exists ::env(CHECK_REFERENCE_DEF)] && $::env(CHECK_REFERENCE_DEF) ne ""} {
  set reference [pin_record [read_layout $::env(CHECK_REFERENCE_DEF)] $::env(CHECK_REFERENCE_PINS)]
  if {$compare eq "order"} {
    compare_pins [pin_order $record] [pin_order $reference] "pin order" \
      "[llength $record] lines by edge, name and layer against $::env(CHECK_REFERENCE_DEF)"
  } else {
    compare_pins $record $reference "pin positions" "[llength $record] lines against $::env(CHECK_REFERENCE_DEF)"
  }
} else {
  puts "check: pin positions recorded, [llength $record] lines, no reference given"
}

# the committed list keeps comment lines, which the comparison skips
if {$::env(CHECK_RELEASE_PINS) ne ""} {
  set channel [open $::env(CHECK_RELEASE_PINS)]
  set release {}
  foreach line [split [string trim [read $channel]] \n] {
    if {![string match "#*" $line]} {
      lappend release $line
    }
  }
  close $channel
  if {[llength $release] == 0} {
    error "no pin shapes in $::env(CHECK_RELEASE_PINS)"
  }
  if {$compare eq "order"} {
    compare_pins [pin_order $record] [pin_order $release] "release pin order" \
      "[llength $record] lines by edge, name and layer against $::env(CHECK_RELEASE_PINS)"
  } else {
    compare_pins $record $release "release pins" "[llength $record] lines against $::env(CHECK_RELEASE_PINS)"
  }
} else {
  puts "check: release pins not compared, no list given"
}

if {$failed} {
  exit 1
}
puts "check: PASS all"
