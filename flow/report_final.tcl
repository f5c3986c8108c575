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

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 3 >> $report
check_setup -unconstrained_endpoints >> $report
