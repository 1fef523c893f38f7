# A routing blockage on every signal layer (M2 to M7) over a 4 um square at the core's centre, where the engine's
# cells stand, so that the nets whose pins lie under it cannot be routed without overflow. Read with -db from a
# flow database; writes the damaged copy to OVERFLOW_ODB.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {2 * $dbu}]
set pins 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $x - $half && [$box xMax] <= $x + $half && [$box yMin] >= $y - $half && [$box yMax] <= $y + $half &&
      ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        incr pins
      }
    }
  }
}
if {$pins == 0} {
  error "overflow_block: no signal pin under the blocked square"
}
foreach layer {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
}
puts "overflow_block: M2 to M7 blocked over 4 x 4 um at the core's centre, over $pins signal pins"
write_db $::env(OVERFLOW_ODB)
