source [file join [file dirname [info script]] load.tcl]
set stage place
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# SCAN FLOPS
source_scan_step [file join [file dirname [info script]] scan_insert.tcl]
global_connect

# GLOBAL PLACEMENT
# Synthesis buffers are removed first so that the placer's timing passes and repair_design buffer
# each net from its placed loads
remove_buffers
set placement_options [list -routability_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
  lappend placement_options -timing_driven_net_reweight_overflow {64}
}
global_placement {*}$placement_options

# SCAN CHAINS
source_scan_step [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
global_connect

# REPAIR
# The resizer leaves nets under case analysis alone, so the SDC's constants on scan_en and test_mode
# are lifted while their fanout is buffered for shift
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
source [file join [file dirname [info script]] mirroring.tcl]
check_placement -verbose

# SPARES CLEAR OF THE HALOS
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set in_halo {}
set spare_list [open $reports/spares.txt w]
foreach inst $spare_insts {
  set box [$inst getBBox]
  puts $spare_list [format "%-24s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo_x && [$box xMax] > [$keep_out xMin] - $halo_x &&
        [$box yMin] < [$keep_out yMax] + $halo_y && [$box yMax] > [$keep_out yMin] - $halo_y} {
      lappend in_halo "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
close $spare_list
if {[llength $in_halo] > 0} {
  error "spares: [join $in_halo {; }]"
}

# REPORTS
estimate_parasitics -placement
write_db $::env(STAGE_OUTPUT)
source [file join [file dirname [info script]] timing_report.tcl]

# STATIC DROP ESTIMATE
# The platform gives M8 and M9 no resistance, so the extraction rules' values are set for the analysis.
# Each macro draws the specified 1.5 mW, the cells their default-activity power at the slow corner,
# and the supply enters along the M9 straps that form the block pins.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER_W) -corner slow
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(SUPPLY_V) : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $reports/${stage}_${net}_voltage.csv
}

