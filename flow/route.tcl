# The SDC takes its port references from the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set stage route_global
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/route_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -congestion_report_file $reports/route_congestion.rpt

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The routed lengths move setup and hold at both corners, so both are repaired before the wires are
# committed, and the changed nets are routed again
# The router records changed nets only once it is in incremental mode, so that comes first.
if {$::env(ROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_iterations $::env(REPAIR_ITERATIONS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_iterations $::env(HOLD_REPAIR_ITERATIONS)
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
  global_connect
}

set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set handle [open $reports/route_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# The globally routed database is kept, since detailed routing is the longest step of the flow
write_db [file join [file dirname $::env(STAGE_OUTPUT)] route_global.odb]

# A few congested cells are left to the detailed router rather than stopping the flow, and
# sign-off judges the routed result
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  error "global route left $overflow congested cells"
} elseif {$overflow > 0} {
  puts "WARNING: global route left $overflow congested cells"
}

estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set handle [open $reports/${stage}_metrics.txt a]
puts $handle "overflow_gcells $overflow"
close $handle

# FILL
# The decap cells carry M1 obstructions, so the rows are filled before detailed routing and the
# router keeps its pin access clear of them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set stage route
set_thread_count $::env(DETAIL_ROUTE_THREADS)
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(NUM_THREADS)

# ASAP7 has no antenna rules, so this only proves that the technology LEF gives the router none to keep
check_antennas -report_file $reports/route_antennas.txt

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
write_db $::env(STAGE_OUTPUT)

set handle [open $reports/route_metrics.txt w]
puts $handle "overflow_gcells $overflow\ndrc_markers $markers"
close $handle
# The database goes on to finishing and sign-off with its markers, which sign-off's DRC then judges
if {$markers > 0} {
  puts "WARNING: detailed route left $markers markers"
}
