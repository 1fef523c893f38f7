set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan_insert: no scan_en port"
}
set scan_enable [$scan_port getNet]

# SCAN FLOPS
# ASAP7 has no working scan_replace, so every plain rising-edge flop is rebuilt as the SDFH of the same drive. The
# new instance takes the old name, so equivalence still pairs it with its register. DFFHQx4 (Q output) gets an
# inverter behind the SDFHx4 (QN output); the flow keeps it out by dont_use, so normally there are none.
set swapped [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x(\d+)_(ASAP7_75t_\w+)$} $master_name -> inverted drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend unscanned $inst
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan_insert: no SDFHx${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]

  set flop [odb::dbInst_create $block $twin ${name}__scan]
  if {[$inst isPlaced]} {
    $flop setOrient [$inst getOrient]
    $flop setLocation {*}[$inst getLocation]
    $flop setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $flop rename $name

  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$inverted eq "N"} {
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } elseif {$output ne "NULL"} {
    set inverter [$db findMaster INVx2_$suffix]
    set stage [odb::dbNet_create $block ${name}__qn]
    [$flop findITerm QN] connect $stage
    set buffer [odb::dbInst_create $block $inverter ${name}__q]
    [$buffer findITerm A] connect $stage
    [$buffer findITerm Y] connect $output
  }
  dict incr swapped "$master_name -> [$twin getName]"
}

# CLOCK GATE TEST ENABLES
# Yosys ties the test enable of the gates it inserts low, so each one is moved to scan_en. A gate whose SE sits on
# any other driven net is an RTL choice that the scan check must see, so it stops the flow here.
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set tied 1
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] ne "OUTPUT"} {
        set tied 0
      }
    }
    if {!$tied} {
      error "scan_insert: [$inst getName]/SE is on [$net getName], which is neither scan_en nor a low tie"
    }
    $pin disconnect
  }
  $pin connect $scan_enable
  incr rewired
}

# Tie cells that drive nothing any more
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# SUMMARY
dict for {change count} $swapped {
  puts "scan_insert: $count x $change"
}
puts "scan_insert: $rewired clock gate SE pins moved to scan_en"
puts "scan_insert: [llength $unscanned] flops left unscanned"
foreach inst $unscanned {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}
