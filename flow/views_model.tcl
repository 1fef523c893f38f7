set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)

# ONE CORNER
source $platform/liberty_suppressions.tcl
foreach vt $::env(VT_LIST) {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC is read with set_driving_cell and set_load turned off. The model would count the clock port's driver
# into every arc, and its output tables add the load that the top puts on each pin on top of the SDC's.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc $::env(VIEWS_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name $::env(VIEWS_REVISION)_$corner -cell_name [$block getName] $::env(VIEWS_LIB).tmp
file rename -force $::env(VIEWS_LIB).tmp $::env(VIEWS_LIB)

# MEAN CLOCK ARRIVAL
# Measured on the same constraints, so it is counted from the clock pins as the model's arcs are
set handle [open $::env(VIEWS_ARRIVAL).tmp w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set arrival [mean_clock_arrival $clock]
  puts $handle [format "dict set block_clock_arrival %s %s %.1f" $corner $clock $arrival]
  puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner $arrival]
}
close $handle
file rename -force $::env(VIEWS_ARRIVAL).tmp $::env(VIEWS_ARRIVAL)
