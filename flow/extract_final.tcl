source flow/settings.tcl

# final DEF with the views it was written with
foreach lef [concat $tech_lef $cell_lef $sram_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/final/ifc_filled.def

# the extraction leaves fill out, so each fill shape becomes a wire of the ground net
set block [ord::get_db_block]
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
set count 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  odb::dbFill_destroy $fill
  incr count
}
puts "flow: $count fill shapes extracted as ground wiring"

# nominal extraction, scaled to each corner as the kit's other rule sets spread
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $::env(FLOW_BUILD)/final/ifc_nominal.spef
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "flow: the extracted SPEF has no capacitance unit of 1 PF to scale"
}
foreach {corner scale} $corner_capacitance {
  set channel [open $::env(FLOW_BUILD)/final/ifc_$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
  puts "flow: parasitics of the $corner corner at $scale times the nominal capacitance"
}
