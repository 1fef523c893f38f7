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
  # As at placement, scan_en and test_mode are free while repair buffers their nets
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_iterations $::env(REPAIR_ITERATIONS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_iterations $::env(HOLD_REPAIR_ITERATIONS)
  detailed_placement
  # The overflow judgement below stops the flow, after the database is written
  grt::set_allow_congestion 1
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion.rpt
  global_connect
}

set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set handle [open $reports/route_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# The database is written ahead of the overflow judgement and the reports, so that a stopped run
# still leaves it to look at
write_db $::env(STAGE_OUTPUT)

# OVERFLOW
if {$overflow > 0} {
  error "global route left $overflow congested cells"
}

estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set handle [open $reports/${stage}_metrics.txt a]
puts $handle "overflow_gcells $overflow"
close $handle
