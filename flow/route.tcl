# The SDC takes its port references from the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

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
# Late iterations each took over two minutes for a few violations less, so the router stops at a
# bound and sign-off judges what is left
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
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
puts $handle "drc_markers $markers"
close $handle
# The database goes on to finishing and sign-off with its markers, which sign-off's DRC then judges
if {$markers > 0} {
  puts "WARNING: detailed route left $markers markers"
}
