source flow/common.tcl

# the changed revision's routed database; the pins move here and every wire stays for the cut that follows
read_db $::env(FLOW_CHANGE_START)
source $::env(FLOW_CHANGE)
set block [ord::get_db_block]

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
  if {[string map {\\ {}} $found] ne [string map {\\ {}} $driver]} {
    error "flow: net $name is driven by '$found', not by $driver as the change expects"
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# every touched net's pins before the change
set touched {}
set before [dict create]
foreach {inst_name pin net_name} $change_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "flow: the change names instance $inst_name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "flow: $inst_name has no pin $pin"
  }
  if {![string match spare_* $inst_name] && [$iterm isOutputSignal]} {
    error "flow: the change moves output $inst_name/$pin of a design cell"
  }
  set old [$iterm getNet]
  foreach net [list $old [$block findNet $net_name]] {
    if {$net ne "NULL" && [$net getName] ni $touched} {
      lappend touched [$net getName]
      dict set before [$net getName] [lmap other [$net getITerms] {pin_name $other}]
    }
  }
}

# pins onto their new nets; the marks that keep repairs off spares and their ties are cleared while they move
set spares {}
set created {}
foreach {inst_name pin net_name} $change_connections {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
    lappend touched $net_name
    dict set before $net_name {}
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if {[string match spare_* $inst_name]} {
    $inst setDoNotTouch 1
    if {$inst_name ni $spares} {
      lappend spares $inst_name
    }
  }
}

# every pin of every touched net, as kept, lost or new, with its box
set channel [open [stage_file final change_pin_boxes.txt] w]
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "flow: net $name has no pin left after the change"
  }
  set now {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set role [expr {[pin_name $iterm] in [dict get $before $name] ? "kept" : "new"}]
    lappend now [pin_name $iterm]
    puts $channel "$name [pin_name $iterm] $role [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach lost [dict get $before $name] {
    if {$lost ni $now} {
      set iterm [[$block findInst [lindex $lost 0]] findITerm [lindex $lost 1]]
      set box [$iterm getBBox]
      puts $channel "$name $lost lost [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel

set channel [open [stage_file final spares_used.txt] w]
puts $channel [join $spares \n]
close $channel
set channel [open [stage_file final change_nets.txt] w]
puts $channel [join [lsort [lmap name $touched {string map {\\ {}} $name}]] \n]
close $channel

set channel [open [stage_file final change_attach.txt] w]
if {[info exists change_attach]} {
  foreach {net_name inst_name pin attach_inst attach_pin} $change_attach {
    puts $channel "$net_name $inst_name $pin $attach_inst $attach_pin"
  }
}
close $channel

write_def [stage_file final moved.def]
puts "flow: $change_name, [llength $spares] spares, [llength $touched] nets touched, [llength $created] of them new"
