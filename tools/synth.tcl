# words: out DIR threads N sdc FILE rtl LIST liberty {FILES} lef {FILES}
array set setting $argv
set out $setting(out)

read_liberty {*}$setting(liberty)
read_lef {*}$setting(lef)
set_thread_count $setting(threads)

# cells that the physical flow bars too, but for the clock gate with a test enable, which synthesis puts
# before every register bank that has an enable; its test enable is tied low here and taken to scan_en
# when the chains are stitched
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_clock_gating -cells sg13g2_slgcp_1

# registers by name, as the proofs pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_core_n rst_ring_n}

set file [open $setting(rtl)]
set sources [split [string trim [read $file]] \n]
close $file
read_rtl -top ifc {*}$sources
link_design ifc

read_sdc -read_dir /opt/signoff $setting(sdc)

# the clock gates and the clock mux are kept as instantiated
set_dont_touch [get_cells {u_*_gate.u_cell u_ring_clock_mux.u_cell}]

synthesize -stages $out/stages -removed $out/removed.txt
write_hints $out/hints

report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt

# cells and area by unit
# generated logic carries no hierarchical name, so each unit also takes the gates in the fan-in of its own
# registers, macros and clock gates. Gates that no unit reaches are counted under top.
set owner {}
set sinks {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first . $name] < 0} continue
  set unit [lindex [split $name .] 0]
  dict set owner $name $unit
  dict lappend sinks $unit $cell
}
set overlap 0
foreach unit [lsort [dict keys $sinks]] {
  set pins [get_pins -of_objects [dict get $sinks $unit] -filter "direction == input"]
  foreach cell [get_fanin -to $pins -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $owner $name]} {
      dict set owner $name $unit
    } elseif {[string first . $name] < 0 && [dict get $owner $name] ne $unit} {
      incr overlap
    }
  }
}

set count {}
set area {}
set macros {}
set flops {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![get_property $cell is_macro]} {
    dict incr flops [expr {[dict exists $owner $name] ? [dict get $owner $name] : "top"}]
  }
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "top"}]
  if {[get_property $cell is_macro]} {
    dict incr macros $unit
    continue
  }
  dict incr count $unit
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + [get_property $cell area]}]
}

set report [open $out/units.txt w]
puts $report [format "%-18s %8s %10s %12s %7s" unit cells registers area_um2 macros]
set total {0 0 0.0 0}
foreach unit [lsort [dict keys $count]] {
  set row [list [dict get $count $unit] [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}] \
    [dict get $area $unit] [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]]
  puts $report [format "%-18s %8d %10d %12.1f %7d" $unit {*}$row]
  set total [lmap sum $total value $row {expr {$sum + $value}}]
}
puts $report [format "%-18s %8d %10d %12.1f %7d" total {*}$total]
puts $report "gates in the fan-in of more than one unit, counted once: $overlap"
close $report

write_netlist $out/ifc.v
