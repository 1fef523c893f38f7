source [file join [file dirname [info script]] load.tcl]
set stage grt
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/grt_congestion.rpt
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -congestion_report_file $reports/grt_congestion.rpt

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Long nets through the busy centre take detours that the placement estimate does not see, so
# timing is repaired once more on the routed lengths and the changed nets are routed again. The
# new routes can detour too, which the margin leaves room for.
estimate_parasitics -global_routing
set stage grt_unrepaired
source [file join [file dirname [info script]] timing_report.tcl]
set stage grt
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/grt_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
write_db $::env(STAGE_OUTPUT)
source [file join [file dirname [info script]] timing_report.tcl]

# Each congested global-route cell is one entry of the congestion report
set overflow 0
if {[file exists $reports/grt_congestion.rpt]} {
  set handle [open $reports/grt_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $reports/${stage}_metrics.txt a]
puts $handle "overflow_gcells $overflow"
close $handle

# OVERFLOW
if {$overflow > 0} {
  error "global route left $overflow congested cells"
}

# PICTURES
if {[gui::enabled]} {
  source [file join [file dirname [info script]] images.tcl]
}
