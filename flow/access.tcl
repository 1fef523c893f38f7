# PIN ACCESS REPAIR ON THE ROUTED DATABASE
# The router may reach a cell pin through a V1 cut at a spot that the technology LEF allows and the kit's
# deck does not. ACCESS_BLOCKED lists such spots, each as a master pattern, a pin and the cut's box in the
# master's own frame (um). Each net that reaches a listed pin through a cut on its spot is routed again with
# M1 and V1 blocked over the spot. Where the router then finds no other access (it routes into the
# blockage, or keeps the cut), the cell moves along its row by the fewest odd number of sites that reach
# free room, which puts its pins on the other phase of the M1 and M3 tracks, and all its nets are routed
# again with the spot blocked in the new place, in a second session (ACCESS_ROUND = 2). Markers that only
# stand beside a blockage go with it. The stage fails if a listed spot is still used or the router leaves
# any other marker. With nothing matched, the database passes through unchanged.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set stage access
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
set m1 [$tech findLayer M1]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set drc_report $reports/access_drc.rpt
set log_lines {}
proc note {line} {
  global log_lines
  puts "access: $line"
  lappend log_lines $line
}

# Blocked spots, in database units of the master's frame
set spots {}
foreach {pattern pin x1 y1 x2 y2} $::env(ACCESS_BLOCKED) {
  lappend spots [list $pattern $pin [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
if {[llength $spots] * 6 != [llength $::env(ACCESS_BLOCKED)]} {
  error "access: ACCESS_BLOCKED needs six fields a spot: $::env(ACCESS_BLOCKED)"
}

# A box of the master's frame placed as the instance stands
proc placed_box {inst box} {
  lassign $box a b c d
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]] }
    MX   { return [list [expr {$x0 + $a}] [expr {$y0 + $h - $d}] [expr {$x0 + $c}] [expr {$y0 + $h - $b}]] }
    MY   { return [list [expr {$x0 + $w - $c}] [expr {$y0 + $b}] [expr {$x0 + $w - $a}] [expr {$y0 + $d}]] }
    R180 { return [list [expr {$x0 + $w - $c}] [expr {$y0 + $h - $d}] [expr {$x0 + $w - $a}] [expr {$y0 + $h - $b}]] }
    default { error "access: orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
}

# The V1 cuts of a net's wire, as boxes
proc v1_cuts {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set cuts {}
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $cuts
}

proc overlaps {p q} {
  lassign $p a b c d
  lassign $q e f g h
  return [expr {$a < $g && $c > $e && $b < $h && $d > $f}]
}

# Every listed pin whose net has a V1 cut on the pin's blocked spot: {instance pin net spot}
proc blocked_access {} {
  global block spots
  set found {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach spot $spots {
      lassign $spot pattern pin_name
      if {![string match $pattern $master_name]} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "access: $master_name has no pin $pin_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set placed [placed_box $inst [lrange $spot 2 5]]
      foreach cut [v1_cuts $net] {
        if {[overlaps $cut $placed]} {
          lappend found [list $inst $pin_name $net $spot]
          break
        }
      }
    }
  }
  return $found
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# M1 and V1 blocked over a placed spot, 4 nm larger on each side
proc block_spot {inst spot} {
  global block m1 v1
  lassign [placed_box $inst [lrange $spot 2 5]] a b c d
  set grow 4
  set made {}
  foreach layer [list $m1 $v1] {
    lappend made [odb::dbObstruction_create $block $layer [expr {$a - $grow}] [expr {$b - $grow}] \
      [expr {$c + $grow}] [expr {$d + $grow}]]
  }
  return $made
}

# The router's markers: {markers-apart-from-blockages nets-into-a-blockage markers-beside-a-blockage
# nets-of-markers-apart}. A spacing marker against a blockage goes when the blockage is taken off; a short into
# one does not.
proc read_markers {} {
  global drc_report
  if {![file exists $drc_report]} {
    return {0 {} 0 {}}
  }
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set total [regexp -all -line {^violation type} $text]
  set other 0
  set beside 0
  set nets {}
  set marked {}
  set type ""
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![string match *obstruction* $sources]} {
      incr other
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend marked $name
      }
    } elseif {[string match *Short* $type]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    } else {
      incr beside
    }
  }
  if {[regexp -all -line {^\s*srcs:} $text] != $total} {
    error "access: $drc_report has markers without a srcs line"
  }
  return [list $other [lsort -unique $nets] $beside [lsort -unique $marked]]
}

# The nets' wires taken off inside an incremental global route, after the edits that it is given, and a
# detailed route of them. A stop of the router (such as DRT-1231, a pin without an access point) stops the stage.
proc route_again {nets {edits {}}} {
  global drc_report
  global_route -start_incremental
  uplevel #0 $edits
  destroy_wires $nets
  global_route -end_incremental -allow_congestion
  set_thread_count $::env(DETAIL_ROUTE_THREADS)
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  set_thread_count $::env(NUM_THREADS)
}

# Cells moved along their rows, the fillers having been taken off, by the fewest odd number of sites (at
# most 21) that reach free room, with their listed spots blocked in the new place
proc move_cells {insts} {
  global block spots obstructions dbu
  foreach inst $insts {
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set width [expr {[$bbox xMax] - $x0}]
    set row "NULL"
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x0 + $width} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      error "access: no row holds [$inst getName]"
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set used {}
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {$other ne $inst && [$box yMin] < $y0 + ([$bbox yMax] - $y0) && [$box yMax] > $y0} {
        lappend used [list [$box xMin] [$box xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] < $y0 + ([$bbox yMax] - $y0) && [$box yMax] > $y0} {
        lappend used [list [$box xMin] [$box xMax]]
      }
    }
    set x1 ""
    foreach steps {1 3 5 7 9 11 13 15 17 19 21} {
      foreach sign {-1 1} {
        set x [expr {$x0 + $sign * $steps * $site}]
        if {$x1 ne "" || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach span $used {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            set free 0
            break
          }
        }
        if {$free} {
          set x1 $x
        }
      }
    }
    if {$x1 eq ""} {
      error "access: no free room within 21 sites of [$inst getName] in its row"
    }
    $inst setLocation $x1 $y0
    note "round 2: [$inst getName] moved by [expr {($x1 - $x0) / $site}] sites, to ([expr {double($x1) / $dbu}], [expr {double($y0) / $dbu}]) um"
    foreach spot $spots {
      if {[string match [lindex $spot 0] [[$inst getMaster] getName]]} {
        lappend obstructions {*}[block_spot $inst $spot]
      }
    }
  }
}

# The router keeps the blockages of its first run in the session after they are taken off (a second run in
# one session reported spacing to them, and stopped the stage), so each round runs in a session of its own:
# round 1 names the cells for round 2 in $reports/access_again.txt, and make starts round 2 on its database.
set again_file $reports/access_again.txt
set rounds 0
if {$::env(ACCESS_ROUND) == 1} {
  # FIRST ROUND: the spot blocked, the net routed again
  set found [blocked_access]
  note "[llength $found] listed pins reached through a blocked spot"
  if {[llength $found]} {
    incr rounds
    set obstructions {}
    set nets {}
    foreach entry $found {
      lassign $entry inst pin_name net spot
      note "round 1: [$inst getName] ([[$inst getMaster] getName], [$inst getOrient]) pin $pin_name, net [$net getName]"
      lappend obstructions {*}[block_spot $inst $spot]
      lappend nets $net
    }
    route_again $nets
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    lassign [read_markers] markers into_blockage beside marked
    note "round 1: $markers router markers apart from blockages, $beside beside a blockage, nets into a\
      blockage: [join $into_blockage {, }]"

    # Cells for the second round: those still reached through a spot, or whose net went into a blockage or
    # kept a marker of its own
    set again {}
    foreach entry [blocked_access] {
      lappend again [[lindex $entry 0] getName]
    }
    foreach entry $found {
      lassign $entry inst pin_name net
      if {[$net getName] in $into_blockage || [$net getName] in $marked} {
        lappend again [$inst getName]
      }
    }
    set again [lsort -unique $again]
    if {[llength $again]} {
      note "round 1: round 2 to move [join $again {, }]"
      set handle [open $again_file w]
      puts $handle [join $again "\n"]
      close $handle
      set handle [open $reports/access.txt w]
      puts $handle [join $log_lines "\n"]
      close $handle
      write_db $::env(STAGE_OUTPUT)
      exit 0
    }
    if {$markers || [llength $into_blockage]} {
      error "access: the router left $markers markers and [llength $into_blockage] nets in a blockage ($drc_report)"
    }
  }
} elseif {$::env(ACCESS_ROUND) == 2} {
  # SECOND ROUND: the cells moved to the other track phase, all their nets routed again
  set rounds 2
  set handle [open $again_file]
  set again {}
  foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "access: round 2 names $name, which is not in the database"
    }
    lappend again $inst
  }
  close $handle
  set nets {}
  foreach inst $again {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set obstructions {}
  remove_fillers
  route_again [lsort -unique $nets] [list move_cells $again]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  lassign [read_markers] markers into_blockage beside
  note "round 2: $markers router markers apart from blockages, $beside beside a blockage, nets into a\
    blockage: [join $into_blockage {, }]"
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {$markers || [llength $into_blockage]} {
    error "access: the router left $markers markers and [llength $into_blockage] nets in a blockage ($drc_report)"
  }
} else {
  error "access: ACCESS_ROUND is $::env(ACCESS_ROUND), not 1 or 2"
}

# CHECK
set left [blocked_access]
foreach entry $left {
  lassign $entry inst pin_name net
  note "still through a blocked spot: [$inst getName]/$pin_name, net [$net getName]"
}
if {[llength $left]} {
  error "access: [llength $left] listed pins are still reached through a blocked spot"
}
check_placement -verbose
note "rounds of routing: $rounds; no listed pin is reached through a blocked spot"
set handle [open $reports/access.txt [expr {$::env(ACCESS_ROUND) == 2 ? "a" : "w"}]]
puts $handle [join $log_lines "\n"]
close $handle
write_db $::env(STAGE_OUTPUT)
