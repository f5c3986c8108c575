# three layouts that the spare check must refuse: the cluster at the register
# ring's registers removed with its tie nets, a spare whose output drives an
# input of the design, and two spares used as a metal change would use them
# with a list that names only one
source flow/settings.tcl
set output_dir $::env(BAD_DIR)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set channel [open $::env(CHECK_CLUSTERS)]
set lines [split [string trim [read $channel]] \n]
close $channel
set first [lindex [lindex $lines 0] 0]
set removed [lindex [lsearch -inline -index 5 $lines u_regs] 0]
if {$removed eq ""} {
  error "no cluster of u_regs in $::env(CHECK_CLUSTERS)"
}

# the input or output of the logic cell nearest a spare, on a signal net
proc nearest_pin {spare direction} {
  set spare_box [$spare getBBox]
  set best {}
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
    if {$distance >= $best_distance} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set best $iterm
        set best_distance $distance
        break
      }
    }
  }
  return $best
}

# a spare's output onto the nearest input of a logic cell
set spare [$block findInst ${first}_[regsub {^sg13g2_} [lindex $spare_cluster 0] {}]_0]
foreach iterm [$spare getITerms] {
  if {[$iterm isOutputSignal]} {
    set output $iterm
  }
}
set best [nearest_pin $spare Input]
set original [$best getNet]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block bad_spare_load]
  $output connect $net
}
$best disconnect
$best connect $net
puts "[$spare getName] drives [[$best getInst] getName]/[[$best getMTerm] getName]"
write_def [file join $output_dir output_load.def]
$best disconnect
$best connect $original

# in the first cluster with a clock gate, a multiplexer's A0 and the gate's GATE onto the nets that the
# nearest logic cells drive and the multiplexer's X onto a new net with the nearest input; the list names
# the multiplexer alone
set sequential [lindex [lsearch -inline -index 6 $lines sequential] 0]
set mux [$block findInst ${sequential}_mux2_1_0]
set gate [$block findInst ${sequential}_[regsub {^sg13g2_} $spare_clock_gate {}]_0]
set moves {}
foreach {inst pin} [list $mux A0 $gate GATE] {
  set iterm [$inst findITerm $pin]
  lappend moves $iterm [$iterm getNet]
  set net [[nearest_pin $inst Output] getNet]
  $iterm disconnect
  $iterm connect $net
  puts "[$inst getName]/$pin on [$net getName]"
}
set load [nearest_pin $mux Input]
set original [$load getNet]
set net [odb::dbNet_create $block bad_spare_used]
[$mux findITerm X] connect $net
$load disconnect
$load connect $net
puts "[$mux getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]"
write_def [file join $output_dir used.def]
set channel [open [file join $output_dir used_short.txt] w]
puts $channel [$mux getName]
close $channel
set channel [open [file join $output_dir left_out.txt] w]
puts $channel [$gate getName]
close $channel
$load disconnect
$load connect $original
odb::dbNet_destroy $net
foreach {iterm net} $moves {
  $iterm disconnect
  $iterm connect $net
}

# the cluster without its cells and tie nets
foreach net [$block getNets] {
  if {[string match ${removed}_tie_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[string match ${removed}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "$removed removed"
write_def [file join $output_dir cluster_removed.def]
