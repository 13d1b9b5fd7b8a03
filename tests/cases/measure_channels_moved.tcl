# Top with a tile out of its stack position

# Move u_tile1 2 um south, which widens the channel to u_tile0 beyond the limit
set inst [[ord::get_db_block] findInst u_tile1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - [ord::microns_to_dbu 2]}]
