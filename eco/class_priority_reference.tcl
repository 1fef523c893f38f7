# Endpoint values of the synthesized revision, which the ECO script must reproduce in each bank and at the
# new registers and ahb_hrdata[1]
source flow/load.tcl
source eco/class_priority_sim.tcl
set block [ord::get_db_block]

set handle [open $::env(REFERENCE) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  sim_reset
  sim_bank_inputs $inst
  set ends [sim_bank_endpoints $inst]
  set bank [sim_bank_name $inst]
  foreach name [lsort [dict keys $ends]] {
    puts $handle [list value $bank $name [format %llx [sim_net [dict get $ends $name]]]]
  }

  # Further rounds of patterns, with other register values, for the check after the edit
  for {set sim_salt 1} {$sim_salt < 4} {incr sim_salt} {
    sim_reset
    sim_bank_inputs $inst $sim_salt
    foreach name [lsort [dict keys $ends]] {
      puts $handle [list value$sim_salt $bank $name [format %llx [sim_net [dict get $ends $name]]]]
    }
  }
  set sim_salt 0
}

sim_reset
foreach name {u_ahb.control_class_priority_reg u_class_priority_sync.stage1_reg class_priority_sync_reg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {. \\.} $name]]
  }
  puts $handle [list value registers $name/D [format %llx [sim_net [[$inst findITerm D] getNet]]]]
}
puts $handle [list value registers {ahb_hrdata[1]} [format %llx [sim_net [[$block findBTerm {ahb_hrdata[1]}] getNet]]]]
close $handle
