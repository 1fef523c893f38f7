set block [ord::get_db_block]

# Every register file mirrored, so that its pins face away from its channel
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  puts "damaged [string map {\\ {}} [$inst getName]]"
}

file mkdir build/checks
write_db build/checks/turned_macro.odb
