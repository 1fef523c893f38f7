source [file join [file dirname [info script]] load.tcl]
set stage cts
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

source [file join [file dirname [info script]] clone_gates.tcl]
global_connect
detailed_placement

# CLOCK TREE
# The tree is built above the branch drivers only. Left to itself the tree builder would build a tree again
# below each gate copy and clock buffer, and would put the gates on a tree of their own.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -clk_nets [lmap net $root_nets {$net getName}] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none -repair_clock_nets

# EQUAL DEPTH
# The tree builder hangs a few branch drivers on an upper net of its tree, a buffer or two above the rest,
# where they run 50 to 60 ps early. Each gets buffers in front of it down to the depth of the others.
proc tree_depth {iterm} {
  set depth 0
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $depth [[$iterm getNet] getName]]
    }
    incr depth
    set iterm [$driver findITerm A]
  }
}

set deepest [dict create]
foreach iterm $branch_inputs {
  lassign [tree_depth $iterm] depth root
  if {![dict exists $deepest $root] || $depth > [dict get $deepest $root]} {
    dict set deepest $root $depth
  }
}
set tree_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set padded 0
foreach iterm $branch_inputs {
  lassign [tree_depth $iterm] depth root
  lassign [$iterm getAvgXY] found x y
  for {} {$depth < [dict get $deepest $root]} {incr depth} {
    set iterm [add_driver $tree_buffer "clkpad_$padded" [$iterm getNet] [list [list $iterm 0 0 0]] $x $y]
    incr padded
  }
}
puts "buffers added for equal depth: $padded"
detailed_placement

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

source [file join [file dirname [info script]] mirroring.tcl]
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
