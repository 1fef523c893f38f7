# REPAIR ROUND OF THE METAL-ONLY ECO
# Run by eco/read_only_error.tcl in a session of its own for each round after the first. The nets in REPAIR_FREE
# lose their wires and are routed again on ECO_LAYERS with every other routed net held; each entry of
# REPAIR_BOXES, {net layer x1 y1 x2 y2} in dbu, adds a box to that held net's special copy only, over a checker
# marker grown by ECO_CHECK_MARGIN, so that the router keeps its spacing from the marker's place; an entry whose
# net is routed again in this round is left out. Every held net's
# wire is recorded before and compared after, and the nets of REPAIR_NAMES must stay wired on ECO_LAYERS (and the
# M1 landings). Lines for the ECO's report start with "repair_round: ".
set eco_dir [file dirname [info script]]
source [file join $eco_dir wire_guard.tcl]
source [file join $eco_dir held_route.tcl]
read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports [file dirname $::env(REPAIR_REPORT)]
lassign $::env(ECO_LAYERS) bottom_layer top_layer
set allowed_layers [layers_between $bottom_layer $top_layer]
set free $::env(REPAIR_FREE)
set wire_record [wire_record $block $free]
hold_nets $free
set margin [expr {round($::env(ECO_CHECK_MARGIN) * $dbu)}]
foreach entry $::env(REPAIR_BOXES) {
  lassign $entry name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "repair_round: no net $name beside a marker"
  }
  if {![$net isSpecial]} {
    continue
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer $layer] [expr {$x1 - $margin}] \
    [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
}
foreach name $free {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set min_routing_layer [$block getMinRoutingLayer]
set max_routing_layer [$block getMaxRoutingLayer]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set markers [route_free_nets $::env(REPAIR_REPORT)]
set wired [release_nets]
$block setMinRoutingLayer $min_routing_layer
$block setMaxRoutingLayer $max_routing_layer
set bad [route_problems $::env(REPAIR_NAMES) $allowed_layers]
foreach name $wired {
  lappend bad "the router wired the held net $name"
}
set moved [wire_compare $block $wire_record]
set bad [concat $bad [lrange $moved 0 9]]
puts "repair_round: [llength $free] nets routed, $markers router markers, [llength $moved] of\
  [dict size $wire_record] held wires gone or changed"
if {[llength $bad]} {
  error "repair_round: [join $bad {; }]"
}
write_db $::env(REPAIR_OUTPUT)
