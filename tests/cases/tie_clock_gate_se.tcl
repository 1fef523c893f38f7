set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    break
  }
}

# One clock gate's SE tied low again, as Yosys leaves it before scan insertion
set suffix [lindex [split [[$inst getMaster] getName] _] end]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$suffix] damaged_tie]
$tie setLocation {*}[$inst getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block damaged_tie_net]
[$tie findITerm L] connect $net
set pin [$inst findITerm SE]
$pin disconnect
$pin connect $net
puts "damaged [string map {\\ {}} [$inst getName]]/SE"

file mkdir build/checks
write_db build/checks/tied_clock_gate.odb
