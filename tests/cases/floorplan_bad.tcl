# a placement that the floorplan check must refuse: H turned R180, agg_in[0]
# moved to the north edge, one cell inside the halo of E1, and an AND gate
# in a scan chain
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match "u_framer.u_hist.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set core [$block getCoreArea]
set bpin [lindex [[$block findBTerm {agg_in[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$core xMin] + [$core xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {[$core yMax] - 1000}] [expr {$x + 100}] [$core yMax]

foreach inst [$block getInsts] {
  if {[string match "u_egress.u_e1.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[$macro xMin] - 10 * [$block getDbUnitsPerMicron]}] [expr {[$macro yMin] + 30 * 3780}]
    break
  }
}

# the scan input of the first chained flip-flop found now passes an AND gate; the spares are on no chain
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$scan_input getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] bad_chain_gate]
  set gated [odb::dbNet_create $block bad_chain_net]
  $scan_input disconnect
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $net
  [$gate findITerm X] connect $gated
  $scan_input connect $gated
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  break
}

write_def $::env(BAD_DEF)
