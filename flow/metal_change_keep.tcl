source flow/common.tcl

# the spliced DEF: the changed revision with its pins moved, its touched nets cut and the new wiring joined in
set final_dir $build_dir/final
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $final_dir/spliced.def
source $::env(FLOW_CHANGE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach name [split [string trim [read [open $final_dir/spares_used.txt]]] \n] {
  [$block findInst $name] setDoNotTouch 1
}
check_placement -verbose

# where a connection meets its net's kept wiring at a pin, the two can leave a notch narrower than the spacing
# rule within the one net. A patch of the net's own metal fills each such notch
set markers $final_dir/drc.rpt
drt::check_drc -output_file $markers
set channel [open $markers]
set text [read $channel]
close $channel
set patches 0
foreach {- type net x_min y_min x_max y_max layer} [regexp -all -inline -line \
    {^violation type: (.*)\n\s*srcs: net:(\S+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $text] {
  if {$type ne "Metal Spacing" || $layer ni {Metal1 Metal2 Metal3}} {
    continue
  }
  set wire [[$block findNet $net] getWire]
  set x [dbu $x_min]
  set y [dbu $y_min]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addRect 0 0 [expr {[dbu $x_max] - $x}] [expr {[dbu $y_max] - $y}]
  $encoder end
  incr patches
}
if {$patches > 0} {
  drt::check_drc -output_file $markers
  set channel [open $markers]
  set text [read $channel]
  close $channel
}
set violations [regexp -all -line {^violation type} $text]
set antennas [check_antennas -report_file $final_dir/antenna.rpt]

# the change's flip-flops on their chains, after the flip-flop that each follows
set chains [dict create]
foreach {chain after spare} $change_chains {
  dict set chains [string map {\\ {}} $after] [list $chain $spare]
}
set source [open $::env(FLOW_CHANGE_CHAINS)]
set target [open $final_dir/scan_chains.txt w]
set shift 0
set current -1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*#} $line]} {
    puts $target $line
    continue
  }
  lassign $line chain position name
  if {$chain != $current} {
    set current $chain
    set shift 0
  }
  puts $target "$chain [expr {$position + $shift}] $name"
  if {[dict exists $chains $name]} {
    lassign [dict get $chains $name] spare_chain spare
    if {$spare_chain != $chain} {
      error "flow: $name is on chain $chain, not on chain $spare_chain as the change expects"
    }
    incr shift
    puts $target "$chain [expr {$position + $shift}] $spare"
    dict unset chains $name
  }
}
close $source
close $target
if {[dict size $chains] > 0} {
  error "flow: the chains lack [dict keys $chains], which the change follows"
}

# the spares used, each with the distance from its inputs' drivers and to its output's loads
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set record [open $final_dir/change_spares.txt w]
puts $record [format "%-24s %-16s %-10s %12s %12s" spare master cluster "drivers um" "loads um"]
foreach name [split [string trim [read [open $final_dir/spares_used.txt]]] \n] {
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
close $record

puts "flow: $change_name kept above Metal3, $patches notches filled, $violations router violations and $antennas antenna violations"
if {$violations > 0} {
  error "flow: the spliced layout has $violations router violations ($markers)"
}

set channel [open $final_dir/change_pins.txt w]
foreach {inst_name pin net_name} $change_connections {
  puts $channel "[[$block findInst $inst_name] getName]/$pin"
}
close $channel

save_stage final 12_final.odb
write_def $final_dir/ifc.def
write_verilog $final_dir/ifc.v
write_verilog -include_pwr_gnd $final_dir/ifc_power.v
set channel [open $final_dir/lefs.txt w]
puts $channel [concat $tech_lef $cell_lef $sram_lefs]
close $channel
