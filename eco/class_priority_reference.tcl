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
  sim_reset
  sim_bank_inputs $inst

  # The cones of the endpoints, for a bank whose class choice cannot be patched by gating alone
  set seen [dict create]
  foreach name [lsort [dict keys $ends]] {
    set net [dict get $ends $name]
    puts $handle [list endpoint $bank $name [$net getName]]
    foreach cone_net [concat [list $net] [sim_backward_cone $net]] {
      set nets [list $cone_net]
      set driver [sim_driver $cone_net]
      if {$driver ne "" && [sim_is_logic [$driver getInst]]} {
        foreach pin [[$driver getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
      foreach input $nets {
        if {[dict exists $seen [$input getName]]} {
          continue
        }
        dict set seen [$input getName] 1
        set driver [sim_driver $input]
        if {$driver eq ""} {
          puts $handle [list source $bank [$input getName] port [[lindex [$input getBTerms] 0] getName]]
        } elseif {![sim_is_logic [$driver getInst]]} {
          puts $handle [list source $bank [$input getName] pin \
            "[sim_clean [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
        } else {
          set gate [$driver getInst]
          set pins {}
          foreach pin [$gate getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              lappend pins [[$pin getMTerm] getName] [[$pin getNet] getName]
            }
          }
          puts $handle [list gate $bank [$input getName] [[$gate getMaster] getName] [[$driver getMTerm] getName] $pins]
        }
      }
    }
  }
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
