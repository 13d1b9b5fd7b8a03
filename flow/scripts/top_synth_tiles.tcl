# Tile black boxes in synthesis

# Drop the size parameter from the tile instances
# The tile is hardened at its default size, and the netlist reader of the later stages takes no parameter on
# a cell.
setparam -unset MID_RSP_ENTRIES t:ran_tile
