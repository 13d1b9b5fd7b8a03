# Tile with floorplan faults

# Move leaf 5's valid pin to the south edge
set bterm [[ord::get_db_block] findBTerm {leaf_req_valid[5]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
place_pin -pin_name {leaf_req_valid[5]} -layer $layer -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary

# Route signals on M7
set ::env(MAX_ROUTING_LAYER) M7

# Cut a scan chain at the first flop that has a scan input
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}
