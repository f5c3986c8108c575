source flow/common.tcl

# the placed database unless a later stage is named
set stage place
set database 6_placed.odb
if {[info exists ::env(FLOW_REPORT_STAGE)]} {
  lassign $::env(FLOW_REPORT_STAGE) stage database
}
set report $build_dir/$stage/drop.rpt

foreach file [corner_libraries $slow_corner] {
  read_liberty $file
}
read_db $build_dir/$stage/$database
read_sdc $::env(FLOW_SDC)
source $rc_script
estimate_parasitics -placement

# static drop at the slow corner with the default activity, fed at every supply pin
set supply 1.08
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set channel [open $report w]
puts $channel "static drop at $supply V, default activity, placement parasitics, fed at the TopMetal1 supply pins"
set worst_pct 0.0
foreach {net level} [list VDD $supply VSS 0.0] {
  set voltages $build_dir/$stage/voltage_$net.csv
  analyze_power_grid -net $net -voltage_file $voltages
  set input [open $voltages]
  gets $input
  set worst 0.0
  set worst_pin ""
  while {[gets $input line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($level - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin "$instance/$terminal at $x $y"
    }
  }
  close $input
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $channel [format "%s worst drop %.2f mV (%.2f %%) at %s" $net [expr {1000.0 * $worst}] $pct $worst_pin]
}
close $channel
puts [format "flow: worst static drop %.2f %% against %.1f %%" $worst_pct $ir_drop_limit_pct]
if {$worst_pct > $ir_drop_limit_pct} {
  exit 1
}
