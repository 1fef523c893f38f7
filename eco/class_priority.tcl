set ::clock_tree_built 1
source flow/load.tcl
source eco/class_priority_sim.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "class_priority: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "class_priority: no cell $name"
  }
  return $master
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "class_priority: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

# A Verilog module cannot hold a net and an instance of one name, so new names are kept apart from both
proc new_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "class_priority: an instance is named $name"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "class_priority: net $name exists"
  }
  return $net
}

# A new cell starts where its first listed neighbour stands, and detailed placement moves it to a free site
proc new_cell {master name connections} {
  if {[$::block findNet $name] ne "NULL"} {
    error "class_priority: a net is named $name"
  }
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "class_priority: instance $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# CELLS BEFORE THE EDIT
set was [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
set added {}

remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# FAN-IN COPY
# Copies the part of a flop's D cone that depends on the nets in the map, with each of those nets replaced by its
# mapped net. Gates that do not depend on them stay shared.
proc copy_cone {net map prefix} {
  set cone [sim_backward_cone $net]
  set depends [dict create]
  foreach source [dict keys $map] {
    dict set depends $source 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach cone_net $cone {
      if {[dict exists $depends [$cone_net getName]]} {
        continue
      }
      foreach pin [[[sim_driver $cone_net] getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [dict exists $depends [[$pin getNet] getName]]} {
          dict set depends [$cone_net getName] 1
          set changed 1
          break
        }
      }
    }
  }
  if {![dict exists $depends [$net getName]]} {
    error "class_priority: the cone of [$net getName] does not depend on [dict keys $map]"
  }
  set copies [dict create]
  foreach {source target} $map {
    dict set copies $source $target
  }
  set count 0
  foreach cone_net [lreverse $cone] {
    if {![dict exists $depends [$cone_net getName]] || [dict exists $copies [$cone_net getName]]} {
      continue
    }
    dict set copies [$cone_net getName] [new_net ${prefix}_n$count]
    incr count
  }
  set count 0
  foreach cone_net $cone {
    set name [$cone_net getName]
    if {![dict exists $depends $name] || [dict exists $map $name]} {
      continue
    }
    set driver [sim_driver $cone_net]
    set original [$driver getInst]
    set connections [list [[$driver getMTerm] getName] [dict get $copies $name]]
    foreach pin [$original getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set input [$pin getNet]
      if {[dict exists $copies [$input getName]]} {
        set input [dict get $copies [$input getName]]
      }
      lappend connections [[$pin getMTerm] getName] $input
    }
    set copy [new_cell [[$original getMaster] getName] ${prefix}_g$count $connections]
    set ::near([$copy getName]) $original
    incr count
  }
  return [dict get $copies [$net getName]]
}

# The net after an input port's buffers, where its loads fan out
proc port_fanout_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
}

# CONTROL.CLASS_PRIORITY
# The new register sits on the gated hclk leaf of CONTROL.enable, and its next state is that of the enable's
# register with ahb_hwdata[1] for ahb_hwdata[0].
set enable_flop [find_inst u_ahb.control_enable_reg]
set control_flop [new_cell [[$enable_flop getMaster] getName] u_ahb.control_class_priority_reg \
  [list CLK [pin_net $enable_flop CLK] SE [pin_net $enable_flop SE]]]
set near([$control_flop getName]) $enable_flop
set control_qn [new_net u_ahb.control_class_priority_qn]
[$control_flop findITerm QN] connect $control_qn
set data_bit0 [port_fanout_net {ahb_hwdata[0]}]
set data_bit1 [port_fanout_net {ahb_hwdata[1]}]
set control_d [copy_cone [pin_net $enable_flop D] \
  [list [$data_bit0 getName] $data_bit1 [[pin_net $enable_flop QN] getName] $control_qn] class_priority_control]
[$control_flop findITerm D] connect $control_d
touch $data_bit1

# SYNCHRONIZER
# Two flops beside the synchronizer of CONTROL.enable, each on the clk leaf of its counterpart behind u_enable_gate
set enable_stage1 [find_inst {u_enable_sync.stage1[0]_reg}]
set enable_stage2 [find_inst control_enable_sync_reg]
set stage1 [new_cell [[$enable_stage1 getMaster] getName] u_class_priority_sync.stage1_reg \
  [list CLK [pin_net $enable_stage1 CLK] SE [pin_net $enable_stage1 SE]]]
set near([$stage1 getName]) $enable_stage1
set stage1_qn [new_net u_class_priority_sync.stage1_qn]
[$stage1 findITerm QN] connect $stage1_qn
set stage2 [new_cell [[$enable_stage2 getMaster] getName] class_priority_sync_reg \
  [list CLK [pin_net $enable_stage2 CLK] SE [pin_net $enable_stage2 SE]]]
set near([$stage2 getName]) $enable_stage2
set stage2_qn [new_net class_priority_sync_qn]
[$stage2 findITerm QN] connect $stage2_qn
set class_priority [copy_cone [pin_net $enable_stage1 D] \
  [list [[pin_net $enable_flop QN] getName] $control_qn] class_priority_stage1]
[$stage1 findITerm D] connect $class_priority
[$stage2 findITerm D] connect [copy_cone [pin_net $enable_stage2 D] \
  [list [[pin_net $enable_stage1 QN] getName] $stage1_qn] class_priority_stage2]

# READ-BACK
# The read mux of bit 0 is f(enable) = R & enable | T, where R is the read strobe of CONTROL and T the other
# registers' terms, never 1 together with R. A copy of its cone with enable replaced by enable ^ class_priority,
# XORed with the original, gives R & class_priority without a constant or a search for R. That term is ORed
# into bit 1 ahead of the output buffer.
set enable_qn [pin_net $enable_flop QN]
set read_bit0 [[$block findBTerm {ahb_hrdata[0]}] getNet]
set read_bit1 [[$block findBTerm {ahb_hrdata[1]}] getNet]
set output_buffer [[sim_driver $read_bit0] getInst]
if {![regexp {^BUF} [[$output_buffer getMaster] getName]]} {
  error "class_priority: ahb_hrdata\[0\] is driven by [$output_buffer getName], not by a buffer"
}
set read_mux0 [[$output_buffer getFirstInput] getNet]
set swapped [new_net class_priority_read_swapped]
set gate [new_cell XOR2x1_ASAP7_75t_L class_priority_read_swap [list A $class_priority B $enable_qn Y $swapped]]
set near([$gate getName]) $enable_flop
set swapped_mux [copy_cone $read_mux0 [list [$enable_qn getName] $swapped] class_priority_read]
set read_term [new_net class_priority_read_term]
set gate [new_cell XOR2x1_ASAP7_75t_L class_priority_read_gate [list A $swapped_mux B $read_mux0 Y $read_term]]
set near([$gate getName]) $output_buffer

# The term must be class_priority where the strobe is 1 and 0 elsewhere
for {set sim_salt 0} {$sim_salt < 8} {incr sim_salt} {
  sim_reset
  sim_set $enable_qn 0
  set read_set [sim_net $read_mux0]
  sim_reset
  sim_set $enable_qn $sim_mask
  set strobe [expr {[sim_net $read_mux0] ^ $read_set}]
  sim_reset
  if {$strobe == 0 || [sim_net $read_term] != ($strobe & [sim_net $class_priority])} {
    error "class_priority: the read-back term is not the CONTROL read strobe AND class_priority"
  }
}
set sim_salt 0

set output_buffer [[sim_driver $read_bit1] getInst]
if {[regexp {^BUF} [[$output_buffer getMaster] getName]]} {
  set read_pin [$output_buffer getFirstInput]
} else {
  error "class_priority: ahb_hrdata\[1\] is driven by [$output_buffer getName], not by a buffer"
}
set read_old [$read_pin getNet]
set read_new [new_net class_priority_read_bit1]
connect_pin $read_pin $read_new
set gate [new_cell OR2x2_ASAP7_75t_L class_priority_read_or [list A $read_old B $read_term Y $read_new]]
set near([$gate getName]) $output_buffer

# BANKS
# With T = class_priority_sync & (|count1[15:10]) set, the class-1 count is not zero, so found and
# selected_class[1] keep their values and the new selected_class[0] is the old one OR T. Every endpoint of a bank
# therefore changes through selected_class[0] alone, which reaches the operand select (op_grant_q ? it :
# op_class_q[0]) and the result_class loads. The cut is made on nets that carry selected_class[0],
# operand_class[0], op_grant_q & selected_class[0] or op_valid_q & selected_class[0], or their complements, and
# each takes T, op_grant_q & T or op_valid_q & T ORed in. The patched bank must give the endpoint values of the
# synthesized revision (REFERENCE).
set reference [dict create]
set rounds [dict create]
set handle [open $::env(REFERENCE)]
while {[gets $handle line] >= 0} {
  lassign $line kind group name value
  switch $kind {
    value {
      dict set reference $group $name [expr {"0x$value"}]
    }
    value1 - value2 - value3 {
      dict set rounds [string index $kind end] $group $name [expr {"0x$value"}]
    }
  }
}
close $handle

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    lappend macros [list {*}[$inst getLocation] $inst]
  }
}
set macros [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {lindex $item 2}]
if {[llength $macros] != 16} {
  error "class_priority: [llength $macros] register files, expected 16"
}

proc popcount {value} {
  return [string length [string map {0 {}} [format %llb $value]]]
}

# Pattern inputs of a bank and the values of its RTL signals, for each round
proc bank_rounds {macro} {
  set bank [sim_bank_name $macro]
  set grant_n [pin_net [find_inst $bank.op_grant_q_reg] QN]
  set valid_n [pin_net [find_inst $bank.op_valid_q_reg] QN]
  set class_n [pin_net [find_inst "$bank.op_class_q\[0\]_reg"] QN]
  set result [dict create]
  foreach round {0 1 2 3} {
    set ::sim_salt $round
    sim_reset
    array set bits [sim_bank_inputs $macro $round]
    set inputs {}
    for {set k 0} {$k < 64} {incr k} {
      lappend inputs [pin_net $macro "rdata_out\[$k\]"] $bits($k)
    }
    foreach class {0 1 2 3} {
      set nonzero($class) 0
      for {set k [expr {16 * $class}]} {$k < 16 * $class + 16} {incr k} {
        set nonzero($class) [expr {$nonzero($class) | $bits($k)}]
      }
    }
    # Each op flop holds its RTL bit, so QN reads its inverse
    set mask $::sim_mask
    set select [expr {~$nonzero(0) & ($nonzero(1) | (~$nonzero(2) & $nonzero(3))) & $mask}]
    set grant [expr {~[sim_net $grant_n] & $mask}]
    set valid [expr {~[sim_net $valid_n] & $mask}]
    set class [expr {~[sim_net $class_n] & $mask}]
    set threshold $::sim_threshold
    dict set result $round [dict create inputs $inputs \
      select $select operand [expr {($grant & $select) | (~$grant & $class & $mask)}] \
      grant_select [expr {$grant & $select}] valid_select [expr {$valid & $select}] \
      term_select $threshold term_grant [expr {$grant & $threshold}] term_valid [expr {$valid & $threshold}]]
  }
  set ::sim_salt 0
  sim_reset
  return $result
}

proc bank_inputs {round} {
  set ::sim_salt $round
  sim_reset
  foreach {net value} [dict get $::bank_rounds $round inputs] {
    sim_set $net $value
  }
}

# Values of every net that a bank's endpoints read, and the endpoint bits that differ from the reference, in each
# round without patches. A trial then simulates again only what its patches reach.
proc bank_base {} {
  set ::bank_base [dict create]
  set ::bank_reach [dict create]
  foreach round {0 1 2 3} {
    bank_inputs $round
    set reference [expr {$round == 0 ? [dict get $::reference $::bank_name] : [dict get $::rounds $round $::bank_name]}]
    set differ [dict create]
    dict for {name net} $::bank_ends {
      if {[dict exists $reference $name]} {
        dict set differ $name [popcount [expr {[sim_net $net] ^ [dict get $reference $name]}]]
      }
    }
    dict set ::bank_base $round [list [array get ::sim_value] $differ]
  }
  set ::sim_salt 0
  sim_reset
}

# Names of the nets that a patch can change
proc patch_reach {patch} {
  lassign $patch key level
  if {![dict exists $::bank_reach $key]} {
    if {$level eq "net"} {
      set nets [list [$::block findNet $key]]
    } else {
      regexp {^(.*)/([^/]+)$} $key -> inst_name pin_name
      set nets {}
      foreach pin [[find_inst $inst_name] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
    dict set ::bank_reach $key [lmap net [concat $nets [sim_forward_cone $nets]] {$net getName}]
  }
  return [dict get $::bank_reach $key]
}

# Endpoint bits that differ from the reference over all rounds, with the given trial patches applied. A patch
# is {key level polarity kind}, the key a net name (level net) or instance/pin (level pin). A search that needs
# only a pass or a fail stops at the first round that differs. With no base values (after the edit) every net
# is simulated.
proc bank_mismatch {patches {first 0} {rounds {0 1 2 3}}} {
  set incremental [expr {[dict size $::bank_base] > 0}]
  set reach [dict create]
  if {$incremental} {
    foreach patch $patches {
      foreach name [patch_reach $patch] {
        dict set reach $name 1
      }
    }
  }
  set count 0
  foreach round $rounds {
    if {$first && $count} {
      break
    }
    if {$incremental} {
      lassign [dict get $::bank_base $round] values differ
      set ::sim_salt $round
      sim_reset
      array set ::sim_value $values
      foreach name [dict keys $reach] {
        unset -nocomplain ::sim_value($name)
      }
    } else {
      bank_inputs $round
    }
    array unset ::sim_net_patch
    array unset ::sim_pin_patch
    foreach patch $patches {
      lassign $patch key level polarity kind
      set ::sim_${level}_patch($key) [list $polarity [dict get $::bank_rounds $round term_[kind_term $kind]]]
    }
    set reference [expr {$round == 0 ? [dict get $::reference $::bank_name] : [dict get $::rounds $round $::bank_name]}]
    dict for {name net} $::bank_ends {
      if {![dict exists $reference $name]} {
        continue
      }
      if {$incremental && ![dict exists $reach [$net getName]]} {
        incr count [dict get $differ $name]
      } else {
        incr count [popcount [expr {[sim_net $net] ^ [dict get $reference $name]}]]
      }
    }
  }
  array unset ::sim_net_patch
  array unset ::sim_pin_patch
  set ::sim_salt 0
  sim_reset
  return $count
}

# The term that each kind of patch takes: T for selected_class[0], op_grant_q & T for the operand select, for
# op_grant_q & selected_class[0] and for class-0 pins on the grant path, op_valid_q & T for the rest
proc kind_term {kind} {
  return [dict get {select select operand grant grant_select grant valid_select valid class0_grant grant
    class0_valid valid} $kind]
}

# Nets of the bank that carry one of the four signals, or its complement, in every round
proc bank_candidates {macro} {
  set read_nets {}
  for {set k 0} {$k < 64} {incr k} {
    lappend read_nets [pin_net $macro "rdata_out\[$k\]"]
  }
  set cone [sim_forward_cone $read_nets]
  set values [dict create]
  foreach round {0 1 2 3} {
    bank_inputs $round
    foreach net $cone {
      dict lappend values [$net getName] [sim_net $net]
    }
  }
  set ::sim_salt 0
  sim_reset
  set candidates {}
  foreach kind {select operand grant_select valid_select} {
    set target {}
    set inverse {}
    foreach round {0 1 2 3} {
      lappend target [dict get $::bank_rounds $round $kind]
      lappend inverse [expr {[dict get $::bank_rounds $round $kind] ^ $::sim_mask}]
    }
    # In the order of the names: handles sort by the addresses that the run was given, and the search below
    # keeps the first of the cheapest sets that it meets
    foreach name [lsort -unique [lmap net $cone {$net getName}]] {
      set value [dict get $values $name]
      if {$value eq $target} {
        lappend candidates [list $name net 1 $kind]
      } elseif {$value eq $inverse} {
        lappend candidates [list $name net 0 $kind]
      }
    }
  }
  return $candidates
}

proc combinations {items size} {
  if {$size == 0} {
    return [list {}]
  }
  set result {}
  for {set i 0} {$i <= [llength $items] - $size} {incr i} {
    foreach rest [combinations [lrange $items [expr {$i + 1}] end] [expr {$size - 1}]] {
      lappend result [concat [list [lindex $items $i]] $rest]
    }
  }
  return $result
}

# Cells that a set of patches takes: two NOR3 for the count bits, one gate for each polarity of T that is
# used, one for each patched net, and a NOR2 for op_grant_q & T or op_valid_q & T where a true-polarity net
# needs it
proc patch_cost {patches} {
  set needs [dict create]
  foreach patch $patches {
    lassign $patch key level polarity kind
    dict set needs patch:$key:$kind 1
    set term [kind_term $kind]
    dict set needs threshold[expr {$term eq "select" && $polarity}] 1
    if {$term ne "select" && $polarity} {
      dict set needs and_$term 1
    }
  }
  return [expr {2 + [dict size $needs]}]
}

# The smallest set of net patches that gives the reference, the cheapest of that size. The set that comes
# closest is kept for the search below.
proc bank_search {candidates} {
  set ::bank_closest {}
  set closest [bank_mismatch {} 0 0]
  for {set size 1} {$size <= min(4, [llength $candidates])} {incr size} {
    set best {}
    foreach trial [combinations $candidates $size] {
      set count [bank_mismatch $trial 0 0]
      if {$count < $closest} {
        set closest $count
        set ::bank_closest $trial
      }
      if {$count == 0 && [bank_mismatch $trial 1] == 0 && ($best eq "" || [patch_cost $trial] < [patch_cost $best])} {
        set best $trial
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# Nets that depend on class-0 data alone, by name, with the value that each takes when class 0 is empty. A net
# is taken as class-0 only when it keeps its value while every other source is drawn again.
proc bank_class0_nets {macro} {
  set class0 {}
  for {set k 0} {$k < 16} {incr k} {
    lappend class0 [pin_net $macro "rdata_out\[$k\]"]
  }
  set cone [concat $class0 [sim_forward_cone $class0]]
  bank_inputs 0
  foreach net $cone {
    set first([$net getName]) [sim_net $net]
  }
  set ::sim_salt 1
  sim_reset
  foreach {net value} [dict get $::bank_rounds 0 inputs] other [dict values [dict get $::bank_rounds 1 inputs]] {
    sim_set $net [expr {[lsearch -exact $class0 $net] >= 0 ? $value : $other}]
  }
  set pure {}
  foreach net $cone {
    if {[sim_net $net] == $first([$net getName])} {
      lappend pure $net
    }
  }
  set ::sim_salt 0
  sim_reset
  foreach {net value} [dict get $::bank_rounds 0 inputs] {
    sim_set $net [expr {[lsearch -exact $class0 $net] >= 0 ? 0 : $value}]
  }
  set result [dict create]
  foreach net $pure {
    set empty [sim_net $net]
    if {$empty == 0 || $empty == $::sim_mask} {
      dict set result [$net getName] [list $net [expr {$empty != 0}]]
    }
  }
  sim_reset
  return $result
}

# Where no set of the four signals' nets serves, synthesis has used the fact that class 0 is empty whenever
# class 1 is chosen, so logic reads class-0 data beside the class choice. The pins where class-0 data enters
# other logic are then patched to their class-0-empty value, with T, op_grant_q & T or op_valid_q & T, and
# chosen greedily on top of the closest set of signal nets. Ranking uses the first round, and all rounds
# decide.
proc bank_class0_search {macro} {
  set pure [bank_class0_nets $macro]
  set candidates {}
  dict for {name item} $pure {
    lassign $item net empty
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set output [expr {[sim_is_logic $inst] ? [[$inst getFirstOutput] getNet] : "NULL"}]
      if {$output ne "NULL" && [dict exists $pure [$output getName]]} {
        continue
      }
      foreach kind {class0_grant class0_valid} {
        lappend candidates [list "[$inst getName]/[[$pin getMTerm] getName]" pin $empty $kind $name]
      }
    }
  }
  set chosen $::bank_closest
  foreach rounds {0 {0 1 2 3}} {
    set best [bank_mismatch $chosen 0 $rounds]
    while {$best > 0} {
      set pick ""
      foreach candidate $candidates {
        if {[lsearch -exact $chosen $candidate] >= 0} {
          continue
        }
        set count [bank_mismatch [concat $chosen [list $candidate]] 0 $rounds]
        if {$count < $best} {
          set pick $candidate
          set best $count
        }
      }
      if {$pick eq ""} {
        break
      }
      lappend chosen $pick
    }
  }
  if {[bank_mismatch $chosen] != 0} {
    return {}
  }
  foreach patch $chosen {
    set trial [lsearch -all -inline -not -exact $chosen $patch]
    if {[bank_mismatch $trial 1] == 0} {
      set chosen $trial
    }
  }
  puts "class_priority: [sim_bank_name $macro], [llength $candidates] class-0 pin candidates"
  return $chosen
}

# The synchronizer's QN reaches the banks through one buffer for each group of four neighbouring banks.
# The flop alone drove the 180 um to the four group buffers at 0.41 ns of slew against 0.32 at SS, so a strong
# buffer beside it drives them.
set sync_trunk [new_net class_priority_sync_trunk]
set trunk_buffer [new_cell BUFx12f_ASAP7_75t_L class_priority_sync_trunk_buffer [list A $stage2_qn Y $sync_trunk]]
set near([$trunk_buffer getName]) $stage2
set group_nets {}
for {set group 0} {$group < 4} {incr group} {
  set net [new_net class_priority_sync_n_$group]
  set buffer [new_cell BUFx4_ASAP7_75t_L class_priority_sync_buffer_$group [list A $sync_trunk Y $net]]
  set near([$buffer getName]) [[lindex $macros [expr {4 * $group + 1}]] findITerm {rdata_out[28]}]
  lappend group_nets $net
}

# Term nets of a bank, each built on first use: T and its inverse from the two NOR3 and the group's
# synchronizer net, and op_grant_q & T or op_valid_q & T from the flop's QN
proc bank_term {name} {
  global terms tag macro sync_n bank
  if {[dict exists $terms $name]} {
    return [dict get $terms $name]
  }
  set anchor [$macro findITerm {rdata_out[28]}]
  switch $name {
    low - high {
      set bits [expr {$name eq "low" ? {26 27 28} : {29 30 31}}]
      set net [new_net ${tag}_count1_$name]
      set gate [new_cell NOR3x1_ASAP7_75t_L ${tag}_nor_$name [list A [pin_net $macro "rdata_out\[[lindex $bits 0]\]"] \
        B [pin_net $macro "rdata_out\[[lindex $bits 1]\]"] C [pin_net $macro "rdata_out\[[lindex $bits 2]\]"] Y $net]]
      set anchor [$macro findITerm "rdata_out\[[lindex $bits 1]\]"]
    }
    threshold1 - threshold0 {
      set net [new_net ${tag}_${name}_out]
      set gate [new_cell [expr {$name eq "threshold1" ? "AOI21x1_ASAP7_75t_L" : "AO21x1_ASAP7_75t_L"}] ${tag}_$name \
        [list A1 [bank_term low] A2 [bank_term high] B $sync_n Y $net]]
    }
    grant_n - valid_n {
      set net [pin_net [find_inst "$bank.op_[string map {_n {}} $name]_q_reg"] QN]
      dict set terms $name $net
      return $net
    }
    and_grant - and_valid {
      set flop [string map {and_ {}} $name]_n
      set net [new_net ${tag}_${name}_out]
      set gate [new_cell NOR2x1_ASAP7_75t_L ${tag}_$name [list A [bank_term $flop] B [bank_term threshold0] Y $net]]
      set anchor [[sim_driver [bank_term $flop]] getInst]
    }
  }
  set ::near([$gate getName]) $anchor
  dict set terms $name $net
  return $net
}

# The patched copy of a net: net | term for a true-polarity net, net & ~term for a complement
proc patch_net {net polarity kind anchor} {
  global tag
  set flop [kind_term $kind]_n
  set result [new_net ${tag}_[incr ::patch_count]_$kind]
  set name ${tag}_patch$::patch_count
  if {[kind_term $kind] eq "select"} {
    if {$polarity} {
      set gate [new_cell OR2x2_ASAP7_75t_L $name [list A $net B [bank_term threshold1] Y $result]]
    } else {
      set gate [new_cell AND2x2_ASAP7_75t_L $name [list A $net B [bank_term threshold0] Y $result]]
    }
  } elseif {$polarity} {
    set gate [new_cell OR2x2_ASAP7_75t_L $name [list A $net B [bank_term and_[kind_term $kind]] Y $result]]
  } else {
    set gate [new_cell OA21x2_ASAP7_75t_L $name [list A1 [bank_term $flop] A2 [bank_term threshold0] B $net Y $result]]
  }
  set ::near([$gate getName]) $anchor
  return [list $gate $result]
}

set bank_points 0
set bank_cells [llength $added]
set index 0
foreach macro $macros {
  set bank [sim_bank_name $macro]
  regexp {g_bank\[(\d+)\]} $bank -> number
  set tag class_priority_bank$number
  set patch_count 0
  if {![dict exists $reference $bank]} {
    error "class_priority: no reference values for $bank"
  }
  set bank_name $bank
  set sync_n [lindex $group_nets [expr {$index / 4}]]
  set bank_rounds [bank_rounds $macro]
  set bank_ends [sim_bank_endpoints $macro]
  bank_base
  set compared [llength [lmap name [dict keys $bank_ends] {expr {[dict exists $reference $bank $name] ? 1 : [continue]}}]]
  if {$compared != [dict size [dict get $reference $bank]]} {
    error "class_priority: $bank has $compared of [dict size [dict get $reference $bank]] reference endpoints"
  }
  set before [bank_mismatch {}]
  set candidates [bank_candidates $macro]
  foreach candidate $candidates {
    lassign $candidate key level polarity kind
    puts "class_priority: $bank, [expr {$polarity ? "" : "inverse of "}]$kind on $key,\
      [llength [[$block findNet $key] getITerms]] pins"
  }
  set patches [bank_search $candidates]
  if {$patches eq ""} {
    puts "class_priority: $bank, no set of the signals' nets gives the revision, gating class-0 pins"
    set patches [bank_class0_search $macro]
    if {$patches eq ""} {
      error "class_priority: $bank, no patch on the nets of selected_class\[0\] gives the revision"
    }
  }

  # Each patched net or pin reads the output of its own gate, placed at the net's driver or at the pin's cell.
  # A register file output is no place for a cell, so a gate on one goes to its first load.
  set terms [dict create]
  set patched [dict create]
  set cells [llength $added]
  foreach patch $patches {
    lassign $patch key level polarity kind source
    set net [$block findNet [expr {$level eq "net" ? $key : $source}]]
    if {$level eq "net"} {
      set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set anchor [[sim_driver $net] getInst]
      if {![sim_is_logic $anchor]} {
        set anchor [[lindex $loads 0] getInst]
      }
    } else {
      regexp {^(.*)/([^/]+)$} $key -> inst_name pin_name
      set loads [list [[find_inst $inst_name] findITerm $pin_name]]
      set anchor [find_inst $inst_name]
    }
    if {![dict exists $patched [$net getName]:$kind]} {
      dict set patched [$net getName]:$kind [patch_net $net $polarity $kind $anchor]
    }
    lassign [dict get $patched [$net getName]:$kind] gate result
    foreach pin $loads {
      connect_pin $pin $result
    }
    puts "class_priority: $bank, [expr {$polarity ? "" : "inverse of "}]$kind on $key, $level patch by\
      [[$gate getMaster] getName], [llength $loads] loads"
  }
  incr bank_points [llength $patches]
  puts "class_priority: $bank, $before endpoint bits differ before the patch, [llength $patches] patch points,\
    [expr {[llength $added] - $cells}] cells"

  # The patched bank must give the reference values with no trial patch, on all four rounds
  set bank_ends [sim_bank_endpoints $macro]
  set bank_base [dict create]
  set after [bank_mismatch {}]
  if {$after != 0} {
    error "class_priority: $bank differs from the revision after the patch ($after endpoint bits)"
  }
  incr index
}
set bank_cells [expr {[llength $added] - $bank_cells}]

# NEW REGISTERS AND READ-BACK AGAINST THE REFERENCE
sim_reset
foreach name {u_ahb.control_class_priority_reg u_class_priority_sync.stage1_reg class_priority_sync_reg} {
  if {[sim_net [pin_net [find_inst $name] D]] != [dict get $reference registers $name/D]} {
    error "class_priority: the next state of $name differs from the revision"
  }
}
if {[sim_net [[$block findBTerm {ahb_hrdata[1]}] getNet]] != [dict get $reference registers {ahb_hrdata[1]}]} {
  error "class_priority: ahb_hrdata\[1\] differs from the revision"
}

# SCAN CHAINS
# The new flops join existing chains behind a counterpart of the same clock, so the order of the existing
# cells is kept: CONTROL.class_priority behind CONTROL.enable on the hclk chain, and both synchronizer stages
# behind the second stage of the enable synchronizer on a clk chain, so that the first stage never ends a chain.
set chain_list {}
set handle [open $::env(BASE_SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lappend chain_list $line
  }
}
close $handle

proc chain_insert {after flops clock} {
  set name [sim_clean [$after getName]]
  set index [lsearch -exact -index 2 $::chain_list $name]
  if {$index < 0} {
    error "class_priority: $name is on no scan chain"
  }
  lassign [lindex $::chain_list $index] chain position
  if {[lindex $::chain_list $index 3] ne $clock} {
    error "class_priority: $name is on chain $chain of [lindex $::chain_list $index 3], not $clock"
  }
  set next [lindex $::chain_list [expr {$index + 1}]]
  if {$next ne "" && [lindex $next 0] == $chain} {
    set successor [[find_inst [lindex $next 2]] findITerm SI]
  } else {
    set port_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set successor [[[sim_driver $port_net] getInst] getFirstInput]
  }
  set link [$successor getNet]
  foreach flop $flops {
    connect_pin [$flop findITerm SI] $link
    set link [[$flop findITerm QN] getNet]
  }
  connect_pin $successor $link
  set entries [lmap flop $flops {list $chain 0 [sim_clean [$flop getName]] $clock}]
  set ::chain_list [linsert $::chain_list [expr {$index + 1}] {*}$entries]
  puts "class_priority: [llength $flops] flops on chain $chain behind $name"
}
chain_insert $enable_flop [list $control_flop] hclk
chain_insert $enable_stage2 [list $stage1 $stage2] clk

set handle [open $::env(SCAN_CHAINS) w]
puts $handle "# chain position instance clock (scan_in\[chain\] to position 0, scan_out\[chain\] from the last; every flop inverts)"
set last -1
foreach entry $chain_list {
  set chain [lindex $entry 0]
  set position [expr {$chain == $last ? $position + 1 : 0}]
  set last $chain
  puts $handle "$chain $position [lindex $entry 2] [lindex $entry 3]"
}
close $handle

# UNLOADED CELLS
# Logic that lost every load to the edit is removed, back through its inputs
proc sweep {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
        continue
      }
      set driver [sim_driver $net]
      if {$driver eq "" || [llength [$net getITerms]] > 1 || ![sim_is_logic [$driver getInst]]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [[$pin getNet] getName]
        }
      }
      set ::added [lsearch -all -inline -not -exact $::added $inst]
      odb::dbInst_destroy $inst
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
      incr removed
    }
    # Kept by name, in the order of the names as above, since this pass may have destroyed a net that it met
    # as an input
    set nets {}
    foreach name [lsort -unique $next] {
      set net [$::block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $removed
}
puts "class_priority: [sweep [dict values $touched]] unloaded cells removed"

# PLACEMENT
# New cells start on their neighbour and are legalized with every other cell locked
foreach inst $added {
  set other $near([$inst getName])
  set box [$other getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set added_count 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $was $name]} {
    incr added_count
  } else {
    lassign [dict get $was $name] old_master old_location old_orient
    if {$old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient]} {
      if {$old_master eq [[$inst getMaster] getName]} {
        continue
      }
      incr resized
    } else {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
}
set removed 0
foreach name [dict keys $was] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched]
puts "class_priority: $added_count cells added, $resized resized, $moved moved, $removed removed"
puts "class_priority: [dict size $touched] nets routed again, $bank_points patch points and $bank_cells cells in 16 banks"
grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion -congestion_report_file $reports/class_eco_congestion.rpt

# The base flow's eco_route stage routes the nets without wires
write_db $::env(STAGE_OUTPUT)

set handle [open $reports/class_eco_metrics.txt w]
puts $handle "cells_added $added_count\ncells_removed $removed\ncells_resized $resized\ncells_moved $moved"
puts $handle "nets_rerouted [dict size $touched]\nbank_patch_points $bank_points\nbank_cells $bank_cells"
close $handle
