# ROUTED ECO, DETAILED ROUTE
# Routes the nets that the repair left without wires, along the guides of its incremental global route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set stage eco_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef [file rootname [string map {.tmp {}} $::env(STAGE_OUTPUT)]].spef
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
proc figures {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that kept its wires. The
# wires of the nets on that cell are then taken off too, and the route is run again.
set_thread_count $::env(DETAIL_ROUTE_THREADS)
file delete -force $reports/eco_drc.rpt
set attempts 0
while {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]} {
  incr attempts
  if {$attempts > 3 || ![regexp {No access point for (\S+)/([^/\s]+)} $message -> inst_name pin_name]} {
    error "eco: detailed route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: detailed route stopped on $inst_name/$pin_name, which is not in the database"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  puts "eco: no access point at $inst_name/$pin_name, [llength $nets] nets of the cell routed again"
  destroy_wires $nets
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
}
set_thread_count $::env(NUM_THREADS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
write_db $::env(STAGE_OUTPUT)

# EXTRACTED TIMING AFTER THE EDIT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set after [figures]
puts "eco: after repair and routing, on extracted parasitics: $after"
set handle [open $reports/eco_metrics.txt a]
puts $handle "after $after\nroute_attempts [expr {$attempts + 1}]\ndrc_markers $markers"
close $handle
