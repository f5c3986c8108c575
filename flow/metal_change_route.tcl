source flow/common.tcl

# a scratch session on the cut DEF: every wire that the change keeps is held as special wiring, so the router sees
# it as fixed metal and routes only the change's connections, on Metal1 to Metal3
set final_dir $build_dir/final
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $final_dir/cut.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the connections: a whole new net, or new pins joined at a kept pin of their net, as a net of their own here
set routed {}
set join_pins {}
set channel [open $final_dir/plan.txt]
set number 0
while {[gets $channel line] >= 0} {
  if {[llength $line] == 0} {
    continue
  }
  set kind [lindex $line 0]
  set name [lindex $line 1]
  if {$kind eq "route"} {
    lappend routed $name
    continue
  }
  if {$kind ne "join"} {
    error "flow: unparsed plan line: $line"
  }
  set join [odb::dbNet_create $block "${name}__join_[incr number]"]
  foreach {inst_name pin} [lrange $line 2 end] {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "flow: the plan names $inst_name/$pin, which the database lacks"
    }
    lappend join_pins [list $iterm $name $join]
    $iterm disconnect
    $iterm connect $join
  }
  lappend routed [$join getName]
}
close $channel

# shapes at a pin that a connection starts from stay out of the held wiring, so that the router can reach the pin
set keep_clear [dict create]
foreach item $join_pins {
  lassign $item iterm name join
  set box [$iterm getBBox]
  dict lappend keep_clear $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $join]
}

proc clears_pin {net layer x_min y_min x_max y_max} {
  global keep_clear
  set net [string map {\\ {}} $net]
  if {($layer ne "Metal1" && $layer ne "Via1") || ![dict exists $keep_clear $net]} {
    return 0
  }
  foreach box [dict get $keep_clear $net] {
    lassign $box left bottom right top
    if {$x_min <= $right && $left <= $x_max && $y_min <= $top && $bottom <= $y_max} {
      return 1
    }
  }
  return 0
}

# every other net is held
set held 0
set held_shapes 0
set held_nets {}
set shape [odb::dbShape]
set routed_names [lmap name $routed {string map {\\ {}} $name}]
foreach net [$block getNets] {
  if {[string map {\\ {}} [$net getName]] in $routed_names || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set x_min [$shape xMin]
      set y_min [$shape yMin]
      set x_max [$shape xMax]
      set y_max [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set cut_layer [expr {[regexp -nocase {^via1} [$via getName]] ? "Via1" : "other"}]
        if {[clears_pin [$net getName] $cut_layer $x_min $y_min $x_max $y_max]} {
          continue
        }
        odb::dbSBox_create $swire $via [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] NONE
      } else {
        set layer [$shape getTechLayer]
        if {[clears_pin [$net getName] [$layer getName] $x_min $y_min $x_max $y_max]} {
          continue
        }
        odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "flow: $held nets held with $held_shapes shapes, [llength $routed] connections to route"

# the connections, on Metal1 to Metal3 alone
set_routing_layers -signal Metal1-Metal3
foreach {layer adjustment} $layer_adjustments {
  if {$layer in {Metal1 Metal2 Metal3}} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -allow_congestion {*}$global_route_options
set markers $final_dir/drc_scratch.rpt
detailed_route -output_drc $markers -bottom_routing_layer Metal1 -top_routing_layer Metal3 -verbose 1 \
  {*}$route_options

# the change stops here when a connection is open, breaks a rule, or would need Metal4 or above. A marker between
# a connection and the net that it joins is no fault, because the two are one net once the wiring is spliced
set channel [open $markers]
set text [read $channel]
close $channel
set violations 0
foreach {- type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
  set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {
    regsub {__join_[0-9]+$} [string map {\\ {}} [string range $source 4 end]] {}
  }]]
  if {[llength $nets] == 1 && [llength [regexp -all -inline {inst:\S+} $sources]] == 0 \
      && [regexp {__join_} $sources] && [regexp {net:\S+ net:\S+} $sources]} {
    continue
  }
  # held wiring alone: the router cannot have made it, and the check of the spliced layout judges it
  set routed_sources [lmap source [regexp -all -inline {net:\S+} $sources] {
    expr {[string map {\\ {}} [string range $source 4 end]] in $routed_names ? 1 : 0}
  }]
  if {1 ni $routed_sources} {
    continue
  }
  puts "flow: router marker $type, $sources"
  incr violations
}
if {$violations > 0} {
  error "flow: the connections on Metal1 to Metal3 leave $violations router violations ($markers); the change\
    would need Metal4 or above, or another choice of spares"
}
set iterator [odb::dbWireShapeItr]
foreach name $routed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "flow: connection $name was not routed; it would need Metal4 or above"
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set name_of_via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
      if {![regexp -nocase {^via[12]} $name_of_via]} {
        error "flow: connection $name uses via $name_of_via, above Via2"
      }
    } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3}} {
      error "flow: connection $name uses [[$shape getTechLayer] getName], above Metal3"
    }
  }
}

# only the connections' wiring is wanted from this session
foreach net [concat $held_nets [lmap name $routed {$block findNet $name}]] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $final_dir/connections.def
puts "flow: [llength $routed] connections routed on Metal1 to Metal3, no router violation"
