set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set stage final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL AND SUPPLIES
# Rows were filled ahead of detailed routing, so this only closes gaps that a later edit left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

# DATABASE AND VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches
set base [file rootname [string map {.tmp {}} $::env(STAGE_OUTPUT)]]
write_db $::env(STAGE_OUTPUT)
write_def $base.def
write_verilog $base.v

# EXTRACTED TIMING
# There is one set of extraction rules, and its SPEF is read into each corner so that the fast corner
# is not left on the slow one's parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
  read_spef -corner $corner $base.spef
}
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# CELLS WITHOUT FILL
# The shared report counts every instance but taps and macros, and the filler and decap cells (CORE SPACER)
# that now fill the rows would triple the count and fill the utilization. The count and utilization
# without them follow, and the metrics file's later lines stand for the stage.
set cells 0
set cell_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set other_area [expr {$other_area + $inst_area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $other_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set summary [format "%d cells of %.1f um2 without taps, macros, filler and decap cells, utilization %.1f%%" \
  $cells $cell_area $utilization]
set handle [open $reports/${stage}_timing.txt a]
puts $handle "\n$summary"
close $handle
set handle [open $reports/${stage}_metrics.txt a]
puts $handle [format "area_um2 %.1f\nutilization_pct %.1f\ncells %d" $cell_area $utilization $cells]
close $handle

# Router markers are carried over from the routing stage's report
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $reports/${stage}_metrics.txt a]
puts $handle "drc_markers $markers"
close $handle

# PICTURE
if {[gui::enabled]} {
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution [expr {[$die xMax] / double($dbu) / 800.0}] $reports/${stage}_layout.png
}
