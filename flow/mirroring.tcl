# MIRRORING
# The mirroring pass runs on a copy of the database in a session of its own, and its orientations are brought
# back. It visits nets of equal length in an order that follows where they lie in memory, and in a stage session
# that has added nets that order changed from run to run (37,946 or 37,945 cells mirrored in the tree stage).
set stem [file rootname [string map {.tmp {}} $::env(STAGE_OUTPUT)]]
set unmirrored ${stem}_unmirrored.odb
set orientations ${stem}_orientations.txt
write_db $unmirrored
set ::env(MIRROR_INPUT) $unmirrored
set ::env(MIRROR_OUTPUT) $orientations
puts [exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
  [file join [file dirname [info script]] mirror.tcl] 2>@1]

set handle [open $orientations]
set mirrored 0
while {[gets $handle line] >= 0} {
  lassign $line name orient x y
  set inst [$block findInst $name]
  if {[$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr mirrored
  }
}
close $handle
file delete $unmirrored $orientations
puts "cells mirrored: $mirrored"
