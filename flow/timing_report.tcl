# Registers and macros are sorted into units by the instance paths that synthesis recorded
set unit_prefixes {}
set handle [open $::env(SYNTH_DIR)/unit_instances.txt]
while {[gets $handle line] >= 0} {
  lappend unit_prefixes [lindex $line 0] [lindex $line 1]
}
close $handle

proc unit_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  foreach {prefix unit} $::unit_prefixes {
    if {[string first "$prefix." $pin_name] == 0} {
      return $unit
    }
  }
  return $::env(DESIGN)
}

# Endpoints within 100 ps of failing are listed too, since those are the paths the RTL must shorten
set near_critical_ps 100
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -sort_by_slack -slack_max $near_critical_ps]
set worst_paths {}
set by_unit [dict create]
foreach path_end $paths {
  set path [$path_end path]
  set pins [$path pins]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {[llength $worst_paths] < 30} {
    set depth [expr {([lsearch -exact [lmap pin $pins {get_full_name $pin}] $start] + 1) / 2}]
    lappend worst_paths [list $slack $depth $start $end]
  }
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $by_unit $key]} {
    dict set by_unit $key [list 0 $slack 0.0]
  }
  lassign [dict get $by_unit $key] count worst total
  dict set by_unit $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + min(0.0, $slack)}]]
}

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set cells 0
set cell_area 0.0
set other_area 0.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set other_area [expr {$other_area + $inst_area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $other_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]

sta::redirect_file_begin $reports/${stage}_timing.txt
puts [format "stage %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $wns $tns $hold]
puts [format "%d cells of %.1f um2 without taps and macros, utilization %.1f%%" $cells $cell_area $utilization]
foreach corner {slow fast} {
  set figures {}
  foreach delay {max min} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    lappend figures [expr {[llength $worst] ? [format %.1f [expr {[[lindex $worst 0] slack] * 1e12}]] : "none"}]
  }
  puts "corner $corner: setup WNS [lindex $figures 0] ps, hold WNS [lindex $figures 1] ps"
}

puts "\nsetup endpoints below $near_critical_ps ps of slack at the slow corner, by start and end unit\
  ([llength $paths] endpoints)"
puts [format "%-40s %6s %9s %11s" "start -> end" count worst_ps tns_ps]
foreach {key figures} [lsort -stride 2 -index {1 1} -real $by_unit] {
  lassign $figures count worst total
  puts [format "%-40s %6d %9.1f %11.1f" $key $count $worst $total]
}

puts "\nworst setup paths at the slow corner"
puts [format "%9s %6s  %s" slack_ps cells "start -> end"]
foreach entry $worst_paths {
  lassign $entry slack depth start end
  puts [format "%9.1f %6d  %s -> %s" $slack $depth $start $end]
}
puts ""
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -digits 1
sta::redirect_file_end

set handle [open $reports/${stage}_metrics.txt w]
puts $handle [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\narea_um2 %.1f\nutilization_pct %.1f\ncells %d" \
  $wns $tns $hold $cell_area $utilization $cells]
close $handle
