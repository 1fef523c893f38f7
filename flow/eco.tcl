# ROUTED ECO
# Repairs the setup and hold misses that the routed wires leave, on parasitics extracted from those
# wires at both corners, and takes the wires off the nets whose pins changed or moved, for the next
# stage to route again
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set stage eco
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef [file rootname [string map {.tmp {}} $::env(STAGE_OUTPUT)]].input.spef

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
proc figures {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
set before [figures]
puts "eco: before repair, on extracted parasitics: $before"

# CELLS BEFORE THE EDIT
set was [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# NETS WITH ROUTER MARKERS
# The detailed route stage stops at a bound of iterations. Nets named by its remaining markers lose
# their wires here, so that the router builds them again with the changed nets.
set marker_nets [dict create]
set handle [open $::env(ROUTE_DRC_REPORT)]
while {[gets $handle line] >= 0} {
  if {[regexp {srcs: (.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set marker_nets $name 1
      }
    }
  }
}
close $handle

# REPAIR
remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# scan_en and test_mode are free for design repair, as in the earlier stages, so that the long scan_en
# branches to the clock gates' test enables are buffered
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Setup repair resizes and swaps cells only. Buffer removal crashed on this database (signal 11 in
# estimateSlewsAfterBufferRemoval), and rebuffering stopped on a net whose incremental global route
# reached one pin of several (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
  -max_iterations $::env(HOLD_REPAIR_ITERATIONS)

# Sizing and hold buffers load the nets that the first pass left just inside their slew limit
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# CHANGED CELLS AND NETS
set added 0
set resized 0
set moved 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $was $name]} {
    incr added
  } else {
    lassign [dict get $was $name] old_master old_location old_orient
    if {$old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient]} {
      if {$old_master eq $master} {
        continue
      }
      incr resized
    } else {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $was] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of a router marker is not in the database"
  }
  dict set changed_nets [$net getName] $net
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $changed_nets]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
puts "eco: [dict size $changed_nets] nets routed again, [dict size $marker_nets] of them for router markers"
grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# With ECO_REROUTE = all every net loses its wires and keeps its guides. On e7_route the router's pass
# over the changed nets alone left a net broken, and the router crashed reporting it.
if {$::env(ECO_REROUTE) eq "all"} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  destroy_wires $nets
  puts "eco: every net of [llength $nets] routed again"
} elseif {$::env(ECO_REROUTE) ne "changed"} {
  error "ECO_REROUTE is $::env(ECO_REROUTE), not changed or all"
}

# The router runs in a stage of its own, so that a rerun of the route keeps the 45 minutes of repair
write_db $::env(STAGE_OUTPUT)
set handle [open $reports/eco_metrics.txt w]
puts $handle "before $before"
puts $handle "added_cells $added\nresized_cells $resized\nmoved_cells $moved\nremoved_cells $removed"
puts $handle "rerouted_nets [dict size $changed_nets]\nmarker_nets [dict size $marker_nets]\nreroute $::env(ECO_REROUTE)"
close $handle
