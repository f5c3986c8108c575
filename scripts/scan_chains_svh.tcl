#!/usr/bin/env tclsh
lassign $argv chain_file netlist output

# chain file
set lengths {}
set members {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    puts "scan: FAIL unparsed line in $chain_file: $line"
    exit 1
  }
  set due [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  if {$position != $due} {
    puts "scan: FAIL chain $chain lists position $position where $due is due"
    exit 1
  }
  dict set lengths $chain [expr {$position + 1}]
  lappend members $chain $position $name
}
close $channel

set chains [dict size $lengths]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts "scan: FAIL chains are not numbered 0 to [expr {$chains - 1}]"
    exit 1
  }
}

# every scan flip-flop of the netlist must be on a chain, but the spares that no change has put on one, whose
# scan pins are tied
set channel [open $netlist]
set text [read $channel]
close $channel
set chained_spares 0
foreach {chain position name} $members {
  if {[string match spare_* $name]} {
    if {![regexp -line "^\\s*sg13g2_sdf\\S+\\s+[string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $name]\\s" $text]} {
      puts "scan: FAIL chain $chain lists $name, which is no scan flip-flop of the netlist"
      exit 1
    }
    incr chained_spares
  }
}
set scan_flops [expr {[regexp -all -line {^\s*sg13g2_sdf\S+\s} $text] - [regexp -all -line {^\s*sg13g2_sdf\S+\s+spare_} $text] \
  + $chained_spares}]
if {$scan_flops != [llength $members] / 3} {
  puts "scan: FAIL the netlist has $scan_flops scan flip-flops and the chain file [expr {[llength $members] / 3}]"
  exit 1
}

set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set channel [open $output w]
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int LONGEST = $longest;"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}] {, }]};"
puts $channel "wire \[LONGEST-1:0\] chain_state \[CHAINS\];"
dict for {chain length} $lengths {
  if {$length < $longest} {
    puts $channel "assign chain_state\[$chain\]\[LONGEST-1:$length\] = '0;"
  }
}
foreach {chain position name} $members {
  puts $channel "assign chain_state\[$chain\]\[$position\] = dut.\\$name .Q;"
}
close $channel
puts "scan: $chains chains of [join [dict values $lengths] { }] flip-flops, $scan_flops scan flip-flops in the netlist"
