# HELD ROUTING
# Procedures of the metal-only ECO (eco/read_only_error.tcl and eco/repair_round.tcl). Every routed net gets a special copy of its wire and is marked special, so that neither router takes it
# up, and its own wire is detached from it and kept aside: the detailed router destroys the wire of every net as
# it writes its result, special nets too, and writes back only the nets that it routed. After routing the copies
# go and each kept wire is attached again, unedited. The nets' guides from the base's global route are dropped,
# since the detailed router rejects guides above the ECO's layers. The wires of all these nets are recorded first,
# shape by shape, and compared at the end (eco/wire_guard.tcl). The router keeps its copy of the design between
# calls in one session, so each routing runs in a session of its own.
proc copy_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
}

# Holds every routed net outside free
proc hold_nets {free} {
  set ::held {}
  set ::kept [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $free ||
        [$net getWire] eq "NULL"} {
      continue
    }
    copy_wire $net
    dict set ::kept [$net getName] [$net getWire]
    [$net getWire] detach
    $net setSpecial
    $net clearGuides
    lappend ::held $net
  }
}

# Gives the held nets their own wires back, and the names of held nets that the router wired
proc release_nets {} {
  set wired {}
  foreach net $::held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    [dict get $::kept [$net getName]] attach $net
  }
  set ::held {}
  return $wired
}

# The pins keep the access points of the base's route. Computing them again crashes the router on the held nets
# as it writes them back (signal 11 in updateDbAccessPoints). Gives the router's own marker count.
proc route_free_nets {report} {
  set_thread_count $::env(DETAIL_ROUTE_THREADS)
  detailed_route -output_drc $report -verbose 1 -no_pin_access -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  set_thread_count $::env(NUM_THREADS)
  set markers 0
  if {[file exists $report]} {
    set handle [open $report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  return $markers
}

# Routing layers from bottom to top, both named
proc layers_between {bottom top} {
  set layers {}
  foreach layer [$::tech getLayers] {
    if {[$layer getRoutingLevel] >= [[$::tech findLayer $bottom] getRoutingLevel] &&
        [$layer getRoutingLevel] <= [[$::tech findLayer $top] getRoutingLevel] && [$layer getRoutingLevel] > 0} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# Changed nets with no wire, or with a wire on a routing layer outside the allowed ones (M1 carries only the V1
# landings on cell pins)
proc route_problems {names allowed} {
  set problems {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend problems "$name has no wire"
      continue
    }
    foreach layer [wire_layers $net] {
      if {[[$::tech findLayer $layer] getType] eq "ROUTING" && $layer ni $allowed && $layer ne "M1"} {
        lappend problems "$name runs on $layer"
      }
    }
  }
  return $problems
}

# Routing layers and vias of a net's wire
proc wire_layers {net} {
  return [lsort -unique [concat {*}[lmap shape [wire_shapes $net] {lindex $shape 1}]]]
}
