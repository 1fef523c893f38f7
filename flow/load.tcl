set_thread_count $::env(NUM_THREADS)
set platform $::env(PLATFORM_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# TIMING VIEWS
# The macro has a typical view only, so both corners read it and the SDC derates it.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt $::env(VT_LIST) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
}
read_sdc $::env(STAGE_SDC)

# PARASITICS ESTIMATE
# The kit's file still gives M1 and the vias
source $platform/setRC.tcl
foreach {layer resistance capacitance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
lassign $::env(SIGNAL_WIRE_RC) resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
lassign $::env(CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# The scan scripts are sourced at fixed points of placement
proc source_scan_step {script} {
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  } elseif {$::env(SCAN_REQUIRED)} {
    error "$script is missing"
  } else {
    puts "WARNING: $script is missing, scan step skipped"
  }
}
