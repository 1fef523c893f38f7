# Counts the placed instances of a database by unit of the plan and by origin: cells from synthesis
# (flops and clock gates apart from logic), hold buffers, other repair buffers, clock tree cells, and
# physical-only cells (taps, fill, decap). Hold buffers in front of register-file inputs and spare cells are
# counted apart.
#
#   openroad -exit -db FILE scripts/cell_count.tcl    (CELL_COUNT_OUT names the report, default stdout)
#
# Fails when the database has no placed instance, or when a cell reaches no register or macro.

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "CELL COUNT: FAIL no instances in the database"
  exit 1
}

# Unit of the plan for each top-level instance name of the RTL (rtl/hasp_arb.sv)
set unit_of_prefix {
  g_link        link_input
  g_bank        voq_bank
  u_counts      ungranted_counts
  g_engine      match_engine
  u_issue       grant_issue
  u_counters    event_counters
  u_ahb         ahb_slave
}
set units {match_engine ungranted_counts voq_bank grant_issue event_counters link_input ahb_slave glue}
set origins {flops gates logic hold repair clock}

# Names that the flow gives to the cells it adds, and their origin
proc added_origin {name} {
  if {[regexp {^hold[0-9]+} $name]} {return hold}
  if {[regexp {^(clkbuf|clkload|clkinv|clkpad_|cts_)} $name]} {return clock}
  if {[regexp {_(macro_leaf|leaf|branch)_[0-9]+$} $name]} {return clock}
  if {[regexp {^(rebuffer|split|wire|gain|place|fanout|input|output|max_length|load_slew|buffer|clone|rsz_|delay|sink_clone|repair|tie)} $name]} {
    return repair
  }
  return ""
}

proc clean {name} {
  return [string map {\\ ""} $name]
}

proc unit_of_name {name} {
  set name [clean $name]
  if {![string match *.* $name]} {
    return glue
  }
  set first [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $first "" first
  foreach {prefix unit} $::unit_of_prefix {
    if {$first eq $prefix} {return $unit}
  }
  return glue
}

proc is_physical {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE_* $type] && $type ne "CORE"} {return 1}
  if {[string match ENDCAP* $type]} {return 1}
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} [$master getName]]} {return 1}
  return 0
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# The instances on the other side of an instance's output pins (loads) or input pins (drivers)
proc neighbours {inst side} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {$side eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {continue}
    set net [$iterm getNet]
    if {$net eq "NULL"} {continue}
    foreach other [$net getITerms] {
      set match [expr {$side eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]}]
      if {$match && [$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
proc loads {inst} {return [neighbours $inst loads]}
proc drivers {inst} {return [neighbours $inst drivers]}

# True when a hold buffer's chain ends on a register-file input
proc feeds_macro {inst} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach load [loads $cell] {
        if {[is_macro $load]} {return 1}
        if {[added_origin [$load getName]] ne ""} {lappend next $load}
      }
    }
    set frontier $next
  }
  return 0
}

foreach unit $units {
  foreach origin $origins {
    set count($unit,$origin) 0
  }
}
set physical 0
set macros 0
set macro_hold 0
set unresolved {}
set queue {}
set unit_of [dict create]

# Synthesis keeps unit names on registers and most clock gates but not on logic gates. Every other cell is
# charged to the unit of the nearest register or macro that it feeds (a breadth-first walk back from
# them over drivers), and what feeds none to the unit of the nearest one that feeds it.
set cells {}
set spares {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {continue}
  if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {[is_physical $inst]} {incr physical; continue}
  if {[is_macro $inst]} {
    incr macros
    dict set unit_of [$inst getName] voq_bank
    lappend queue $inst
    continue
  }
  set name [$inst getName]
  lappend cells $inst
  if {([is_flop $inst] || [is_gate $inst]) && [added_origin $name] eq "" && [string match *.* [clean $name]]} {
    dict set unit_of $name [unit_of_name $name]
    lappend queue $inst
  }
}
# Gives each cell not yet charged the unit of its neighbour on one side, breadth first from queue
proc spread {queue side} {
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit [dict get $::unit_of [$inst getName]]
      foreach other [neighbours $inst $side] {
        set name [$other getName]
        if {[dict exists $::unit_of $name] || [is_macro $other]} {continue}
        dict set ::unit_of $name $unit
        lappend next $other
      }
    }
    set queue $next
  }
}
spread $queue drivers
set queue {}
foreach inst $cells {
  if {[dict exists $unit_of [$inst getName]]} {lappend queue $inst}
}
spread $queue loads

foreach inst $cells {
  set name [$inst getName]
  set origin [added_origin $name]
  if {[is_gate $inst]} {
    set origin gates
  } elseif {$origin eq ""} {
    set origin [expr {[is_flop $inst] ? "flops" : "logic"}]
  } elseif {$origin eq "hold" && [feeds_macro $inst]} {
    incr macro_hold
  }
  if {![dict exists $unit_of $name]} {
    lappend unresolved $name
    continue
  }
  incr count([dict get $unit_of $name],$origin)
}

set lines {}
lappend lines [format "%-18s %8s %8s %8s %8s %8s %8s %9s" unit flops gates logic hold repair clock total]
set grand 0
foreach origin $origins {set column($origin) 0}
foreach unit $units {
  set total 0
  set row [format "%-18s" $unit]
  foreach origin $origins {
    append row [format " %8d" $count($unit,$origin)]
    incr total $count($unit,$origin)
    incr column($origin) $count($unit,$origin)
  }
  append row [format " %9d" $total]
  incr grand $total
  lappend lines $row
}
set row [format "%-18s" total]
foreach origin $origins {append row [format " %8d" $column($origin)]}
append row [format " %9d" $grand]
lappend lines $row
lappend lines ""
lappend lines "register-file macros: $macros"
lappend lines "physical-only cells (taps, fill, decap): $physical"
# SPARES
# A spare is in use once one of its inputs has left its group's tie net
set spare_area 0.0
set spare_used {}
set dbu [$block getDbUnitsPerMicron]
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_low")} {
      lappend spare_used [$inst getName]
      break
    }
  }
}
lappend lines "spare cells, apart from the table: [llength $spares] ([format %.1f $spare_area] um2), [llength $spare_used] in use[expr {[llength $spare_used] ? ": [join $spare_used {, }]" : ""}]"
lappend lines "placed instances with macros and spares, without physical-only cells: [expr {$grand + $macros + [llength $spares]}]"
lappend lines "hold buffers whose chain ends on a register-file input: $macro_hold"
lappend lines "cells with no register or macro before or behind them: [llength $unresolved]"

set text [join $lines \n]
if {[info exists ::env(CELL_COUNT_OUT)] && $::env(CELL_COUNT_OUT) ne ""} {
  file mkdir [file dirname $::env(CELL_COUNT_OUT)]
  set handle [open $::env(CELL_COUNT_OUT) w]
  puts $handle $text
  close $handle
}
puts $text
if {[llength $unresolved]} {
  puts "first unresolved: [lrange $unresolved 0 9]"
  puts "CELL COUNT: FAIL"
  exit 1
}
puts "CELL COUNT: PASS"
