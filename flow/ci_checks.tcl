source flow/common.tcl

load_stage place 5_global.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# unconstrained endpoints
set listing [stage_file place unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
set unconstrained [lmap line [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s+\S}] {string trim $line}]
close $channel
puts "flow: [llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 9]"
if {[llength $unconstrained] > 0} {
  lappend failures "unconstrained endpoints"
}

# constraints that match nothing, in the floorplan and in this session
foreach report [list [stage_file floorplan constraints_unmatched.txt] [stage_file place constraints_unmatched.txt]] {
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    puts "flow: constraints that match nothing: [lrange $lines 0 9]"
    lappend failures "unmatched constraints"
  }
}

# macros placed, fixed, on the grid, inside the core, unrotated and apart
lassign [core_box] core_left core_bottom core_right core_top
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "orientation [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[microns [$box xMin]] < $core_left || [microns [$box yMin]] < $core_bottom
      || [microns [$box xMax]] > $core_right || [microns [$box yMax]] > $core_top} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[llength $faults] > 0} {
    puts "flow: macro [$inst getName]: [join $faults {, }]"
    lappend failures "illegal macro"
  }
}
puts "flow: [llength $macros] macros checked"

# every supply pin on its net, and every cell on the grid once legalized here
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "flow: [llength $unconnected] supply pins without a net [lrange $unconnected 0 9]"
if {[llength $unconnected] > 0} {
  lappend failures "unconnected supply"
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    lappend failures "unconnected supply on $net"
  }
}

if {[llength $failures] > 0} {
  puts "flow: FAIL [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "flow: PASS constraints, macros and supplies after global placement"
