source flow/common.tcl

set report $build_dir/place/timing.rpt

define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries [set ${corner}_corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/place/6_placed.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
estimate_parasitics -placement

# worst endpoint of each unit, by the first level of the instance name
proc unit_table {corner delay} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    set endpoint [get_property $path_end endpoint]
    set pin [get_full_name $endpoint]
    set slack [get_property $path_end slack]
    set unit [lindex [split $pin "./"] 0]
    if {![string match u_* $unit]} {
      set unit "(ports)"
    }
    if {![dict exists $rows $unit]} {
      dict set rows $unit [list 0 0 0.0 1e30 "" ""]
    }
    lassign [dict get $rows $unit] count failing total worst worst_pin worst_endpoint
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $pin
      set worst_endpoint $endpoint
    }
    dict set rows $unit [list $count $failing $total $worst $worst_pin $worst_endpoint]
  }
  return $rows
}

set channel [open $report w]
foreach {corner delay label} {slow max setup fast max setup slow min hold fast min hold} {
  set rows [unit_table $corner $delay]
  puts $channel "$label at the $corner corner, [expr {100 * $ocv_derate}] % derate, ideal clocks, placement parasitics"
  puts $channel [format "%-18s %9s %8s %10s %10s  %s" unit endpoints failing "tns (ns)" "worst (ns)" "worst endpoint"]
  foreach unit [lsort [dict keys $rows]] {
    lassign [dict get $rows $unit] count failing total worst worst_pin
    puts $channel [format "%-18s %9d %8d %10.3f %10.3f  %s" $unit $count $failing $total $worst $worst_pin]
  }
  puts $channel ""
}

puts $channel "worst setup path of each unit at the slow corner"
close $channel
set rows [unit_table slow max]
foreach unit [lsort [dict keys $rows]] {
  set channel [open $report a]
  puts $channel "\n$unit"
  close $channel
  report_checks -corner slow -path_delay max -to [lindex [dict get $rows $unit] 5] \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 >> $report
}

report_checks -corner slow -path_delay max -digits 3
report_checks -corner fast -path_delay min -digits 3
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set total [total_negative_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts [format "flow: %s corner, setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner $setup $total $hold]
}
check_setup -unconstrained_endpoints
