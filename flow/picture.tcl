read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 480.0}]

# CELLS AND MACROS
# Wires are left out, since at this size they hide the placement
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# ROUTING
# A routed database is drawn with its signal and clock wires, and the supply grid left out
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 960.0}]
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
}
# MARKED CELLS
# PICTURE_MARK is a glob of instance names (the spare cells) drawn in the first highlight colour
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_MARK) [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
}
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
