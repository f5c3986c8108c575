source flow/common.tcl

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set corner $::env(FLOW_VIEW_CORNER)
set mode $::env(FLOW_VIEW_MODE)
set library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set views $build_dir/views
read_corner $library
read_db [stage_file final 13_filled.odb]
set ::clock_tree_built 1

# wires ahead of the constraints, so that the port budgets count from the mean clock arrival on them, and
# again after them, because the constraints' set_load is timed wrongly until they are read
set parasitics [stage_file final ifc_$corner.spef]
read_spef $parasitics
read_sdc $views/constraints/$mode.sdc
read_spef $parasitics

# timing model of the mode at this corner
set name [dict get [list func ifc_$corner shift ifc_shift_$corner] $mode]
write_timing_model -library_name $name -cell_name ifc $views/$name.lib

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/ifc.lef
}
if {$corner eq "slow"} {
  write_sdc $views/ifc_$mode.sdc
}
