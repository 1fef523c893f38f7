set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop belongs to the port that its clock comes from, through clock gates and any buffer or inverter.
proc scan_clock_root {net} {
  set inversions 0
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $inversions]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [$inst getFirstInput]
      if {[string match INV* $master]} {
        incr inversions
      }
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [$next getNet]
  }
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root inversions
  if {![dict exists $flops $root] || $inversions % 2} {
    error "scan_stitch: [$inst getName] is clocked by $root with $inversions inversions"
  }
  dict lappend flops $root $inst
}

# ORDER BY LOCATION
# Each domain is cut into columns and each column into chains, with lengths that differ by one at most. A chain
# then runs in a serpentine over horizontal bands, so that neighbours in the chain are neighbours on the die.
proc scan_sort {insts axis} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] [expr {$axis eq "x" ? $y : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_serpentine {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set band [expr {max(1, int(2 * sqrt($area / [llength $insts])))}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set chain_counts {clk 16 hclk 1}
set first_port {clk 0 hclk 16}
set chains {}
dict for {clock count} $chain_counts {
  set members [scan_sort [dict get $flops $clock] x]
  set total [llength $members]
  set columns [expr {int(ceil(sqrt($count)))}]
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    lappend lengths [expr {$total / $count + ($k < $total % $count)}]
  }
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_lengths [lrange $lengths [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set column_size [tcl::mathop::+ 0 {*}$column_lengths]
    set column_members [scan_sort [lrange $members $start [expr {$start + $column_size - 1}]] y]
    incr start $column_size
    set offset 0
    foreach length $column_lengths {
      lappend chains [scan_serpentine [lrange $column_members $offset [expr {$offset + $length - 1}]]]
      incr offset $length
    }
  }
}

# CHAIN ENDS
# A synchronizer's first stage may not end a chain, because its output would then reach a port and the crossing
# check fails. The nearest other flop from the end takes the last place.
set ordered {}
foreach chain $chains {
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    set name [string map {\\ {}} [[lindex $chain $k] getName]]
    if {![regexp {(^|[./])stage1(_reg|\[|\$|$)} $name]} {
      break
    }
  }
  if {$k < 0} {
    error "scan_stitch: no flop of chain [llength $ordered] may end it"
  }
  lappend ordered [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
}

# CONNECTIONS
# Bus bits are kept escaped in the database when the netlist was read from Verilog
proc scan_port {block name k} {
  foreach form [list [format {%s\[%d\]} $name $k] "$name\[$k\]"] {
    set port [$block findBTerm $form]
    if {$port ne "NULL"} {
      return $port
    }
  }
  error "scan_stitch: no port $name\[$k\]"
}

proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]__qn"]
    $pin connect $net
  }
  return $net
}

set clock_of_chain {}
dict for {clock count} $chain_counts {
  for {set i 0} {$i < $count} {incr i} {
    lappend clock_of_chain $clock
  }
}

set buffer_name BUFx2_ASAP7_75t_[lindex [split [[[lindex $ordered 0 0] getMaster] getName] _] end]
set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
  error "scan_stitch: no $buffer_name for the scan outputs"
}

set k 0
foreach chain $ordered clock $clock_of_chain {
  # Scan input, past an input buffer if the flow has added one
  set net [[scan_port $block scan_in $k] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }

  foreach inst $chain {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set net [scan_output_net $inst]
  }

  # Scan output through a buffer, in place of the tie that the RTL put on it
  set port [scan_port $block scan_out $k]
  set port_net [$port getNet]
  set buffer ""
  set tie ""
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set master [[[$pin getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set buffer [$pin getInst]
      } elseif {[string match TIE* $master]} {
        set tie [$pin getInst]
      } else {
        error "scan_stitch: scan_out\[$k\] is driven by [[$pin getInst] getName] ($master)"
      }
    }
  }
  if {$buffer eq "" || [llength [$port_net getBTerms]] > 1 || [llength [$port_net getITerms]] > 1} {
    if {$port_net ne "NULL"} {
      $port disconnect
    }
    set port_net [odb::dbNet_create $block "scan_out_${k}_port"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer getFirstOutput] connect $port_net
  }
  set input [$buffer getFirstInput]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  if {![$buffer isPlaced]} {
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  incr k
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

# CHAIN LIST
set path [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "build/flow/scan_chains.txt"}]
file mkdir [file dirname $path]
set handle [open $path w]
puts $handle "# chain position instance clock (scan_in\[chain\] to position 0, scan_out\[chain\] from the last; every flop inverts)"
set k 0
foreach chain $ordered clock $clock_of_chain {
  set position 0
  foreach inst $chain {
    puts $handle "$k $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }
  puts "scan_stitch: chain $k on $clock, [llength $chain] flops, ends on [$inst getName]"
  incr k
}
close $handle
