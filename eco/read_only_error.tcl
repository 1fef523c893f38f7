# READ-ONLY WRITE ERROR, METAL-ONLY
# Rewires spare cells of the routed base so that a write to STATUS or a counter sets data_illegal. No cell is
# added, removed, moved or resized. Only the nets whose pins change are routed again, on ECO_LAYERS, while every
# other routed net is held as fixed wiring, so that the router cannot move it, and keeps its own wire unchanged.
set ::clock_tree_built 1
source flow/load.tcl
source [file join [file dirname [info script]] wire_guard.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
lassign $::env(ECO_LAYERS) bottom_layer top_layer
set allowed_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= [[$tech findLayer $bottom_layer] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel] && [$layer getRoutingLevel] > 0} {
    lappend allowed_layers [$layer getName]
  }
}
set log_lines {}
proc note {line} {
  puts "read_only_error: $line"
  lappend ::log_lines $line
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "read_only_error: no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Routing layers and vias of a net's wire
proc wire_layers {net} {
  return [lsort -unique [concat {*}[lmap shape [wire_shapes $net] {lindex $shape 1}]]]
}

# True when the net's wire, routed again, can only change the allowed layers and their cuts. M1 carries no
# signal wire here, only the V1 landings on cell pins.
proc low_net {net} {
  foreach layer [wire_layers $net] {
    set tech_layer [$::tech findLayer $layer]
    if {[$tech_layer getType] eq "ROUTING" && $layer ni $::allowed_layers && $layer ne "M1"} {
      return 0
    }
  }
  return 1
}

# SPARES
# A spare is free while every input sits on its group's tie and its output is open
proc free_spare {inst} {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set used_spares {}
proc take_spare {function near} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_g\[0-9\]+_${function}(_\[ab\])?\$" [$inst getName]] || $inst in $::used_spares ||
        ![free_spare $inst]} {
      continue
    }
    set gap [distance [centre $inst] $near]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "read_only_error: no free spare $function"
  }
  lappend ::used_spares $best
  note [format "%-8s %-20s %6.2f um from the change" $function [$best getName] [expr {double($best_distance) / $::dbu}]]
  return $best
}

# ROUTED NETS OF A PIN'S VALUE
# The nets that a port reaches through buffers alone all carry its value. The one taken is the nearest whose
# wire stays on the allowed layers, so that its new load changes no other mask.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc value_net {port near} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "read_only_error: no port $port"
  }
  set queue [list [$bterm getNet]]
  set best ""
  set best_distance 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {[$net getBTermCount] > 0 || ![low_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $near]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "read_only_error: no net of $port stays on [join $::allowed_layers {, }]"
  }
  note "$port taken from [$best getName]"
  return $best
}

# EDITS
# The connections are planned first, so that the nets they change are known before any wire is held, and made
# once the global router follows the edits
set changed [dict create]
set connections {}
set new_nets {}
proc connect {inst pin target} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "read_only_error: [[$inst getMaster] getName] has no pin $pin"
  }
  foreach net [list [$iterm getNet] $target] {
    if {[string match read_only_* $net]} {
      if {$net ni $::new_nets} {
        lappend ::new_nets $net
      }
    } elseif {$net ne "NULL"} {
      dict set ::changed [$net getName] $net
    }
  }
  lappend ::connections $iterm $target
}

# THE CHANGED TERM
# The check is the data input of data_illegal. Where its driver is an OR, the new term joins one of the OR's
# inputs whose net stays on the allowed layers, so the D net itself keeps its wire.
set flop [find_inst u_ahb.data_illegal_reg]
set check_net [[$flop findITerm D] getNet]
set check_pin [$flop findITerm D]
foreach iterm [$check_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {[regexp {^OR[2-5]x} [[$driver getMaster] getName]] && ![low_net $check_net]} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [low_net [$iterm getNet]]} {
      set check_pin $iterm
      set check_net [$iterm getNet]
      break
    }
  }
}
if {![low_net $check_net]} {
  error "read_only_error: the check's net [$check_net getName] runs on [join [wire_layers $check_net] {, }]"
}
set join_inst [$check_pin getInst]
set join_pin [[$check_pin getMTerm] getName]
set near [centre $join_inst]
note "the new term joins [$join_inst getName]/$join_pin, whose net [$check_net getName] runs on [join [wire_layers $check_net] {, }]"

set write_net [value_net ahb_hwrite $near]
foreach bit {2 3 4 5} {
  set word_net($bit) [value_net "ahb_haddr\[$bit\]" $near]
}

# read_only = !(w < 4 && !(w[1:0] == 2)) and the term = !(!(hwrite && read_only || check))
set not_w0 [take_spare inv $near]
set status_n [take_spare nand2 $near]
set below_four [take_spare nor2 $near]
set read_only [take_spare nand2 $near]
set term [take_spare aoi21 $near]
set term_out [take_spare inv $near]
connect $not_w0 A $word_net(2)
connect $not_w0 Y read_only_not_w0
connect $status_n A $word_net(3)
connect $status_n B read_only_not_w0
connect $status_n Y read_only_not_status
connect $below_four A $word_net(5)
connect $below_four B $word_net(4)
connect $below_four Y read_only_below_four
connect $read_only A read_only_below_four
connect $read_only B read_only_not_status
connect $read_only Y read_only_word
connect $term A1 $write_net
connect $term A2 read_only_word
connect $term B $check_net
connect $term Y read_only_check_n
connect $term_out A read_only_check_n
connect $term_out Y read_only_check
connect $join_inst $join_pin read_only_check
note "[dict size $changed] nets change and [llength $new_nets] are new: [join [lsort [dict keys $changed]] {, }]"

# HELD WIRING
# Every other routed net gets a special copy of its wire and is marked special, so that neither router takes it
# up, and its own wire is detached from it and kept aside: the detailed router destroys the wire of every net as
# it writes its result, special nets too, and writes back only the nets that it routed. After routing the copies
# go and each kept wire is attached again, unedited. The nets' guides from the base's global route are dropped,
# since the detailed router rejects guides above the ECO's layers. The wires of all these nets are recorded first,
# shape by shape, and compared at the end (eco/wire_guard.tcl).
proc copy_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
}

set wire_record [wire_record $block [dict keys $changed]]
set held {}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed [$net getName]] ||
      [$net getWire] eq "NULL"} {
    continue
  }
  copy_wire $net
  dict set kept [$net getName] [$net getWire]
  [$net getWire] detach
  $net setSpecial
  $net clearGuides
  lappend held $net
}
note "[llength $held] nets held, [dict size $wire_record] wires recorded"

# ROUTING
# The global router follows the edits, and only the changed and new nets get guides, on the allowed layers
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -start_incremental
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "read_only_error: the name $name is taken"
  }
  odb::dbNet_create $block $name
}
foreach {iterm target} $connections {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  if {[string match read_only_* $target]} {
    set target [$block findNet $target]
  }
  $target setDoNotTouch 0
  $iterm connect $target
  if {[$iterm getNet] ne $target} {
    error "read_only_error: [$inst getName]/[[$iterm getMTerm] getName] did not join [$target getName]"
  }
  $inst setDoNotTouch 1
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[string match spare_g*_low $name]} {
    $net setDoNotTouch 1
  }
}
global_route -end_incremental

# The pins keep the access points of the base's route. Computing them again crashes the router on the held nets
# as it writes them back (signal 11 in updateDbAccessPoints).
set_thread_count $::env(DETAIL_ROUTE_THREADS)
detailed_route -output_drc $reports/read_only_error_drc.rpt -verbose 1 -no_pin_access \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
set_thread_count $::env(NUM_THREADS)

# RELEASE OF THE HELD NETS
# A held net that the router gave a wire of its own is an error: its kept wire is the one it must have
set wired {}
foreach net $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    lappend wired [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $kept [$net getName]] attach $net
}

# RESULT
set markers 0
if {[file exists $reports/read_only_error_drc.rpt]} {
  set handle [open $reports/read_only_error_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set bad {}
foreach name [concat [dict keys $changed] $new_nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend bad "$name has no wire"
    continue
  }
  foreach layer [wire_layers $net] {
    if {[[$tech findLayer $layer] getType] eq "ROUTING" && $layer ni $allowed_layers && $layer ne "M1"} {
      lappend bad "$name runs on $layer"
    }
  }
}
foreach name $wired {
  lappend bad "the router wired the held net $name"
}
set moved [wire_compare $block $wire_record]
note "[llength $moved] of [dict size $wire_record] recorded wires are gone or changed[expr {[llength $moved] ? ": [join [lrange $moved 0 9] {; }]" : ""}]"
set bad [concat $bad [lrange $moved 0 9]]
note "$markers router markers; changed nets on [join [lsort -unique [concat {*}[lmap name [concat [dict keys $changed] $new_nets] {wire_layers [$block findNet $name]}]]] {, }]"
set handle [open $reports/read_only_error.txt w]
puts $handle [join $log_lines \n]
close $handle
if {$markers > 0 || [llength $bad] > 0} {
  error "read_only_error: $markers markers; [join $bad {; }]"
}
write_db $::env(STAGE_OUTPUT)
