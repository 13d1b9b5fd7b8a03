# Top with floorplan faults

# Move tile 0's first leaf valid pin 5 um into the die, off its north edge
set bterm [[ord::get_db_block] findBTerm {leaf_req_valid[0]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {[[[ord::get_db_block] getDieArea] yMax] - 5000}]]
set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
place_pin -pin_name {leaf_req_valid[0]} -layer $layer -location [list $x $y] -pin_size $size -placed_status

# Move tile 0's first M7 leaf valid pin across its channel, next to the tile below
set moved ""
for {set bit 0} {$bit < 8 && $moved eq ""} {incr bit} {
  set bterm [[ord::get_db_block] findBTerm "leaf_req_valid\[$bit\]"]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set moved [$bterm getName]
  }
}
if {$moved eq ""} {
  error "tile 0 has no leaf valid pin on M7"
}
set below [[[ord::get_db_block] findInst u_tile1] getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [expr {[ord::dbu_to_microns [$below yMax]] + 0.3}]
set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
place_pin -pin_name $moved -layer M7 -location [list $x $y] -pin_size $size -placed_status
puts "Moved $moved across its channel, 0.3 um from u_tile1"

# Turn tile 2 the way of the east stack, on the same outline
set tile [[ord::get_db_block] findInst u_tile2]
set outline [$tile getBBox]
set west [$outline xMin]
set south [$outline yMin]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation $west $south

# Cut chain 9 before its last flop, found back from its scan output through the port buffer
set net [[[ord::get_db_block] findBTerm {scan_out[9]}] getNet]
set last ""
while {$last eq "" && $net ne "NULL"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "scan_out\[9\] has no scan flop behind it"
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    set last $driver
    break
  }
  set net NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
puts "Cutting chain 9 at [$last getName]"
[$last findITerm SI] disconnect
