# READ-ONLY WRITE ERROR, METAL-ONLY
# Rewires spare cells of the routed base so that a write to STATUS or a counter sets data_illegal. No cell is
# added, removed, moved or resized. Only the nets whose pins change are routed again, on ECO_LAYERS, while every
# other routed net is held as fixed wiring, so that the router cannot move it, and keeps its own wire unchanged.
set ::clock_tree_built 1
source flow/load.tcl
set eco_dir [file dirname [info script]]
source [file join $eco_dir wire_guard.tcl]
source [file join $eco_dir held_route.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
lassign $::env(ECO_LAYERS) bottom_layer top_layer
set allowed_layers [layers_between $bottom_layer $top_layer]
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
# A spare is free while every input sits on its group's tie and its output is open. Spares named in
# ECO_SKIP_SPARES are passed over: a run whose last round leaves a checker marker on a used spare names that spare
# in read_only_error_skip.txt, since its pin access is fixed, and make runs the ECO again without it.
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
        [$inst getName] in $::env(ECO_SKIP_SPARES) || ![free_spare $inst]} {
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

# CHECK OF THE RELEASED WIRING
# The router does not judge corner spacing between its own wires and the held special wiring, so once every net
# is a plain routed net again, the router's checker (drt::check_drc) looks at the area of the change, in a session
# of its own on the round's database (eco/check_change.tcl). A marker that names a changed or new net is kept as
# {net layer box type}; markers between two base nets are the base's own.
proc changed_area {names} {
  set boxes {}
  foreach name $names {
    foreach shape [wire_shapes [$::block findNet $name]] {
      lappend boxes [lrange $shape 2 end]
    }
  }
  set margin [expr {2 * $::dbu}]
  set xs [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]
  set ys [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc check_change {round database names} {
  set report $::reports/read_only_error_check_$round.rpt
  file delete $report
  set ::env(CHECK_ODB) $database
  set ::env(CHECK_MIN_LAYER) $::min_routing_layer
  set ::env(CHECK_MAX_LAYER) $::max_routing_layer
  set ::env(CHECK_BOX) [changed_area $names]
  set ::env(CHECK_REPORT) $report
  set log $::reports/read_only_error_check_$round.log
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
        [file join $::eco_dir check_change.tcl] > $log 2>@1} message] || ![file exists $report]} {
    error "read_only_error: the check of round $round failed ($log): $message"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found {}
  set count 0
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    incr count
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
    set nets [lmap source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      string range $source 4 end
    }]
    foreach name $nets {
      if {$name in $names} {
        lappend found [list $name $layer $box $type [lsearch -inline -not -exact $nets $name]]
        break
      }
    }
  }
  if {$count != [regexp -all -line {^violation type} $text]} {
    error "read_only_error: [regexp -all -line {^violation type} $text] markers in $report, $count read"
  }
  note "round $round: the checker found $count markers in the area of the change, [llength $found] on changed nets"
  return $found
}

set wire_record [wire_record $block [dict keys $changed]]
hold_nets [dict keys $changed]
note "[llength $held] nets held, [dict size $wire_record] wires recorded"

# ROUTING
# The global router follows the edits, and only the changed and new nets get guides, on the allowed layers
set min_routing_layer [$block getMinRoutingLayer]
set max_routing_layer [$block getMaxRoutingLayer]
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
set route_names [concat [dict keys $changed] $new_nets]
set markers [route_free_nets $reports/read_only_error_drc_1.rpt]
set wired [release_nets]
note "round 1: [llength $route_names] nets routed, $markers router markers"

# RESULT OF THE FIRST ROUND
# The database keeps the base's routing layers, which set_routing_layers changed for the ECO
$block setMinRoutingLayer $min_routing_layer
$block setMaxRoutingLayer $max_routing_layer
set bad [route_problems $route_names $allowed_layers]
foreach name $wired {
  lappend bad "the router wired the held net $name"
}
set moved [wire_compare $block $wire_record]
note "round 1: [llength $moved] of [dict size $wire_record] recorded wires are gone or changed[expr {[llength $moved] ? ": [join [lrange $moved 0 9] {; }]" : ""}]"
set bad [concat $bad [lrange $moved 0 9]]
proc finish {bad} {
  set handle [open $::reports/read_only_error.txt w]
  puts $handle [join $::log_lines \n]
  close $handle
  if {[llength $bad] > 0} {
    error "read_only_error: [join $bad {; }]"
  }
}
if {[llength $bad]} {
  finish $bad
}
set stem [file rootname $::env(STAGE_OUTPUT)]
set database ${stem}_round1.odb
write_db $database

set margin [expr {round($::env(ECO_CHECK_MARGIN) * $dbu)}]

# REPAIR ROUNDS
# Each changed net with a checker marker is routed again, in a session of its own (eco/repair_round.tcl), with
# every other net held. The other net of the marker gets, in its held copy only, a box on the marker's layer over
# the marker grown by ECO_CHECK_MARGIN on each side, which the router keeps its spacing from; the boxes of earlier
# rounds stay, so that a net moved off one marker does not come back to it. Each round's session
# records every held net's wire and stops if any is gone or changed, so with the first round's comparison every
# net outside the change keeps the base's wire.
set round 1
set boxes {}
set found [check_change $round $database $route_names]
while {[llength $found] && $round < $::env(ECO_CHECK_ROUNDS)} {
  incr round
  foreach marker $found {
    lassign $marker name layer box type other
    if {$other eq ""} {
      finish [list "round $round: $type on $layer at $box of $name has no net beside it"]
    }
    lappend boxes [list $other $layer {*}$box]
    note "round $round: $type on $layer at [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] um\
      between $name and $other, $name routed again"
  }
  set ::env(REPAIR_INPUT) $database
  set ::env(REPAIR_OUTPUT) ${stem}_round$round.odb
  set ::env(REPAIR_FREE) [lsort -unique [lmap marker $found {lindex $marker 0}]]
  set ::env(REPAIR_BOXES) $boxes
  set ::env(REPAIR_NAMES) $route_names
  set ::env(REPAIR_REPORT) $reports/read_only_error_drc_$round.rpt
  set log $reports/read_only_error_round_$round.log
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
        [file join $eco_dir repair_round.tcl] > $log 2>@1} message] || ![file exists $::env(REPAIR_OUTPUT)]} {
    finish [list "round $round failed ($log): [lindex [split $message \n] end]"]
  }
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[string match "repair_round: *" $line]} {
      note "round $round: [string range $line 14 end]"
    }
  }
  close $handle
  file delete $database
  set database $::env(REPAIR_OUTPUT)
  set found [check_change $round $database $route_names]
}

# RESULT
set skip {}
foreach marker $found {
  lassign [lindex $marker 2] x1 y1 x2 y2
  foreach inst $used_spares {
    set box [$inst getBBox]
    if {$x2 >= [$box xMin] - $margin && $x1 <= [$box xMax] + $margin && $y2 >= [$box yMin] - $margin &&
        $y1 <= [$box yMax] + $margin} {
      lappend skip [$inst getName]
    }
  }
}
set handle [open $reports/read_only_error_skip.txt w]
puts $handle [lsort -unique $skip]
close $handle
foreach marker $found {
  lappend bad "[lindex $marker 3] on [lindex $marker 1] at [lindex $marker 2] on [lindex $marker 0] after $round rounds"
}
note "$round rounds, [llength $found] checker markers on changed nets; changed nets on [join [lsort -unique [concat {*}[lmap name $route_names {wire_layers [$block findNet $name]}]]] {, }] after the first round"
finish $bad
file rename -force $database $::env(STAGE_OUTPUT)
