# LOGIC SIMULATION ON THE DATABASE
# Bit-parallel evaluation of combinational cones, one pattern per bit of a Tcl integer. Cell functions come from
# Liberty. A net that no logic cell drives (a flop, a macro, a port) gets a pseudo-random vector derived from its
# driver's name, so that two runs on different netlists of the same design see the same register values.

set sim_width 512
set sim_salt 0
set sim_mask [expr {(1 << $sim_width) - 1}]
array set sim_functions {}
array set sim_value {}
array set sim_net_patch {}
array set sim_pin_patch {}
set sim_threshold 0

proc sim_clean {name} {
  return [string map {\\ {}} $name]
}

proc sim_name_vector {name} {
  set hash [expr {2166136261 ^ $::sim_salt}]
  foreach char [split [sim_clean $name] ""] {
    set hash [expr {(($hash ^ [scan $char %c]) * 16777619) & 0xffffffff}]
  }
  set vector 0
  for {set i 0} {$i < $::sim_width / 32} {incr i} {
    set first [expr {($hash * 1103515245 + 12345) & 0xffffffff}]
    set hash [expr {($first * 1103515245 + 12345) & 0xffffffff}]
    set vector [expr {($vector << 32) | (($first >> 16) << 16) | ($hash >> 16)}]
  }
  return $vector
}

proc sim_function {master pin} {
  set key $master/$pin
  if {![info exists ::sim_functions($key)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    if {$function eq ""} {
      error "no Liberty function for $master/$pin"
    }
    set function [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)}]
    set ::sim_functions($key) [string map {* & + | ! ~} $function]
  }
  return $::sim_functions($key)
}

proc sim_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc sim_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc sim_reset {} {
  array unset ::sim_value
}

proc sim_set {net vector} {
  set ::sim_value([$net getName]) $vector
}

# A trial patch on a net (every load) or on one pin, given as polarity and term. A net of the signal itself
# reads value | term, and a net of its complement value & ~term.
proc sim_patched {value patch} {
  lassign $patch polarity term
  if {$polarity} {
    return [expr {$value | $term}]
  }
  return [expr {$value & ~$term & $::sim_mask}]
}

proc sim_net {net} {
  set name [$net getName]
  if {[info exists ::sim_value($name)]} {
    return $::sim_value($name)
  }
  set driver [sim_driver $net]
  if {$driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    set value [sim_name_vector [expr {$port ne "" ? "port:[$port getName]" : "undriven:$name"}]]
  } elseif {![sim_is_logic [$driver getInst]]} {
    set value [sim_name_vector "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      set value $::sim_mask
    } elseif {[string match TIELO* $master]} {
      set value 0
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set input [sim_net [$pin getNet]]
          set key "[$inst getName]/[[$pin getMTerm] getName]"
          if {[info exists ::sim_pin_patch($key)]} {
            set input [sim_patched $input $::sim_pin_patch($key)]
          }
          set v([[$pin getMTerm] getName]) $input
        }
      }
      set value [expr "([sim_function $master [[$driver getMTerm] getName]]) & \$::sim_mask"]
    }
    if {[info exists ::sim_net_patch($name)]} {
      set value [sim_patched $value $::sim_net_patch($name)]
    }
  }
  set ::sim_value($name) $value
  return $value
}

# Nets driven by logic cells in the forward cone of the given nets, up to flops, macros and clock gates
proc sim_forward_cone {nets} {
  set seen [dict create]
  set cone {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![sim_is_logic $inst] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            lappend cone [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cone
}

# Nets driven by logic cells in the backward cone of a net
proc sim_backward_cone {net} {
  set cone {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [sim_driver $net]
      if {$driver eq "" || ![sim_is_logic [$driver getInst]]} {
        continue
      }
      lappend cone $net
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
    set nets $next
  }
  return $cone
}

# Queue counts for a bank's read data: each class empty in about a third of the patterns, otherwise a count
# from one of several ranges or a boundary value, so that small counts, the clip at 9, the threshold at 1,024,
# borrows across whole bytes and saturation are all reached
proc sim_count {} {
  switch [expr {int(rand() * 7)}] {
    0 {return [expr {int(rand() * 16)}]}
    1 {return [expr {int(rand() * 64)}]}
    2 {return [expr {int(rand() * 4096)}]}
    3 {return [expr {int(rand() * 65536)}]}
    4 {return [expr {int(1 + rand() * 255) << (8 * int(rand() * 2))}]}
    5 {
      set shift [expr {int(rand() * 17)}]
      return [expr {((1 << $shift) - int(rand() * 2)) & 0xffff}]
    }
    default {
      set values {1 8 9 10 255 256 257 1023 1024 1025 32767 32768 65534 65535}
      return [lindex $values [expr {int(rand() * [llength $values])}]]
    }
  }
}

proc sim_bank_vectors {seed} {
  expr {srand($seed)}
  for {set k 0} {$k < 64} {incr k} {
    set bits($k) 0
  }
  for {set p 0} {$p < $::sim_width} {incr p} {
    foreach class {0 1 2 3} {
      set count [expr {rand() < 0.35 ? 0 : [sim_count]}]
      for {set i 0} {$i < 16} {incr i} {
        if {($count >> $i) & 1} {
          set k [expr {16 * $class + $i}]
          set bits($k) [expr {$bits($k) | (1 << $p)}]
        }
      }
    }
  }
  return [array get bits]
}

# BANK CONES
proc sim_bank_name {macro} {
  return [regsub {\.u_ram\.u_macro$} [sim_clean [$macro getName]] {}]
}

# Read data of a bank from its seed (one for each round of patterns), and the threshold term class_priority & (|count1[15:10]) that goes with it
proc sim_bank_inputs {macro {round 0}} {
  regexp {g_bank\[(\d+)\]} [sim_clean [$macro getName]] -> number
  array set bits [sim_bank_vectors [expr {100 + $number + 1000 * $round}]]
  set high 0
  for {set k 0} {$k < 64} {incr k} {
    sim_set [[$macro findITerm "rdata_out\[$k\]"] getNet] $bits($k)
    if {$k >= 26 && $k < 32} {
      set high [expr {$high | $bits($k)}]
    }
  }
  set ::sim_threshold [expr {$high & ~[sim_name_vector class_priority_sync_reg/QN] & $::sim_mask}]
  return [array get bits]
}

# Flop, clock gate and macro input pins in the forward cone of a bank's read data, by cleaned name
proc sim_bank_endpoints {macro} {
  set nets {}
  for {set k 0} {$k < 64} {incr k} {
    lappend nets [[$macro findITerm "rdata_out\[$k\]"] getNet]
  }
  set ends [dict create]
  foreach net [concat $nets [sim_forward_cone $nets]] {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && ![sim_is_logic [$pin getInst]]} {
        dict set ends "[sim_clean [[$pin getInst] getName]]/[[$pin getMTerm] getName]" $net
      }
    }
  }
  return $ends
}
