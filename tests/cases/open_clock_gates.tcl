set block [ord::get_db_block]

# Every clock gate's enable tied high, so that no clock stops in an idle switch
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICGx* $master]} {
    continue
  }
  set suffix [lindex [split $master _] end]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_$suffix] damaged_tie_$gates]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block damaged_tie_net_$gates]
  [$tie findITerm H] connect $net
  set pin [$inst findITerm ENA]
  $pin disconnect
  $pin connect $net
  incr gates
}
puts "damaged $gates clock gates held open"

file mkdir build/checks
write_db build/checks/open_clock_gates.odb
