# Writes three bad inputs for the layout targets: a netlist in which bus bit 7
# passes one register stage, a DEF with a VSS stripe on TopMetal2, and a DEF in
# which egress_tvalid is moved from the north edge to the south edge.
set output_dir $::env(BAD_DIR)

# bit 7: the second stage takes agg_in[7] and the first stage takes a constant
set channel [open $::env(CHECK_NETLIST)]
set text [read $channel]
close $channel
foreach {stage input} {second_stage agg_in\[7\] first_stage 1'b0} {
  set start [string first "\\u_agg.$stage\[7\]\$" $text]
  if {$start < 0 || ![regexp -indices -start $start {\.D\([^)]*\)} $text pin]} {
    error "no D pin found for u_agg.$stage\[7\]"
  }
  set text [string replace $text {*}$pin ".D($input)"]
}
set channel [open [file join $output_dir one_stage.v] w]
puts -nonewline $channel $text
close $channel

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# a 10 um VSS stripe across the middle of the block
set layer [[ord::get_db_tech] findLayer TopMetal2]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half_width [expr {5 * [$block getDefUnits]}]
odb::dbSBox_create $swire $layer [$die xMin] [expr {$middle - $half_width}] [$die xMax] [expr {$middle + $half_width}] STRIPE
write_def [file join $output_dir top_metal.def]
odb::dbSWire_destroy $swire

# egress_tvalid onto the south edge, at the same x
set bterm [$block findBTerm egress_tvalid]
set old_pin [lindex [$bterm getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set pin_layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set new_pin [odb::dbBPin_create $bterm]
odb::dbBox_create $new_pin $pin_layer [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]
$new_pin setPlacementStatus FIRM
odb::dbBPin_destroy $old_pin
write_def [file join $output_dir pin_moved.def]
