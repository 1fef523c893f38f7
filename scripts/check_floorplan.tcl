set failures 0
set checks 0

proc report {status name text} {
  puts [format "%-4s  %-22s %s" $status $name $text]
  incr ::checks
  if {$status ne "PASS"} {
    incr ::failures
  }
}

proc finish {} {
  if {$::checks == 0} {
    incr ::failures
    puts "FAIL  no check ran"
  }
  if {$::failures} {
    puts "FLOORPLAN AND SCAN CHECK: FAIL ($::failures of $::checks failed)"
    exit 1
  }
  puts "FLOORPLAN AND SCAN CHECK: PASS ($::checks checks)"
  exit 0
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# TARGETS
set aspect_target 1.5
set aspect_tolerance 0.01
set utilization_target 47
set utilization_tolerance 1.0
set channel_um 10.0
set clock_chains {clk 16 hclk 1}
set signal_layers {M2 M7}
set link_pin_layers {M5 M7}
set other_pin_layers {M4 M6}

# DATABASE
# The database comes from 'openroad -db FILE' or from the variable ODB.
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    report FAIL database "no placed database: give 'openroad -db FILE' or ODB=FILE"
    finish
  }
  read_db $::env(ODB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report FAIL database "the database holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "database: [$block getName], die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
            && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# FLOW SETTINGS
# Read as make reads them: a variable in the environment wins over the file.
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.mk"}]
set settings [dict create]
if {[file exists $settings_file]} {
  set handle [open $settings_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}
foreach key [dict keys $settings] {
  if {[info exists ::env($key)]} {
    dict set settings $key $::env($key)
  }
}

proc layer_range {text} {
  if {![regexp {^M(\d+)-M(\d+)$} $text -> low high]} {
    return ""
  }
  return [list $low $high]
}

set expected [dict create \
  CORE_UTILIZATION $utilization_target \
  CORE_ASPECT $aspect_target \
  PIN_LAYERS_NORTH_SOUTH $link_pin_layers \
  PIN_LAYERS_EAST_WEST $other_pin_layers \
  ROUTING_LAYERS [join $signal_layers -]]
set bad {}
if {![file exists $settings_file]} {
  lappend bad "no file $settings_file"
}
dict for {key value} $expected {
  if {![dict exists $settings $key]} {
    lappend bad "$key is not set"
  } elseif {[dict get $settings $key] != $value} {
    lappend bad "$key is '[dict get $settings $key]', not '$value'"
  }
}
set clock_layers [expr {[dict exists $settings CLOCK_ROUTING_LAYERS] ? [layer_range [dict get $settings CLOCK_ROUTING_LAYERS]] : ""}]
set signal_levels [layer_range [join $signal_layers -]]
if {$clock_layers eq ""} {
  lappend bad "CLOCK_ROUTING_LAYERS is not a range such as M4-M7"
} elseif {[lindex $clock_layers 0] < [lindex $signal_levels 0] || [lindex $clock_layers 1] > [lindex $signal_levels 1]} {
  lappend bad "CLOCK_ROUTING_LAYERS [dict get $settings CLOCK_ROUTING_LAYERS] leaves [join $signal_layers -]"
}
set halo {}
if {[dict exists $settings MACRO_HALO]} {
  set halo [dict get $settings MACRO_HALO]
}
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]
    || [lindex $halo 0] <= 0 || [lindex $halo 1] <= 0} {
  lappend bad "MACRO_HALO '$halo' is not two widths above zero (x, y in um)"
  set halo {}
}
if {[llength $bad]} {
  report FAIL settings [join $bad "; "]
} else {
  report PASS settings "$settings_file holds the targets (utilization, aspect, pin and routing layers, macro halo $halo um)"
}

# OUTLINE
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
set text [format "die %.2f x %.2f um, width over height %.3f (target %.2f within %.0f%%)" $width $height $aspect \
  $aspect_target [expr {100 * $aspect_tolerance}]]
report [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance ? "PASS" : "FAIL"}] outline $text

# UTILIZATION
# Standard cells and macros over the core area. Taps, end caps and fill are left out.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %d%% within %.1f points)" $utilization \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
  $utilization_target $utilization_tolerance]
report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}] utilization $text

# MACRO KEEP-OUTS
# Every macro keeps the flow's halo free of rows, so that no cell can be legalized there.
if {[llength $macros] != 16} {
  report FAIL macros "[llength $macros] macros, where 16 are planned"
}
set bad {}
if {[llength $halo] == 2} {
  set ring_x [expr {round([lindex $halo 0] * $dbu)}]
  set ring_y [expr {round([lindex $halo 1] * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $ring_x}]
    set y0 [expr {[$box yMin] - $ring_y}]
    set x1 [expr {[$box xMax] + $ring_x}]
    set y1 [expr {[$box yMax] + $ring_y}]
    set rows 0
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
        incr rows
      }
    }
    if {$rows} {
      lappend bad "[plain [$inst getName]] ($rows rows)"
    }
  }
}
if {[llength $macros] == 0} {
  report FAIL keep_outs "no macro found"
} elseif {[llength $halo] != 2} {
  report FAIL keep_outs "no halo width to hold the macros to"
} elseif {[llength $bad]} {
  report FAIL keep_outs "rows inside the [join $halo { x }] um halo: [join $bad {, }]"
} else {
  report PASS keep_outs "[llength $macros] macros keep a [join $halo { x }] um halo clear of rows"
}

# MACRO ORIENTATION
# The signal pins of each macro must face a channel at least channel_um wide, clear of other macros and of the core
# edge, and the bank logic that shares the macro's name prefix must lie on that side.
set cell_names {}
set cell_locations {}
foreach cell $cells {
  if {[$cell isPlaced]} {
    lappend cell_names [plain [$cell getName]]
    lappend cell_locations [$cell getLocation]
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set name [plain [$inst getName]]
  if {$count == 0} {
    lappend bad "$name has no signal pins"
    continue
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
  if {abs($dx) >= abs($dy)} {
    set side [expr {$dx < 0 ? "W" : "E"}]
  } else {
    set side [expr {$dy < 0 ? "S" : "N"}]
  }

  # Free width in front of the pin edge
  switch $side {
    W { set gap [expr {[$box xMin] - [$core xMin]}] }
    E { set gap [expr {[$core xMax] - [$box xMax]}] }
    S { set gap [expr {[$box yMin] - [$core yMin]}] }
    N { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    set across_x [expr {[$o xMin] < [$box xMax] && [$o xMax] > [$box xMin]}]
    set across_y [expr {[$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]}]
    switch $side {
      W { if {$across_y && [$o xMax] <= [$box xMin]} { set gap [expr {min($gap, [$box xMin] - [$o xMax])}] } }
      E { if {$across_y && [$o xMin] >= [$box xMax]} { set gap [expr {min($gap, [$o xMin] - [$box xMax])}] } }
      S { if {$across_x && [$o yMax] <= [$box yMin]} { set gap [expr {min($gap, [$box yMin] - [$o yMax])}] } }
      N { if {$across_x && [$o yMin] >= [$box yMax]} { set gap [expr {min($gap, [$o yMin] - [$box yMax])}] } }
    }
  }
  set gap_um [expr {$gap / double($dbu)}]

  # Where the bank logic lies, by name prefix (the macro's own name less its last two levels)
  regsub {[./][^./]+[./][^./]+$} $name {} prefix
  set logic_x 0.0
  set logic_y 0.0
  set logic 0
  if {$prefix ne ""} {
    foreach cell_name $cell_names location $cell_locations {
      if {[string first $prefix $cell_name] == 0 && [string index $cell_name [string length $prefix]] in {. /}} {
        set logic_x [expr {$logic_x + [lindex $location 0]}]
        set logic_y [expr {$logic_y + [lindex $location 1]}]
        incr logic
      }
    }
  }
  if {$logic == 0} {
    lappend bad "$name: no placed cells under $prefix to locate its bank logic"
    continue
  }
  set logic_x [expr {$logic_x / $logic - ([$box xMin] + [$box xMax]) / 2.0}]
  set logic_y [expr {$logic_y / $logic - ([$box yMin] + [$box yMax]) / 2.0}]
  switch $side {
    W { set offset [expr {-$logic_x}] }
    E { set offset $logic_x }
    S { set offset [expr {-$logic_y}] }
    N { set offset $logic_y }
  }
  if {$gap_um < $channel_um || $offset <= 0} {
    lappend bad [format "%s %s: pins face %s with %.1f um free, its %d cells centred %.1f um towards them" $name \
      [$inst getOrient] $side $gap_um $logic [expr {$offset / $dbu}]]
  }
}
if {[llength $macros] == 0} {
  report FAIL orientation "no macro found"
} elseif {[llength $bad]} {
  report FAIL orientation [join $bad "; "]
} else {
  report PASS orientation "[llength $macros] macros face a channel of at least $channel_um um that holds their bank logic"
}

# PINS
# Link ports 0-15 north and 16-31 south on M5 or M7; crossbar east, and AHB, clocks, resets and test west, on M4 or M6.
set widths {valid 1 output 5 class 2}
set bad {}
set placed 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$port getName]]
  if {[regexp {^link_(?:req|gnt)_(valid|output|class)\[(\d+)\]$} $name -> field bit]} {
    set side [expr {$bit / [dict get $widths $field] < 16 ? "N" : "S"}]
    set layers $link_pin_layers
  } elseif {[string match xbar_* $name]} {
    set side E
    set layers $other_pin_layers
  } elseif {[regexp {^(ahb_|scan_|clk$|hclk$|rst_n$|hresetn$|test_mode$)} $name]} {
    set side W
    set layers $other_pin_layers
  } else {
    lappend bad "$name belongs to no side"
    continue
  }
  set boxes {}
  foreach pin [$port getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    lappend bad "$name has no pin shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set found ""
    if {[$box yMax] >= [$die yMax]} {
      set found N
    } elseif {[$box yMin] <= [$die yMin]} {
      set found S
    } elseif {[$box xMax] >= [$die xMax]} {
      set found E
    } elseif {[$box xMin] <= [$die xMin]} {
      set found W
    }
    if {$found ne $side || $layer ni $layers} {
      lappend bad "$name on side '$found' $layer (wants $side [join $layers /])"
    }
  }
  incr placed
}
if {$placed == 0} {
  report FAIL pins "no signal port found"
} elseif {[llength $bad]} {
  report FAIL pins "[llength $bad] misplaced: [join [lrange $bad 0 9] {; }][expr {[llength $bad] > 10 ? { ...} : {}}]"
} else {
  report PASS pins "$placed signal ports on their sides and layers"
}

# SCAN
# Nets are followed through buffers, which placement repair may add on scan_en and on the chains.
proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [plain [$port getName]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "(floating)"
    }
    if {![buffer_cell $driver]} {
      return "([[$driver getMaster] getName])"
    }
    set net [[$driver getFirstInput] getNet]
    if {$net eq "NULL"} {
      return "(floating)"
    }
  }
  return "(too deep)"
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [plain [$port getName]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "(floating)"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      return "($master)"
    }
    if {$net eq "NULL"} {
      return "(floating)"
    }
  }
  return "(too deep)"
}

# Every load reached from a net through buffers
proc loads_of {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[buffer_cell $inst]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend found $pin
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found $port
      }
    }
  }
  return $found
}

proc port_named {block name} {
  foreach form [list [string map {[ \\[ ] \\]} $name] $name] {
    set port [$block findBTerm $form]
    if {$port ne "NULL"} {
      return $port
    }
  }
  return ""
}

source [file join [file dirname [info script]] tied_low.tcl]

# Flops
# A spare flop has its clock, data and scan pins on its group's low tie and stays out of the chains. Once a change
# takes it into use, it is judged as every other scan flop.
set scan_flops {}
set spare_flops {}
set plain_flops {}
set reset_flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_g*_flop [$inst getName]] && [tied_low $inst]} {
    lappend spare_flops $inst
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASR* $master]} {
    lappend reset_flops [plain [$inst getName]]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [plain [$inst getName]]
  } elseif {[string match ICGx* $master]} {
    lappend gates $inst
  }
}

# Only the two stages of each reset synchronizer stay out of the chains
foreach name $reset_flops {
  if {![regexp {(^|[./])stage[12](_reg|\$|$)} $name]} {
    lappend plain_flops $name
  }
}
if {[llength $plain_flops]} {
  report FAIL scan_flops "[llength $plain_flops] flops or latches without scan: [join [lrange $plain_flops 0 4] {, }]"
} elseif {![llength $scan_flops]} {
  report FAIL scan_flops "no scan flop"
} else {
  report PASS scan_flops "[llength $scan_flops] scan flops; unscanned only the reset synchronizer stages [join $reset_flops {, }] and [llength $spare_flops] tied spare flops"
}

# Scan enables of flops and clock gates
set bad {}
foreach inst [concat $scan_flops $gates] {
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  set root [expr {$net eq "NULL" ? "(floating)" : [source_port $net]}]
  if {$root ne "scan_en"} {
    lappend bad "[plain [$inst getName]]/SE from $root"
  }
}
if {![llength $gates]} {
  report FAIL scan_enable "no ICGx clock gate found"
} elseif {[llength $bad]} {
  report FAIL scan_enable "[llength $bad] SE pins not on scan_en: [join [lrange $bad 0 4] {, }]"
} else {
  report PASS scan_enable "[llength $gates] clock gates and [llength $scan_flops] flops take SE from scan_en"
}

# Chains, traced from scan_in[k] to scan_out[k]
set in_chain [dict create]
set lengths {}
set bad {}
set k 0
dict for {clock count} $clock_chains {
  for {set i 0} {$i < $count} {incr i} {
    set in_port [port_named $block "scan_in\[$k\]"]
    set out_port [port_named $block "scan_out\[$k\]"]
    if {$in_port eq "" || $out_port eq ""} {
      lappend bad "chain $k has no scan_in\[$k\] or scan_out\[$k\] port"
      lappend lengths 0
      incr k
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set ended 0
    while {$length <= [llength $scan_flops]} {
      set next ""
      set reached_out 0
      foreach load [loads_of $net] {
        if {[string match *dbBTerm* $load]} {
          if {$load eq $out_port} {
            set reached_out 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {$reached_out && [llength $next] == 0} {
        set ended 1
        break
      }
      if {[llength $next] != 1} {
        lappend bad "chain $k forks or breaks after [expr {$last eq {} ? "scan_in\[$k\]" : [plain [$last getName]]}] ([llength $next] scan inputs)"
        break
      }
      set last [lindex $next 0]
      if {[dict exists $in_chain $last]} {
        lappend bad "chain $k meets [plain [$last getName]] a second time"
        break
      }
      dict set in_chain $last $k
      incr length
      set root [clock_port [[$last findITerm CLK] getNet]]
      if {$root ne $clock} {
        lappend bad "chain $k on $clock holds [plain [$last getName]] clocked from $root"
      }
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend bad "chain $k stops at [plain [$last getName]], whose QN is open"
        break
      }
    }
    if {$ended && [regexp {(^|[./])stage1(_reg|\[|\$|$)} [plain [$last getName]]]} {
      lappend bad "chain $k ends on the synchronizer stage [plain [$last getName]]"
    }
    lappend lengths $length
    incr k
  }
}
set loose [expr {[llength $scan_flops] - [dict size $in_chain]}]
if {$loose} {
  lappend bad "$loose scan flops are in no chain"
}
set text "lengths [join $lengths { }]"
set clk_lengths [lrange $lengths 0 [expr {[dict get $clock_chains clk] - 1}]]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  lappend bad "clk chains differ by more than one flop"
}
if {[llength $bad]} {
  report FAIL chains "$text; [join [lrange $bad 0 5] {; }]"
} else {
  report PASS chains "$text, [dict size $in_chain] flops in [llength $lengths] chains"
}

# ROUTING LAYERS
# The settings above route signals on M2 to M7. A placed database has no signal wiring yet, so here ports and
# special wiring above M7 are held to supply only.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set bad {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend bad "port [plain [$port getName]] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
if {$above} {
  lappend bad "$above signal shapes above [lindex $signal_layers 1]"
}
if {[llength $bad]} {
  report FAIL layers [join [lrange $bad 0 5] "; "]
} else {
  report PASS layers "nothing above [lindex $signal_layers 1] but supply"
}

finish
