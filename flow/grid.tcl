source flow/common.tcl

read_db [stage_file floorplan 3_pins.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid: rails fed from TopMetal1 straps, which are the supply pins; Metal5
# stays free for signals outside the macros
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width $supply_strap_width -pitch $supply_strap_pitch \
  -offset $supply_strap_offset
# two columns of cuts at each crossing of a rail and a strap, because a stack as wide as the 4 um strap blocks
# the vertical tracks of Metal2 and Metal4 under every strap and halves their capacity there
add_pdn_connect -grid block -layers {Metal1 TopMetal1} -max_columns 2

# macro grids: Metal5 straps across the supply pins on Metal4
define_pdn_grid -name sram -macro -default
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# straps whose centres lie from first to last, measured from the macro's lower edge
proc macro_straps {grid first last} {
  global macro_strap_width macro_strap_pitch
  set count [expr {int(floor(($last - $first - $macro_strap_pitch / 2.0) / $macro_strap_pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
      -offset $first -number_of_straps $count
  }
}

# macros under the bus corridor keep their straps below and above it
set corridor_bottom [expr {$bus_corridor_centre - $bus_corridor_height / 2.0}]
set corridor_top [expr {$bus_corridor_centre + $bus_corridor_height / 2.0}]
set margin [expr {$macro_strap_width / 2.0}]
foreach {name instance master column orientation} $macro_table {
  set inst [find_macro $instance $master]
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {$top <= $corridor_bottom || $bottom >= $corridor_top} {
    continue
  }
  define_pdn_grid -name sram_$name -macro -instances "^[string map {. \\. [ \\[ ] \\]} [$inst getName]]\$"
  macro_straps sram_$name [expr {$macro_strap_pitch / 4.0}] [expr {$corridor_bottom - $bottom - $margin}]
  macro_straps sram_$name [expr {$corridor_top - $bottom + $margin}] [expr {$top - $bottom - $margin}]
  add_pdn_connect -grid sram_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$name -layers {Metal5 TopMetal1}
}

pdngen

# the block's supply pins are the TopMetal1 straps alone; macro straps that reach the die edge on Metal5 would
# otherwise become pins that the chip's grid never joins
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

save_stage floorplan 4_grid.odb
