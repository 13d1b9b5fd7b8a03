# Top layout picture

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

# Show cells, macros, pins and signal wiring, without the supply mesh above M7
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Hub units in colors of their own
set group 0
foreach unit {u_host_if u_cfg u_wcb u_issue u_rsp_merge u_tag_check u_reorder u_mbist} {
  select -type Inst -name "u_hub.$unit.*" -highlight $group
  incr group
}

# Whole die at the picture's width
set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $::env(IMAGE_WIDTH)}] $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
