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

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "class_priority: net $name exists"
  }
  return $net
}

# A new cell starts where its first listed neighbour stands, and detailed placement moves it to a free site
proc new_cell {master name connections} {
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
# The new class choice is the old one with class 0 taken as empty while the threshold term (synchronized bit AND
# any of bits 15:10 of the class-1 count) is 1. Found is unchanged then, since the class-1 count is not zero.
# Synthesis spreads the class-0 zero detect over the class choice, so each bank is patched where its class-0
# logic enters the rest: the pins that read a net depending on class-0 data alone are candidates, and each one
# chosen is gated to its class-0-empty value. The choice is checked against the endpoint values of the
# synthesized revision (REFERENCE), and the count and total logic keep their ungated pins.
set reference [dict create]
set handle [open $::env(REFERENCE)]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    value {
      lassign $line kind group name value
      dict set reference $group $name [expr {"0x$value"}]
    }
    value1 - value2 - value3 {
      lassign $line kind group name value
      dict set rounds [string index $kind end] $group $name [expr {"0x$value"}]
    }
    endpoint {
      lassign $line kind group name net
      dict set eco_endpoints $group $name $net
    }
    gate {
      lassign $line kind group net master pin inputs
      dict set eco_gates $group $net [list $master $pin $inputs]
    }
    source {
      lassign $line kind group net type name
      dict set eco_sources $group $net [list $type $name]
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

proc bank_inputs {} {
  sim_reset
  foreach {net value} $::bank_inputs {
    sim_set $net $value
  }
}

# Endpoint bits that differ from the reference when the given pins read their nets' gated values, over all
# rounds of patterns
proc bank_mismatch {pins} {
  array unset ::sim_override
  foreach key $pins {
    set ::sim_override($key) 1
  }
  set count 0
  foreach round {0 1 2 3} {
    set ::sim_salt $round
    array unset ::sim_gated
    array set ::sim_gated [dict get $::bank_gated $round]
    set ::bank_inputs [dict get $::bank_round_inputs $round]
    bank_inputs
    set reference [expr {$round == 0 ? $::bank_reference : [dict get $::rounds $round $::bank_name]}]
    dict for {name net} $::bank_ends {
      if {[dict exists $reference $name]} {
        set value [expr {[info exists ::sim_override($name)] ? $::sim_gated([$net getName]) : [sim_net $net]}]
        incr count [popcount [expr {$value ^ [dict get $reference $name]}]]
      }
    }
  }
  set ::sim_salt 0
  set ::bank_inputs [dict get $::bank_round_inputs 0]
  array unset ::sim_gated
  array set ::sim_gated [dict get $::bank_gated 0]
  array unset ::sim_override
  return $count
}

# Greedy search over pins: each is added while the mismatch falls and dropped while it does not rise
proc bank_search {chosen candidates} {
  set chosen [lsort -unique $chosen]
  set best [bank_mismatch $chosen]
  set improved 1
  while {$best > 0 && $improved} {
    set improved 0
    foreach key $candidates {
      set index [lsearch -exact $chosen $key]
      set trial [expr {$index >= 0 ? [lreplace $chosen $index $index] : [concat $chosen [list $key]]}]
      set count [bank_mismatch $trial]
      if {$count < $best || ($index >= 0 && $count == $best)} {
        set chosen $trial
        set best $count
        set improved 1
      }
    }
  }
  return [list $chosen $best]
}

# Pins of a bank that must read the gated value of their net, where the gated value of a net is its value with
# class 0 taken as empty while the threshold term is 1
proc bank_patch {macro} {
  set bank [sim_bank_name $macro]
  if {![dict exists $::reference $bank]} {
    error "class_priority: no reference values for $bank"
  }
  set ::bank_reference [dict get $::reference $bank]
  sim_reset
  array set bits [sim_bank_inputs $macro]
  set ::bank_inputs {}
  set class0 {}
  for {set k 0} {$k < 64} {incr k} {
    set net [[$macro findITerm "rdata_out\[$k\]"] getNet]
    lappend ::bank_inputs $net $bits($k)
    if {$k < 16} {
      lappend class0 $net
    }
  }
  set ::bank_ends [sim_bank_endpoints $macro]
  set ::bank_class0 $class0
  set cone [concat $class0 [sim_forward_cone $class0]]

  # Inputs and gated values of each round
  set ::bank_name $bank
  set ::bank_round_inputs [dict create]
  set ::bank_round_bits [dict create]
  set ::bank_gated [dict create]
  foreach round {0 1 2 3} {
    set ::sim_salt $round
    sim_reset
    array set round_bits [sim_bank_inputs $macro $round]
    set inputs {}
    for {set k 0} {$k < 64} {incr k} {
      lappend inputs [[$macro findITerm "rdata_out\[$k\]"] getNet] $round_bits($k)
    }
    dict set ::bank_round_inputs $round $inputs
    dict set ::bank_round_bits $round [array get round_bits]
    sim_reset
    foreach {net value} $inputs {
      set index [lsearch -exact $class0 $net]
      sim_set $net [expr {$index >= 0 ? $value & ~$::sim_threshold & $::sim_mask : $value}]
    }
    set gated {}
    foreach net $cone {
      lappend gated [$net getName] [sim_net $net]
    }
    dict set ::bank_gated $round $gated
  }
  set ::sim_salt 0
  set ::bank_inputs [dict get $::bank_round_inputs 0]
  array unset ::sim_gated
  array set ::sim_gated [dict get $::bank_gated 0]
  sim_reset
  sim_bank_inputs $macro

  # Nets that depend on class-0 data alone: unchanged when every other source changes
  bank_inputs
  foreach net $cone {
    set first([$net getName]) [sim_net $net]
  }
  set ::sim_salt 1
  sim_reset
  foreach {net value} $::bank_inputs {
    sim_set $net [expr {[lsearch -exact $class0 $net] >= 0 ? $value : [sim_name_vector "other:[$net getName]"]}]
  }
  set pure [dict create]
  foreach net $cone {
    if {[sim_net $net] == $first([$net getName])} {
      dict set pure [$net getName] $net
    }
  }
  set ::sim_salt 0
  set ::bank_pure $pure

  # Nets that depend on the read data only through which classes are empty: unchanged when every count that
  # is not zero is drawn again
  expr {srand(7)}
  for {set k 0} {$k < 64} {incr k} {
    set redrawn($k) 0
  }
  for {set p 0} {$p < $::sim_width} {incr p} {
    foreach class {0 1 2 3} {
      set count 0
      for {set i 0} {$i < 16} {incr i} {
        set count [expr {$count | ((($bits([expr {16 * $class + $i}]) >> $p) & 1) << $i)}]
      }
      if {$count != 0} {
        set count [expr {1 + int(rand() * 65535)}]
        for {set i 0} {$i < 16} {incr i} {
          if {($count >> $i) & 1} {
            set k [expr {16 * $class + $i}]
            set redrawn($k) [expr {$redrawn($k) | (1 << $p)}]
          }
        }
      }
    }
  }
  sim_reset
  foreach {net value} $::bank_inputs {
    set k [lsearch -exact [lmap {n v} $::bank_inputs {set n}] $net]
    sim_set $net $redrawn($k)
  }
  set choice [dict create]
  foreach net $cone {
    if {[sim_net $net] == $first([$net getName]) && ![dict exists $pure [$net getName]]} {
      dict set choice [$net getName] $net
    }
  }

  # Candidates: the pins that leave the class-0-only logic first, then every other pin in the cone
  set frontier {}
  set inner {}
  set choice_frontier {}
  foreach net $cone {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set key "[$inst getName]/[[$pin getMTerm] getName]"
      if {![sim_is_logic $inst]} {
        set key "[sim_clean [$inst getName]]/[[$pin getMTerm] getName]"
        if {[dict exists $::bank_ends $key]} {
          lappend inner $key
          if {[dict exists $choice [$net getName]]} {
            lappend choice_frontier $key
          }
        }
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {![dict exists $pure [$net getName]]} {
        lappend inner $key
        if {[dict exists $choice [$net getName]] && $output ne "NULL" && ![dict exists $choice [$output getName]]} {
          lappend choice_frontier $key
        }
      } elseif {$output ne "NULL" && ![dict exists $pure [$output getName]]} {
        lappend frontier $key
      }
    }
  }

  # First the nets that carry the whole zero detect of class 0, with all their loads. Pins are then added while
  # the mismatch falls and dropped while it does not rise, from the class-0-only frontier and then also from the
  # frontier of the class choice.
  set nonzero 0
  for {set k 0} {$k < 16} {incr k} {
    set nonzero [expr {$nonzero | $bits($k)}]
  }
  set chosen {}
  dict for {name net} $pure {
    if {$first($name) == $nonzero || $first($name) == ($nonzero ^ $::sim_mask)} {
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          lappend chosen "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
      }
    }
  }
  # The search can stall, so it runs again from the zero detect with every frontier pin added
  set roots $chosen
  set best -1
  foreach start [list $roots [concat $roots $frontier]] {
    foreach candidates [list $frontier [concat $frontier $choice_frontier]] {
      lassign [bank_search $start $candidates] trial count
      if {$best < 0 || $count < $best} {
        set chosen $trial
        set best $count
      }
      if {$best == 0} {
        break
      }
      set start $chosen
    }
    if {$best == 0} {
      break
    }
  }
  # Pins that no longer change anything are dropped
  foreach key $chosen {
    set trial [lsearch -all -inline -not -exact $chosen $key]
    if {[bank_mismatch $trial] <= $best} {
      set chosen $trial
    }
  }
  return $chosen
}

# Values of a net of the synthesized revision in a bank, one for each round, from the same sources as the
# database's simulation
proc eco_value {bank net} {
  if {[dict exists $::eco_values $net]} {
    return [dict get $::eco_values $net]
  }
  if {[dict exists $::eco_sources $bank $net]} {
    lassign [dict get $::eco_sources $bank $net] type name
    set value {}
    foreach round {0 1 2 3} {
      set ::sim_salt $round
      if {$type eq "port"} {
        lappend value [sim_name_vector port:$name]
      } elseif {[regexp {\.u_ram\.u_macro/rdata_out\[(\d+)\]$} $name -> bit]} {
        lappend value [dict get $::bank_round_bits $round $bit]
      } else {
        lappend value [sim_name_vector $name]
      }
    }
    set ::sim_salt 0
  } else {
    lassign [dict get $::eco_gates $bank $net] master pin inputs
    set value {}
    foreach round {0 1 2 3} {
      if {[string match TIEHI* $master]} {
        lappend value $::sim_mask
      } elseif {[string match TIELO* $master]} {
        lappend value 0
      } else {
        foreach {input source} $inputs {
          set v($input) [lindex [eco_value $bank $source] $round]
        }
        lappend value [expr "([sim_function $master $pin]) & \$::sim_mask"]
      }
    }
  }
  dict set ::eco_values $net $value
  return $value
}

# A net of the database with the value of a net of the revision, or a copy of the revision's gate for it
proc eco_import {bank net} {
  if {[dict exists $::eco_imported $net]} {
    return [dict get $::eco_imported $net]
  }
  set value [eco_value $bank $net]
  set inverse [lmap round_value $value {expr {$round_value ^ $::sim_mask}}]
  set ones [popcount [lindex $value 0]]
  if {$ones > 8 && $ones < $::sim_width - 8 && [dict exists $::base_values $value]} {
    set result [dict get $::base_values $value]
  } elseif {$ones > 8 && $ones < $::sim_width - 8 && [dict exists $::base_values $inverse]} {
    set source [dict get $::base_values $inverse]
    set result [new_net $::tag_import[incr ::import_count]_n]
    set gate [new_cell INVx1_ASAP7_75t_L $::tag_import${::import_count}_g [list A $source Y $result]]
    set ::near([$gate getName]) $::import_near
  } elseif {[dict exists $::eco_sources $bank $net]} {
    error "class_priority: $bank: no net of the database carries [dict get $::eco_sources $bank $net]"
  } else {
    lassign [dict get $::eco_gates $bank $net] master pin inputs
    set connections {}
    foreach {input source} $inputs {
      lappend connections $input [eco_import $bank $source]
    }
    set result [new_net $::tag_import[incr ::import_count]_n]
    set gate [new_cell $master $::tag_import${::import_count}_g [concat $connections [list $pin $result]]]
    set ::near([$gate getName]) $::import_near
  }
  dict set ::eco_imported $net $result
  return $result
}

# The synchronizer's QN reaches the banks through one buffer for each group of four neighbouring banks
set group_nets {}
for {set group 0} {$group < 4} {incr group} {
  set net [new_net class_priority_sync_n_$group]
  set buffer [new_cell BUFx4_ASAP7_75t_L class_priority_sync_buffer_$group [list A $stage2_qn Y $net]]
  set near([$buffer getName]) [[lindex $macros [expr {4 * $group + 1}]] findITerm {rdata_out[28]}]
  lappend group_nets $net
}

# Gate of a class-0-only net to its class-0-empty value, one for each net of a bank
proc gate_pure {net} {
  global gated terms count tag low high sync_n macro
  if {[dict exists $gated [$net getName]]} {
    return [dict get $gated [$net getName]]
  }
  sim_reset
  foreach {input value} $::bank_inputs {
    sim_set $input [expr {[lsearch -exact $::bank_class0 $input] >= 0 ? 0 : $value}]
  }
  set kind [expr {[sim_net $net] != 0}]
  if {![dict exists $terms $kind]} {
    set term [new_net ${tag}_threshold_term$kind]
    set gate [new_cell [expr {$kind ? "AOI21x1_ASAP7_75t_L" : "AO21x1_ASAP7_75t_L"}] ${tag}_threshold$kind \
      [list A1 $low A2 $high B $sync_n Y $term]]
    set ::near([$gate getName]) [$macro findITerm {rdata_out[28]}]
    dict set terms $kind $term
  }
  set output [new_net ${tag}_class0_$count]
  set gate [new_cell [expr {$kind ? "OR2x2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}] ${tag}_gate$count \
    [list A $net B [dict get $terms $kind] Y $output]]
  set driver [sim_driver $net]
  set ::near([$gate getName]) [expr {$driver ne "" ? [$driver getInst] : [$macro findITerm {rdata_out[28]}]}]
  dict set gated [$net getName] $output
  incr count
  return $output
}

set gated_pins 0
set index 0
foreach macro $macros {
  set bank [sim_bank_name $macro]
  set tag class_priority_bank$index
  set pins [bank_patch $macro]

  # Threshold term and its inverse, each built only if a pin needs it
  set low [new_net ${tag}_threshold_low]
  set high [new_net ${tag}_threshold_high]
  set gate [new_cell NOR3x1_ASAP7_75t_L ${tag}_nor_low [list A [pin_net $macro {rdata_out[26]}] \
    B [pin_net $macro {rdata_out[27]}] C [pin_net $macro {rdata_out[28]}] Y $low]]
  set near([$gate getName]) [$macro findITerm {rdata_out[27]}]
  set gate [new_cell NOR3x1_ASAP7_75t_L ${tag}_nor_high [list A [pin_net $macro {rdata_out[29]}] \
    B [pin_net $macro {rdata_out[30]}] C [pin_net $macro {rdata_out[31]}] Y $high]]
  set near([$gate getName]) [$macro findITerm {rdata_out[30]}]
  set sync_n [lindex $group_nets [expr {$index / 4}]]
  set terms [dict create]

  # A class-0-only net is gated to its class-0-empty value. Any other net is copied from the class-0-only nets
  # that it reads, with those nets gated.
  set gated [dict create]
  set count 0
  foreach key $pins {
    regexp {^(.*)/([^/]+)$} $key -> inst_name pin_name
    set pin [[find_inst $inst_name] findITerm $pin_name]
    set net [$pin getNet]
    if {![dict exists $gated [$net getName]]} {
      if {[dict exists $::bank_pure [$net getName]]} {
        gate_pure $net
      } else {
        set map {}
        foreach cone_net [sim_backward_cone $net] {
          foreach input [[[sim_driver $cone_net] getInst] getITerms] {
            set source [$input getNet]
            if {[$input isInputSignal] && $source ne "NULL" && [dict exists $::bank_pure [$source getName]]
                && ![dict exists $::bank_pure [$cone_net getName]]} {
              lappend map [$source getName] [gate_pure $source]
            }
          }
        }
        dict set gated [$net getName] [copy_cone $net $map ${tag}_copy$count]
        incr count
      }
    }
    connect_pin $pin [dict get $gated [$net getName]]
    incr gated_pins
  }
  puts "class_priority: $bank, [llength $pins] pins gated, $count gated or copied nets"

  # Endpoints that still differ take the revision's cone, built from the nets of the database that carry the
  # same values and from copies of the revision's gates for the rest
  set ::bank_ends [sim_bank_endpoints $macro]
  if {[bank_mismatch {}] != 0} {
    set nets {}
    dict for {name net} $::bank_ends {
      foreach cone_net [concat [list $net] [sim_backward_cone $net]] {
        lappend nets $cone_net
        set driver [sim_driver $cone_net]
        if {$driver ne "" && [sim_is_logic [$driver getInst]]} {
          foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nets [$input getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    set values [dict create]
    foreach round {0 1 2 3} {
      set ::sim_salt $round
      set ::bank_inputs [dict get $::bank_round_inputs $round]
      bank_inputs
      foreach base_net $nets {
        dict lappend values $base_net [sim_net $base_net]
      }
    }
    set ::sim_salt 0
    set ::bank_inputs [dict get $::bank_round_inputs 0]
    set ::base_values [dict create]
    dict for {base_net value} $values {
      if {![dict exists $::base_values $value]} {
        dict set ::base_values $value $base_net
      }
    }
    set ::eco_values [dict create]
    set ::eco_imported [dict create]
    set ::tag_import ${tag}_import
    set ::import_count 0
    set imported 0
    dict for {name net} $::bank_ends {
      if {![dict exists $::bank_reference $name] || [sim_net $net] == [dict get $::bank_reference $name]} {
        continue
      }
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
      set pin [[find_inst $inst_name] findITerm $pin_name]
      set ::import_near [$pin getInst]
      connect_pin $pin [eco_import $bank [dict get $eco_endpoints $bank $name]]
      incr imported
    }
    puts "class_priority: $bank, $imported endpoints from the revision, $::import_count cells for them"
  }

  # The patched bank must now give the reference values with no simulated gating, on all four rounds
  set ::bank_ends [sim_bank_endpoints $macro]
  if {[bank_mismatch {}] != 0} {
    error "class_priority: $bank differs from the revision after the patch"
  }
  incr index
}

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
          lappend next [$pin getNet]
        }
      }
      set ::added [lsearch -all -inline -not -exact $::added $inst]
      odb::dbInst_destroy $inst
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
      incr removed
    }
    set nets [lsort -unique $next]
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
puts "class_priority: [dict size $touched] nets routed again, $gated_pins class-0 pins gated in 16 banks"
grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion -congestion_report_file $reports/class_eco_congestion.rpt

# The base flow's eco_route stage routes the nets without wires
write_db $::env(STAGE_OUTPUT)

set handle [open $reports/class_eco_metrics.txt w]
puts $handle "cells_added $added_count\ncells_removed $removed\ncells_resized $resized\ncells_moved $moved"
puts $handle "nets_rerouted [dict size $touched]\nclass0_pins_gated $gated_pins"
close $handle
