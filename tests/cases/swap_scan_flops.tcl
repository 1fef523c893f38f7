set block [ord::get_db_block]

proc scan_successor {net} {
  foreach pin [$net getITerms] {
    if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
      return [$pin getInst]
    }
  }
  return ""
}

proc scan_predecessor {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      return [$pin getInst]
    }
  }
  return ""
}

# First flop A in the middle of a chain, that is P -> A -> B -> C on direct QN to SI nets
set third ""
foreach first [$block getInsts] {
  if {![string match SDFH* [[$first getMaster] getName]]} {
    continue
  }
  set before [[$first findITerm SI] getNet]
  set between [[$first findITerm QN] getNet]
  if {$before eq "NULL" || $between eq "NULL" || [scan_predecessor $before] eq ""} {
    continue
  }
  set second [scan_successor $between]
  if {$second eq ""} {
    continue
  }
  set after [[$second findITerm QN] getNet]
  if {$after ne "NULL"} {
    set third [scan_successor $after]
  }
  if {$third ne ""} {
    break
  }
}
if {$third eq ""} {
  error "no three flops in a row on direct scan nets"
}

# A and B change places in the chain, so that P -> B -> A -> C
foreach {inst net} [list $first $after $second $before $third $between] {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect $net
}
puts "damaged [string map {\\ {}} [$first getName]] and [string map {\\ {}} [$second getName]] swapped in their chain"

file mkdir build/checks
write_db build/checks/swapped_scan_flops.odb
