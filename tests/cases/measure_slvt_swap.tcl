# Placed database with too many SLVT cells

# Swap every cell that has an SLVT twin to it
set library [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} {
    set twin [$library findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
