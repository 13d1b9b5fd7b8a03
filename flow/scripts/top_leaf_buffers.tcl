# Leaf port buffers beside their tile pins
#
# Every leaf port has a buffer between its port pin and its tile pin, and each buffer is put in the rows beside its
# tile pin. With the channel pin plan (LEAF_PIN_PLAN channel, the one in use), a leaf edge that faces another tile
# has its port pins in the channel 2.5 um from the tile, so every buffer goes beside its tile pin. With the die-edge
# plan (LEAF_PIN_PLAN die_edge, runs top-10 to top-13), left to the placer, the buffers of the wires that cross the
# tiles went to the rows along the die edge, and the global router then ran each wire up M7 above its tile pin and
# jogged along the die edge on M6 to its pin, where three leaf edges already take nearly every free M7 track (run
# top-12); there a buffer of such a wire goes on the M7 track of its die pin, so that the wire runs straight from
# the channel to the die edge and jogs to the tile pin in the channel. The next legalization moves each buffer to
# the nearest free site. The port's own net is then left alone by the repairs, so that no repair buffer of it goes
# back to the port pin.

proc leaf_buffer_placement {} {
  set inset [dbu $::env(LEAF_BUFFER_INSET)]
  set die [[block] getDieArea]
  set moved 0
  foreach bterm [[block] getBTerms] {
    if {![string match leaf_* [$bterm getName]]} {
      continue
    }
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] != 1} {
      error "[$bterm getName] has [llength $iterms] cells on its net, not its buffer alone"
    }
    set buffer [[lindex $iterms 0] getInst]
    set tile_pin ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $port_net || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "ran_tile"} {
          set tile_pin $other
        }
      }
    }
    if {$tile_pin eq ""} {
      error "the buffer of [$bterm getName] does not drive or load a tile pin"
    }
    set tile_box [[$tile_pin getInst] getBBox]
    set pin_box [$tile_pin getBBox]
    set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]

    # In the channel or edge rows beside the tile pin's edge
    if {[$pin_box yMax] >= [$tile_box yMax]} {
      set y [expr {[$tile_box yMax] + $inset}]
    } else {
      set y [expr {[$tile_box yMin] - $inset - [[$buffer getMaster] getHeight]}]
    }
    # Under the die pin of a wire that crosses the tiles, else beside the tile pin
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set on_die_edge [expr {[$port_box yMax] == [$die yMax] || [$port_box yMin] == [$die yMin]}]
    if {$on_die_edge && [[$port_box getTechLayer] getName] eq $::env(LEAF_CROSSING_LAYER)} {
      set x $port_x
    } else {
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    $port_net setDoNotTouch 1
    incr moved
  }
  puts "Put $moved leaf port buffers beside their tile pins"
}
