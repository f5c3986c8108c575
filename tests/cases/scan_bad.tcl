#!/usr/bin/env tclsh
# Writes swapped_chains.txt, with chain 3 positions 500 and 501 exchanged, and
# cut.v, in which chain 1 is cut at position 700 by tying its scan input low.
lassign $argv chain_file netlist output_dir

set channel [open $chain_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set first [lsearch -regexp $lines {^3 500 }]
set second [lsearch -regexp $lines {^3 501 }]
set swapped [lreplace $lines $first $first "3 500 [lindex [lindex $lines $second] 2]"]
set swapped [lreplace $swapped $second $second "3 501 [lindex [lindex $lines $first] 2]"]
set channel [open [file join $output_dir swapped_chains.txt] w]
puts $channel [join $swapped \n]
close $channel

set cut_flop [lindex [lindex $lines [lsearch -regexp $lines {^1 700 }]] 2]
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$cut_flop " $text]
if {$start < 0 || ![regexp -indices -start $start {\.SCD\([^)]*\)} $text scan_pin]} {
  error "no scan input found for $cut_flop"
}
set text [string replace $text {*}$scan_pin ".SCD(1'b0)"]
set channel [open [file join $output_dir cut.v] w]
puts -nonewline $channel $text
close $channel
puts "scan_bad: chain 3 positions 500 and 501 swapped, chain 1 cut before $cut_flop"
