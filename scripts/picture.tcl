source flow/settings.tcl

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set objects {}
lappend objects "die [box_um [$block getDieArea]]"
foreach master $fill_cells {
  lappend objects "filler $master"
}
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right

# macros by master and instance path, named as in the macro table
foreach {name instance master column orientation} $macro_table {
  set pattern "^[string map {. {[./]}} $instance]\[./\]"
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "picture: $name matches [llength $found] instances of $master"
  }
  lappend objects "macro $name $master [box_um [[lindex $found 0] getBBox]]"
}

# the corridor that the grid keeps free of Metal5 straps
set corridor_bottom [expr {$bus_corridor_centre - $bus_corridor_height / 2.0}]
set corridor_top [expr {$bus_corridor_centre + $bus_corridor_height / 2.0}]
lappend objects "corridor $core_left $corridor_bottom $core_right $corridor_top"

# bus stages and the nets between them, traced back from agg_out through repeaters and hold
# buffers; a cell with a second signal input would be logic on the bus
set scan_masters [dict values $scan_cell_map]
proc trace_back {net} {
  global scan_masters
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list $nets NULL]
    }
    if {[[$driver getMaster] getName] in $scan_masters} {
      return [list $nets $driver]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "picture: [plain [$driver getName]] on the bus has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "picture: a bus net ends without a driver"
}

set bus_nets {}
for {set bit 0} {$bit < 144} {incr bit} {
  set port [$block findBTerm "agg_out\[$bit\]"]
  if {$port eq "NULL"} {
    error "picture: no port agg_out\[$bit\]"
  }
  lassign [trace_back [$port getNet]] nets second
  lappend bus_nets {*}$nets
  if {$second eq "NULL"} {
    error "picture: agg_out\[$bit\] has no second stage"
  }
  lassign [trace_back [[$second findITerm D] getNet]] nets first
  lappend bus_nets {*}$nets
  if {$first eq "NULL"} {
    error "picture: the second stage of bit $bit has no first stage"
  }
  lassign [trace_back [[$first findITerm D] getNet]] nets start
  lappend bus_nets {*}$nets
  set ports {}
  foreach bterm [[lindex $nets end] getBTerms] {
    lappend ports [$bterm getName]
  }
  if {$start ne "NULL" || "agg_in\[$bit\]" ni $ports} {
    error "picture: the first stage of bit $bit is not fed from agg_in\[$bit\]"
  }
  lappend objects "stage first [box_um [$first getBBox]]" "stage second [box_um [$second getBBox]]"
}
foreach net $bus_nets {
  lappend objects "bus [plain [$net getName]]"
}

# spare clusters, each the box round its cells
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> prefix]} {
    set box [$inst getBBox]
    if {[dict exists $spares $prefix]} {
      lassign [dict get $spares $prefix] x0 y0 x1 y1
      dict set spares $prefix [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spares $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {prefix box} $spares {
  lappend objects "spare $prefix [format "%.3f %.3f %.3f %.3f" {*}[lmap value $box {um $value}]]"
}

set channel [open $::env(PICTURE_OBJECTS) w]
puts $channel [join $objects "\n"]
close $channel
puts "picture: [expr {[llength $macro_table] / 5}] macros, [llength [lsearch -all $objects {stage *}]] bus stage flip-flops, [llength $bus_nets] bus nets, [dict size $spares] spare clusters"
