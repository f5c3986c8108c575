source flow/common.tcl

set ::clock_tree_built 1
load_scenes route 11_repaired.odb

# fill cells alone, because the kit's decap cells break its Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers [stage_file final drc.rpt]
drt::check_drc -output_file $markers
set channel [open $markers]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file [stage_file final antenna.rpt]]
puts "flow: $violations router violations and $antennas antenna violations after fill"

# the DEF is written before any extraction, which would drop the router's patches
save_stage final 12_final.odb
write_def [stage_file final ifc.def]
write_verilog [stage_file final ifc.v]
write_verilog -include_pwr_gnd [stage_file final ifc_power.v]

# the views that the database was made with, for the GDS merge
set channel [open [stage_file final lefs.txt] w]
puts $channel [concat $tech_lef $cell_lef $sram_lefs]
close $channel
