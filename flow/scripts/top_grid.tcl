# Top power grid

source [file join [file dirname [info script]] load.tcl]
load_stage

# Grid variant
# The flow builds the final grid. GRID_VARIANT first builds run top-04's grid again (M7 every 10.8 um, the mesh
# every 10 um, no halo at the tiles and every M7 strap whole), for the IR map before the grid change.
set variant $::env(GRID_VARIANT)
if {$variant ni {first final}} {
  error "GRID_VARIANT is $variant, not first or final"
}

# Take out the grid of a routed top
# The IR maps rebuild the grid of a finished top (GRID_REPLACE), whose signal wires were routed around its own
# grid. The old shapes on the signal layers are kept with the macros' supply pins, so that the new shapes that
# they do not cover can be counted after pdngen.
set replace [expr {[info exists ::env(GRID_REPLACE)] && $::env(GRID_REPLACE)}]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
proc shape_layers {box} {
  if {![$box isVia]} {
    set layer [[$box getTechLayer] getName]
    return [expr {$layer in $::signal_layers ? [list $layer] : {}}]
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set layers {}
  foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
    if {$layer in $::signal_layers} {
      lappend layers $layer
    }
  }
  return $layers
}
if {$replace} {
  set old_shapes [dict create]
  foreach name {VDD VSS} {
    set net [[block] findNet $name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        foreach layer [shape_layers $box] {
          dict lappend old_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] in $signal_layers} {
          dict lappend old_shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach name {bump_first_x bump_first_y bump_count_x bump_count_y} {
    set property [odb::dbProperty_find [block] $name]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
  }
  puts "Removed the grid of $::env(STAGE_INPUT) to build the $variant grid"
}

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and hub straps
# The hub column and the channel rows get the tile's own grid on M1, M2, M5 and M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die
# They join the tiles' M6 straps and the hub's M6 straps, with VDD and VSS evenly interleaved, at the M5 and M6
# straps' own 5.4 um. On the grid-only database with the M8 and M9 mesh below, the own IR map's worst tile drop
# fell from 8.0% at twice this pitch to 5.6%, and 3.6 um gave 4.9%; 5.4 um keeps more M7 tracks for the leaf
# port wires in the channels.
set m7_pitch [dict get {first 10.8 final 5.4} $variant]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.43

# Bump array centered on the die
# Bumps sit on a 50 um grid, VDD and VSS alternating in both directions. The array's corner is kept in the
# database, where the bump script finds it.
set die [[block] getDieArea]
set bump_pitch $::env(BUMP_PITCH)
set bump_pad $::env(BUMP_PAD)
foreach axis {x y} size [list [microns [$die dx]] [microns [$die dy]]] {
  set count [expr {int(($size - $bump_pad) / $bump_pitch) + 1}]
  set first($axis) [expr {round(($size - ($count - 1) * $bump_pitch) / 2 * 10) / 10.0}]
  odb::dbDoubleProperty_create [block] bump_first_$axis $first($axis)
  odb::dbIntProperty_create [block] bump_count_$axis $count
  puts [format "Bumps: %d along %s from %.1f um" $count $axis $first($axis)]
}

# M8 and M9 mesh under the bumps
# Each 5 um of the mesh holds one VDD and one VSS strap, with a VDD strap 1.25 um before and a VSS strap 1.25 um
# after every bump center, so that every bump has three straps of its own net under its 16 um pad. Run top-04's
# mesh, at twice this pitch, gave each bump one strap and dropped 2.87% on VDD and 3.76% on VSS, most of it
# spread over the mesh between bumps 100 um apart. A stripe's offset is its first strap's center, counted from
# the core's corner, a quarter pitch before the bump center.
set core [[block] getCoreArea]
set mesh_pitch [dict get {first 10.0 final 5.0} $variant]
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -starts_with POWER \
  -offset [expr {fmod($first(y) - $mesh_pitch / 4 - [microns [$core yMin]] + $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -starts_with POWER \
  -offset [expr {fmod($first(x) - $mesh_pitch / 4 - [microns [$core xMin]] + $mesh_pitch, $mesh_pitch)}]

# Vias
# The default via arrays break the deck's cut spacing between M6 and M7 and between M8 and M9, so both get an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile's supply pins are its M6 straps, which the M7 straps cross. The hub's and channels' M5 and M6 straps stop
# 1 um short of the tiles: run top-08's grid ran them to 0.1 um from the tiles, in line with 514 of the tiles' M5
# pins and 42 of their M6 pins, and every one of its 196 router markers lay at a tile's edge. With the halo no
# pin has a grid shape of its own layer within 1 um (run top-09); the rows end 2 um from the tiles, so no rail is
# cut. The first grid had no halo.
set halo [expr {$variant eq "final" ? {-halo {1.0 1.0 1.0 1.0}} : {}}]
define_pdn_grid -name tiles -macro -cells ran_tile -voltage_domains CORE {*}$halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# The SRAMs' supply pins are M4 rails, which the hub's M5 straps cross.
define_pdn_grid -name srams -macro -cells {fakeram7_128x64 fakeram7_256x32 fakeram_256x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Thin the M7 straps where the leaf wires cross the outer tiles
# The M7 tracks over an outer tile and its inner channel carry the wires of three leaf edges to the die edge.
# Keeping every GRID_M7_TILE_STEP-th pair of straps there frees the tracks for them. The straps over the inner
# tiles and the hub column stay whole, and each kept piece of a cut strap still meets the M8 mesh every 5 um. The
# first grid kept every strap.
set step [expr {$variant eq "final" ? $::env(GRID_M7_TILE_STEP) : 1}]
if {$step > 1} {
  set regions {}
  set die_box [[block] getDieArea]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "ran_tile"} {
      continue
    }
    set box [$inst getBBox]
    set beyond {}
    set neighbor ""
    foreach other [[block] getInsts] {
      if {[[$other getMaster] getName] ne "ran_tile" || $other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
        continue
      }
      lappend beyond [expr {[$other_box yMin] > [$box yMin] ? "north" : "south"}]
      if {[$other_box yMin] > [$box yMin] && ($neighbor eq "" || [$other_box yMin] < [lindex $neighbor 0])} {
        set neighbor [list [$other_box yMin] north [$other_box yMax]]
      }
      if {[$other_box yMin] < [$box yMin] && ($neighbor eq "" || [$other_box yMin] > [lindex $neighbor 0])} {
        set neighbor [list [$other_box yMin] south [$other_box yMax]]
      }
    }
    if {"north" ni $beyond} {
      lappend regions [list [$box xMin] [$box xMax] [lindex $neighbor 2] [$die_box yMax]]
    } elseif {"south" ni $beyond} {
      lappend regions [list [$box xMin] [$box xMax] [$die_box yMin] [lindex $neighbor 0]]
    }
  }
  set strap_origin [expr {[[[block] getCoreArea] xMin] + [dbu 2.43]}]
  set pitch [dbu $m7_pitch]
  set cuts {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {int(floor(($center - $strap_origin + $pitch / 4) / double($pitch))) % $step == 0} {
          continue
        }
        set gaps {}
        foreach region $regions {
          lassign $region x_low x_high y_low y_high
          if {$center > $x_low && $center < $x_high} {
            lappend gaps [list $y_low $y_high]
          }
        }
        if {[llength $gaps] == 0} {
          continue
        }

        # Keep the pieces of the strap between the regions
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
        odb::dbSBox_destroy $box
        set from $y1
        foreach gap [lsort -integer -index 0 $gaps] {
          lassign $gap y_low y_high
          if {$y_low > $from} {
            odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] $x1 $from $x2 $y_low $shape
          }
          set from [expr {max($from, $y_high)}]
          lappend cuts [list $x1 $x2 $y_low $y_high]
        }
        if {$y2 > $from} {
          odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] $x1 $from $x2 $y2 $shape
        }
      }
    }
  }

  # Remove the vias of the cut pieces
  set vias 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach cut $cuts {
          lassign $cut x1 x2 y_low y_high
          if {$x >= $x1 && $x <= $x2 && $y >= $y_low && $y <= $y_high} {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
    }
  }
  puts "Cut [llength $cuts] M7 straps over the outer tiles and removed $vias of their vias"
}

# Count the new shapes on the signal layers that neither the old grid nor a macro pin covers
# A shape is covered when, on each of its layers, one old shape holds it whole. Each old shape is filed under every
# 20 um square that it touches.
if {$replace} {
  set bin [dbu 20]
  set index [dict create]
  dict for {layer boxes} $old_shapes {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          dict lappend index $layer,$i,$j $box
        }
      }
    }
  }
  set shapes 0
  set outside [dict create]
  foreach name {VDD VSS} {
    foreach wire [[[block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        set layers [shape_layers $box]
        if {![llength $layers]} {
          continue
        }
        incr shapes
        set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
        set covered 0
        foreach layer $layers {
          if {![dict exists $index $layer,$key]} {
            continue
          }
          foreach old [dict get $index $layer,$key] {
            lassign $old x1 y1 x2 y2
            if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
              incr covered
              break
            }
          }
        }
        if {$covered < [llength $layers]} {
          dict incr outside [join $layers -]
        }
      }
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $outside]]
  puts "Grid shapes on M1 to M7: $shapes, $count of them outside the old grid's shapes and the macros' supply pins"
  dict for {layers number} $outside {
    puts "  outside on $layers: $number"
  }
}

# Give the mesh layers a resistance
# The platform has none for M8 and M9, which stops the power grid analysis of later stages, so they get the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply pin is on the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
