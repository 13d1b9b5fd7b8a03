# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Netlist
read_physical_libraries
read_libraries
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
read_constraints

# Drop the synthesis buffers, since repair after placement buffers for the real wires
remove_buffers

# Buffer the ports, before sizing the core
buffer_ports

# Add up the cell area that placement will see, with every flop already in its scan twin
set cell_area 0.0
set flops 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set scan [scan_master [$master getName]]
  if {$scan ne ""} {
    set master $scan
    incr flops
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Netlist: %d instances, %d flops, %.1f um2 with scan flops" [llength [[block] getInsts]] $flops $cell_area]

# Size the core for the target utilization, taps included
set tap [[ord::get_db] findMaster $platform(TAP_CELL_NAME)]
set site [$tap getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap_area [expr {[microns [$tap getWidth]] * $row_height}]
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT_RATIO)
set utilization $::env(CORE_UTILIZATION)
set taps 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $taps) / $utilization}]

  # Solve (aspect * H - 2m) (H - 2m) = core area for the die height H
  set b [expr {-2.0 * $margin * ($aspect + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
  set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]

  # Count taps as the tap stage inserts them, two end caps a row and a checkerboard of taps
  set per_row [expr {2 + $core_width / (2.0 * $::env(TAP_DISTANCE))}]
  set taps [expr {$rows * $per_row * $tap_area}]
}
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um in %d rows, estimated utilization %.1f%%" \
  $die_width $die_height $core_width [expr {$rows * $row_height}] $rows \
  [expr {100 * ($cell_area + $taps) / ($core_width * $rows * $row_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $rows * $row_height}]] \
  -site $::env(PLACE_SITE)
source $platform(MAKE_TRACKS)

save_stage
