# two layouts that the spare check must refuse: the cluster at the register
# ring's registers removed with its tie nets, and a spare whose output drives
# an input of the design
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

# a spare's output onto the nearest input of a logic cell
set spare [$block findInst ${first}_[regsub {^sg13g2_} [lindex $spare_cluster 0] {}]_0]
foreach iterm [$spare getITerms] {
  if {[$iterm isOutputSignal]} {
    set output $iterm
  }
}
set spare_box [$spare getBBox]
set best {}
set best_distance Inf
foreach inst [$block getInsts] {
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
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set best $iterm
      set best_distance $distance
      break
    }
  }
}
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
