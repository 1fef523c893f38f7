source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Widths snap to 0.432 um (site, M3 and M5 pitches) and heights to 2.16 um (rows and M4 pitch)
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area * $::env(PLACED_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [snap [expr {sqrt($core_area * $::env(CORE_ASPECT))}] 0.432]
  set core_height [snap [expr {$core_width / $::env(CORE_ASPECT)}] 2.16]
}
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Bank b holds inputs 2b and 2b+1. Banks 0-7 stand along the north edge and 8-15 along the
# south edge, west to east, each at the east end of its slot with its pins (west edge, R0)
# facing the channel that fills the rest of the slot. A macro's origin sits on the site grid
# in x and on the M4 pitch in y, so that its M4 pins lie on tracks.
set slots [expr {[llength $macros] / 2}]
set slot_width [expr {$core_width / $slots}]
set bank_macro [dict create]
foreach inst $macros {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "no bank number in macro [$inst getName]"
  }
  if {[dict exists $bank_macro $bank]} {
    error "two macros for bank $bank"
  }
  dict set bank_macro $bank $inst
}
for {set bank 0} {$bank < 2 * $slots} {incr bank} {
  if {![dict exists $bank_macro $bank]} {
    error "no macro found for bank $bank"
  }
  set inst [dict get $bank_macro $bank]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set slot [expr {$bank % $slots}]
  set x [expr {$core_x0 + floor((($slot + 1) * $slot_width - $width) / 0.054) * 0.054}]
  if {$bank < $slots} {
    set y [expr {floor(($core_y1 - $height) / 0.048) * 0.048}]
  } else {
    set y [expr {ceil($core_y0 / 0.048) * 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set macro_width $width
  set macro_height $height
}
set channel_width [expr {$slot_width - $macro_width}]

# TAPS
# The halo cuts the rows around each macro, so nothing is placed against its pins or edges
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x [lindex $::env(MACRO_HALO) 0] -halo_width_y [lindex $::env(MACRO_HALO) 1]

# PINS
# Each link port's request and grant bits lie over its bank's slot, port 2b in the west half
# and 2b+1 in the east half. Crossbar pins go east, everything else west, between the macro rows.
set link_pins [dict create]
set east_pins {}
set west_pins {}
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> bus
  dict incr bus_width $bus
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(link_[a-z_]+)\[([0-9]+)\]$} $name -> bus bit]} {
    set port [expr {$bit / ([dict get $bus_width $bus] / (4 * $slots))}]
    dict lappend link_pins $port $name
  } elseif {[string match xbar_* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set ports [expr {4 * $slots}]
if {[dict size $link_pins] != $ports} {
  error "link pins found for [dict size $link_pins] ports, expected $ports"
}
dict for {port names} $link_pins {
  set edge [expr {$port < $ports / 2 ? "top" : "bottom"}]
  set half_slot [expr {$port % ($ports / 2)}]
  set x0 [expr {$core_x0 + $half_slot * $slot_width / 2 + 0.5}]
  set x1 [expr {$core_x0 + ($half_slot + 1) * $slot_width / 2 - 0.5}]
  set_io_pin_constraint -pin_names $names -region $edge:$x0-$x1
}
set side_y0 [expr {$core_y0 + $macro_height + 2.0}]
set side_y1 [expr {$core_y1 - $macro_height - 2.0}]
set_io_pin_constraint -pin_names $east_pins -region right:$side_y0-$side_y1
set_io_pin_constraint -pin_names $west_pins -region left:$side_y0-$side_y1
place_pins -hor_layers $::env(PIN_LAYERS_EAST_WEST) -ver_layers $::env(PIN_LAYERS_NORTH_SOUTH) \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# REPORT
set handle [open $reports/floorplan.txt w]
puts $handle [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
puts $handle [format "synthesized cell area %.1f um2, macros %d of %.1f um2" $cell_area [llength $macros] $macro_area]
puts $handle [format "utilization at synthesis %.1f%%, expected placed %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * $::env(PLACED_GROWTH) + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "bank slot %.3f um, channel %.3f um" $slot_width $channel_width]
close $handle
puts [exec cat $reports/floorplan.txt]

write_db $::env(STAGE_OUTPUT)
