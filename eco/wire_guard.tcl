# WIRE GUARD
# A record of every routed net's wire, shape by shape, and its comparison with the database after a change, so that
# a metal-only ECO can show that no net outside the change lost or changed any part of its wire.

# The wire's shapes in the order of its encoding, each as its layer or via name, the layers that it covers (a
# via's cut and metals) and its box
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
        set layers [list $name]
      }
      lappend shapes [list $name $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

# Layer or via name and box of every shape, in order
proc wire_signature {net} {
  return [join [lmap shape [wire_shapes $net] {concat [lindex $shape 0] [lrange $shape 2 end]}] ";"]
}

# Every signal net that has a wire, apart from the names in skip: name and signature
proc wire_record {block skip} {
  set record [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net getName] in $skip} {
      continue
    }
    dict set record [$net getName] [wire_signature $net]
  }
  return $record
}

# The nets of the record that are gone, have no wire or have another wire
proc wire_compare {block record} {
  set problems {}
  dict for {name signature} $record {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "$name is gone"
    } elseif {[$net getWire] eq "NULL"} {
      lappend problems "$name has no wire"
    } elseif {[wire_signature $net] ne $signature} {
      lappend problems "$name has another wire"
    }
  }
  return $problems
}
