# usage: tclsh remove_port.tcl SOURCE TARGET PORT..
# turns top-level output ports into internal wires in a copy of a netlist
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text match list]} {
  puts stderr "remove_port: no module header in $source"
  exit 1
}
lassign $list first last
set header [string range $text $first $last]

foreach port $ports {
  set names [lmap name [split $header ,] {string trim $name}]
  if {$port ni $names} {
    puts stderr "remove_port: $port is not a port of $source"
    exit 1
  }
  set header [join [lsearch -all -inline -not -exact $names $port] ",\n    "]
}
set text [string replace $text $first $last "\n    $header"]

foreach port $ports {
  set pattern "output(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;"
  if {[regsub $pattern $text "wire\\1 $port;" text] != 1} {
    puts stderr "remove_port: no output declaration of $port in $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
