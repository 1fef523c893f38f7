source [file join [file dirname [info script]] load.tcl]
set stage cts
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# MACRO CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked well apart from the
# bank flops that feed them. Their clock pins are taken off the net here and hung on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

source [file join [file dirname [info script]] clone_gates.tcl]
global_connect
detailed_placement

# CLOCK TREE
# The tree builder puts the clock gates on a tree of their own, as it does macros, and delays the
# ungated registers to meet the gated ones. The gates are clustered like registers, so that their tree
# is no deeper than the register tree.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none -repair_clock_nets

# MACROS ON THE REGISTER TREE
# Each leaf of a root net is a tree net that drives flops directly. Clock gates end the walk, since a
# gated leaf would stop the macro with the gate.
proc register_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set leaves_of [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net
  set root [$root_net getName]
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [register_leaves $root_net]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach leaf [dict get $leaves_of $root] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $leaf
    }
  }
  if {$best_net eq "NULL"} {
    error "no register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  $iterm connect $best_net
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best_net getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# CONSTRAINTS ON THE BUILT TREE
# The SDC is read once more so that the port delays take the tree's mean arrival as their reference.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Both corners are loaded, so setup is judged at the slow one and hold at the fast one
set_dont_use $::env(DONT_USE_CELLS)
# As at placement, scan_en and test_mode are free while repair buffers their nets, which now reach the
# copied clock gates
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$::env(CTS_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_iterations $::env(REPAIR_ITERATIONS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_iterations $::env(HOLD_REPAIR_ITERATIONS)
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TRUNK RULE
# Nets that drive only tree buffers are the trunk, and they get double spacing. A double width breaks the
# kit's rule that M4 and M5 wires be an odd multiple of the minimum width, and its notches at vias are not
# rectangles.
set trunk_layers [string map {- :} $::env(CLOCK_ROUTING_LAYERS)]
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk_nets
  }
}
puts "trunk nets with the double rule: $trunk_nets"

# REPORTS
estimate_parasitics -placement
write_db $::env(STAGE_OUTPUT)
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
