source flow/common.tcl

# one mode at one corner a session, as sign-off times them, so that each corner's port budgets count from
# its own mean clock arrival
set scene $::env(FLOW_SCENE)
lassign [split $scene _] mode corner
set library [dict get [list slow $slow_corner typical typ_1p20V_25C fast $fast_corner] $corner]

read_corner $library
read_db [stage_file final 12_final.odb]
set ::clock_tree_built 1

# wires ahead of the constraints, so that the port budgets count from the mean clock arrival on them
set parasitics [stage_file final ifc_$corner.spef]
read_spef $parasitics
read_constraints [stage_file final constraints_unmatched_$scene.txt] [dict get $::env(FLOW_MODES) $mode]
set_propagated_clock [all_clocks]
# read the wires again, because the constraints' set_load is timed wrongly until they are
read_spef $parasitics

# a net with loads but no wires would be timed as if it had none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach name [lmap line [split $annotation \n] {string trim $line}] {
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$driver eq "" || $loads > 0} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "flow: $scene, [llength $bare] driven nets have no parasitics, first [lindex $bare 0]"
}

# slack and limits
set report [stage_file final timing_$scene.rpt]
set row [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set channel [open $report w]
puts $channel [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene {*}$row]
puts $channel [format "\n%s, extracted parasitics at %s times the nominal capacitance, %g %% derate, propagated clocks" \
  $scene [dict get $corner_capacitance $corner] [expr {100 * $ocv_derate}]]
puts $channel "\n$scene, libraries"
foreach file [corner_libraries $library] {
  puts $channel "  $file"
}
puts $channel [format "\n%s, limit violations: slew %d, capacitance %d, fanout %d" $scene {*}$limits]
close $channel
puts [format "flow: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $scene {*}$row]
puts [format "flow: %s limit violations, slew %d, capacitance %d, fanout %d" $scene {*}$limits]

# worst slew at the clock pins of registers and macros
set clock_slew 0.0
set clock_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}
set channel [open $report a]
puts $channel [format "\n%s, worst clock pin slew %.1f ps at %s" $scene [expr {1000.0 * $clock_slew}] $clock_slew_pin]
close $channel
puts [format "flow: %s worst clock pin slew %.1f ps at %s" $scene [expr {1000.0 * $clock_slew}] $clock_slew_pin]

# worst endpoints, then the worst path in full
foreach delay {max min} {
  set channel [open $report a]
  puts $channel "\n$scene, [dict get {max setup min hold} $delay]"
  close $channel
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
  report_checks -path_delay $delay -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 >> $report
}

# how far each macro's clock leads the registers that take its read data
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}
if {$mode eq "func"} {
  set channel [open $report a]
  puts $channel "\n$scene, macro clock lead over the registers that take the read data (ns)"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [get_cells [$inst getName]]
    set clock_pin ""
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[sta::is_clock $pin] && [regexp {/[AB]_CLK$} [get_full_name $pin]]} {
        set clock_pin $pin
        break
      }
    }
    set capture {}
    foreach end [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only] {
      foreach pin [get_pins -of_objects [$end instance]] {
        if {[sta::is_clock $pin] && [get_full_name [$pin instance]] ne [$inst getName]} {
          lappend capture $pin
        }
      }
    }
    set sum 0.0
    foreach pin $capture {
      set sum [expr {$sum + [clock_arrival $pin]}]
    }
    set lead [expr {$sum / [llength $capture] - [clock_arrival $clock_pin]}]
    puts $channel [format "  %-42s %10.3f" [$inst getName] $lead]
  }
  close $channel
}

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 3 >> $report
check_setup -unconstrained_endpoints >> $report

# a metal-only change: the worst setup and hold path through each pin that it moved
set change_pins [stage_file final change_pins.txt]
if {[file exists $change_pins]} {
  set channel [open $change_pins]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set report [open [stage_file final change_paths_$scene.txt] w]
  puts $report [format "%-32s %9s %9s  %s" pin "setup ns" "hold ns" "worst setup path"]
  foreach name $names {
    set pin [get_pins $name]
    set row [list $name]
    set setup_path ""
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend row "-"
        continue
      }
      set path [lindex $paths 0]
      lappend row [format "%.3f" [get_property $path slack]]
      if {$delay eq "max"} {
        set setup_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
    puts $report [format "%-32s %9s %9s  %s" {*}$row $setup_path]
  }
  close $report
  puts "flow: $scene, paths through the [llength $names] pins of the change in [stage_file final change_paths_$scene.txt]"
}
