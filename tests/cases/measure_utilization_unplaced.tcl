# Placed database with cells missing from the core

# Unplace every fifth standard cell
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[incr index] % 5 == 0} {
    $inst setPlacementStatus NONE
  }
}
