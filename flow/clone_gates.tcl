set block [ord::get_db_block]

# CLOCK GATES AT THE LEAVES
# A gate that drives a whole engine or bank sits near the root of a subtree of its own, so its registers
# end far deeper than the ungated ones and its enable loses that depth from the period. Each such gate is
# copied once per cluster of its registers, cut by halves along the longer side, and each copy is put at
# its cluster's centre. Every copy then drives one leaf, and the tree balances gated and ungated leaves alike.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# A leaf of more than a few registers needs a stronger gate than the one that synthesis gives, to keep the
# clock pin slew within the limit
set limit $::env(CLOCK_GATE_LEAF_SINKS)
set strong_master [[ord::get_db] findMaster $::env(CLOCK_GATE_STRONG_CELL)]
set gates_split 0
set copies 0
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] > $::env(CLOCK_GATE_WEAK_SINKS)} {
    $inst swapMaster $strong_master
    incr strengthened
  }
  set master [$inst getMaster]
  if {[llength $sinks] <= $limit} {
    continue
  }
  incr gates_split

  set clusters [split_sinks $sinks $limit]
  set number 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set x [expr {int([tcl::mathfunc::round [expr {([::tcl::mathop::+ {*}$xs]) / double([llength $xs])}]])}]
    set y [expr {int([tcl::mathfunc::round [expr {([::tcl::mathop::+ {*}$ys]) / double([llength $ys])}]])}]
    if {$number == 0} {
      $inst setLocation $x $y
      incr number
      continue
    }

    # The copy takes every input net of the gate, and a gated net of its own
    set name "[$inst getName]_leaf_$number"
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_leaf_$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
    incr copies
  }
}
puts "clock gates split: $gates_split, copies added: $copies, at most $limit registers each"
puts "clock gates on [$strong_master getName]: [expr {$strengthened + $copies}]"
