source flow/common.tcl

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set corner $::env(FLOW_VIEW_CORNER)
set library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set views $build_dir/views
read_corner $library
read_db [stage_file final 12_final.odb]
set ::clock_tree_built 1
read_sdc $views/constraints/func.sdc
source $rc_script
read_spef [stage_file final ifc_$corner.spef]

write_timing_model -library_name ifc_$corner -cell_name ifc $views/ifc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ifc.lef
  write_sdc $views/ifc_func.sdc
}
