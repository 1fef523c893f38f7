set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK LEAVES AND BRANCHES
# Every register hangs on a leaf buffer of its own cluster, and every leaf buffer on a branch driver: a copy
# of its clock gate, or for ungated registers and the register files a buffer that stands in for the gate's
# delay. The tree is then built above the branch drivers alone, so every register ends two stages below
# it. A gate stops its leaf buffers too, so that an idle clock runs only as far as the gates.
set leaf_limits [list $::env(CLOCK_LEAF_SINKS) $::env(CLOCK_LEAF_LOAD_FF) \
  [expr {$::env(CLOCK_LEAF_SPAN_UM) * $dbu}]]
set ungated_limits [list $::env(CLOCK_LEAF_SINKS) $::env(CLOCK_UNGATED_LOAD_FF) \
  [expr {$::env(CLOCK_UNGATED_SPAN_UM) * $dbu}]]
set branch_limits [list $::env(CLOCK_BRANCH_LEAVES) $::env(CLOCK_BRANCH_LOAD_FF) \
  [expr {$::env(CLOCK_BRANCH_SPAN_UM) * $dbu}]]
set wire_cap [expr {$::env(CLOCK_WIRE_CAP) * 1.0}]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set ungated_master [[ord::get_db] findMaster $::env(CLOCK_UNGATED_BUFFER)]
set branch_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set macro_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]

set pin_caps [dict create]
proc clock_pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_caps $key]} {
    dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $::pin_caps $key]
}

# A sink is {iterm x y cap}
proc sinks_of {iterms} {
  set sinks {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y [clock_pin_cap $iterm]]
  }
  return $sinks
}

proc loads_of {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc half_perimeter {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
}

# Wire is the half perimeter, scaled for the Steiner tree of n pins
proc cluster_load {sinks} {
  set count [llength $sinks]
  set steiner [expr {$count > 3 ? 1.0 + 0.05 * ($count - 3) : 1.0}]
  set pins [::tcl::mathop::+ 0.0 {*}[lmap sink $sinks {lindex $sink 3}]]
  return [expr {$pins + $::wire_cap * [half_perimeter $sinks] / double($::dbu) * $steiner}]
}

# Clusters are cut in halves along the longer side until each meets the count, load and span limits
proc split_sinks {sinks limits} {
  lassign $limits count load span
  if {![llength $sinks]} {
    return {}
  }
  if {[llength $sinks] <= $count && [cluster_load $sinks] <= $load
      && ([llength $sinks] == 1 || [half_perimeter $sinks] <= $span)} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limits] \
    [split_sinks [lrange $sorted $half end] $limits]]
}

proc centre_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {int(round(([::tcl::mathop::+ {*}$xs]) / double([llength $xs])))}] \
    [expr {int(round(([::tcl::mathop::+ {*}$ys]) / double([llength $ys])))}]]
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# A driver between net and the sinks, placed at x y. Returns the driver's input.
# The driven net takes a name of its own. A Verilog module cannot hold a net and an instance of one
# name, and with the names equal sign-off found no parasitics on 757 leaf nets (run e8_gated_tree).
proc add_driver {master name net sinks x y} {
  set driver [odb::dbInst_create $::block $master $name]
  set driven [odb::dbNet_create $::block ${name}_clk]
  $driven setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  $input connect $net
  $output connect $driven
  move_sinks $sinks $driven
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $input
}

# Leaf buffers for the sinks on net, each on net. Returns their inputs.
proc add_leaves {net sinks prefix master limits} {
  set inputs {}
  set number 0
  foreach cluster [split_sinks $sinks $limits] {
    lappend inputs [add_driver $master "${prefix}_leaf_$number" $net $cluster {*}[centre_of $cluster]]
    incr number
  }
  return $inputs
}

# Each gate copy takes the first cell of the list whose load limit covers its load. The list is ordered so
# that the copy's delay comes near the branch buffer's.
proc gate_master {load} {
  foreach {cell limit} $::env(CLOCK_GATE_CELLS) {
    if {$load <= $limit} {
      return [[ord::get_db] findMaster $cell]
    }
  }
  return [[ord::get_db] findMaster [lindex $::env(CLOCK_GATE_CELLS) end-1]]
}

# GATED REGISTERS
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set branch_inputs {}
set copies 0
set gated_leaves 0
set gate_cells [dict create]
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set leaves [sinks_of [add_leaves $gated_net [sinks_of [loads_of $gated_net]] [$gated_net getName] $leaf_master \
    $leaf_limits]]
  incr gated_leaves [llength $leaves]
  set number 0
  foreach cluster [split_sinks $leaves $branch_limits] {
    set master [gate_master [cluster_load $cluster]]
    dict incr gate_cells [$master getName]
    lassign [centre_of $cluster] x y
    if {$number == 0} {
      $inst swapMaster $master
      lappend branch_inputs [$inst findITerm CLK]
      $inst setLocation $x $y
      incr number
      continue
    }

    # The copy takes every input net of the gate, and a gated net of its own
    set copy [odb::dbInst_create $block $master "[$inst getName]_branch_$number"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_branch_$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    lappend branch_inputs [$copy findITerm CLK]
    move_sinks $cluster $copy_net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
    incr copies
  }
}
puts "clock gates: [llength $gates], copies added: $copies, gated leaves: $gated_leaves"
dict for {cell count} $gate_cells {
  puts "  $cell: $count"
}

# UNGATED REGISTERS AND REGISTER FILES
set root_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend root_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}

foreach root_net $root_nets {
  set root [$root_net getName]
  set registers {}
  set macro_pins [dict create]
  foreach iterm [loads_of $root_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
        dict lappend macro_pins $inst $iterm
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  set leaves [add_leaves $root_net [sinks_of $registers] $root $ungated_master $ungated_limits]

  # Each register file gets a leaf of its own, with the buffer just outside the macro beside its clock
  # pins. The pins are 25 fF each, and on a register leaf they broke the slew limit.
  set number 0
  dict for {inst pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set x [expr {$x - [$macro_master getWidth] - 2 * $dbu}]
    set y [expr {min($y, [[$block getCoreArea] yMax] - [$macro_master getHeight])}]
    lappend leaves [add_driver $macro_master "${root}_macro_leaf_$number" $root_net \
      [lmap pin $pins {list $pin 0 0 0}] $x $y]
    incr number
  }

  set branches 0
  foreach cluster [split_sinks [sinks_of $leaves] $branch_limits] {
    lappend branch_inputs [add_driver $branch_master "${root}_branch_$branches" $root_net $cluster \
      {*}[centre_of $cluster]]
    incr branches
  }
  puts "$root: [llength $registers] ungated registers and $number register files on [llength $leaves] leaves,\
    $branches branches"
}
