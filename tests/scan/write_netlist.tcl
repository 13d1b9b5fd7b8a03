# Scan netlist export

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)
puts "Reading $database"
read_db $database

# Rename instances that share a name with a net
# Verilog keeps instances and nets in one name space, so Verilator rejects such a netlist.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name "${name}_instance"
    puts "Warning: instance $name has the name of a net, written as $new_name"
    $inst rename $new_name
  }
}

# Write the netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[llength [$cell getMTerms]] <= 2 && ([$cell getType] eq "CORE_WELLTAP" || [$cell isFiller] || [$cell isEndCap])} {
      lappend physical [$cell getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "Wrote $netlist"
