# a new instance takes the old one's nets and name, because the twin has more
# pins than swapMaster allows
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_cell_map $master_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_cell_map $master_name]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "scan_twin_$swapped"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_d(f|l)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "flow: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "flow: $swapped flip-flops swapped for their scan twins"
