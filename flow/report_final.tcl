source flow/common.tcl

set ::clock_tree_built 1
load_scenes final 12_final.odb
set report [stage_file final timing.rpt]
read_corner_parasitics final

# slack of every scene, then the limits
set channel [open $report w]
puts $channel "extracted parasitics, [expr {100 * $ocv_derate}] % derate, propagated clocks"
puts $channel [format "%-12s %10s %10s %10s %10s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
foreach scene [scenes] {
  set row [list [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
    [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
  puts $channel [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene {*}$row]
  puts [format "flow: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $scene {*}$row]
}
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $channel [format "\nlimit violations: slew %d, capacitance %d, fanout %d" {*}$limits]
puts [format "flow: limit violations, slew %d, capacitance %d, fanout %d" {*}$limits]
close $channel

# worst paths: the latest endpoints of each scene, then the worst path in full
foreach scene [scenes] {
  foreach delay {max min} {
    set channel [open $report a]
    puts $channel "\n$scene, [dict get {max setup min hold} $delay]"
    close $channel
    report_checks -scene $scene -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 3 >> $report
    report_checks -scene $scene -path_delay $delay -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 3 >> $report
  }
}

# how far each macro's clock leads the registers that take its read data
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}
set channel [open $report a]
puts $channel "\nmacro clock lead over the registers that take the read data, func mode (ns)"
puts $channel [format "%-42s %10s %10s" macro slow fast]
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
  set row {}
  foreach scene {func_slow func_fast} {
    set sum 0.0
    foreach pin $capture {
      set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    lappend row [expr {$sum / [llength $capture] - [clock_arrival $clock_pin $scene]}]
  }
  puts $channel [format "%-42s %10.3f %10.3f" [$inst getName] {*}$row]
}
close $channel

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 3 >> $report
check_setup -unconstrained_endpoints >> $report
