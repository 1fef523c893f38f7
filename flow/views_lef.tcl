read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF).tmp

# SUPPLY PIN LAYERS
# The bloated obstruction of a layer covers the whole outline, which would bury the supply pins, so the
# layers that carry them keep their pins only
set pin_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]

set handle [open $::env(VIEWS_LEF).tmp]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in $pin_layers}]
  }
  if {!($in_obstruction && $skip)} {
    lappend kept $line
  }
}
set handle [open $::env(VIEWS_LEF).tmp w]
puts -nonewline $handle [join $kept \n]
close $handle
file rename -force $::env(VIEWS_LEF).tmp $::env(VIEWS_LEF)
puts "abstract: supply pins on [join $pin_layers { }], obstructions there dropped"
