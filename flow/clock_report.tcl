sta::redirect_file_begin $reports/${stage}_clock.txt

# SKEW AND INSERTION DELAY
# report_clock_skew fails on its own -clocks option in this release, so every clock is reported at once
foreach corner {slow fast} {
  puts "$corner corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

# MACRO CLOCK PINS
# The worst hold path into each register file gives the latency at its clock pin, and the worst hold path
# into its bank's flops gives theirs, at both corners. A path end is gone once the next search runs.
proc hold_figures {pins corner} {
  set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1] 0]
  return [list [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end slack] * 1e12}]]
}

set macros {}
set flops_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $name
  } elseif {[string match SDF* [[$inst getMaster] getName]] && [regexp {^(g_bank[^.]*\.u_bank)\.} $name -> bank]} {
    dict lappend flops_of $bank $name/D
  }
}

puts [format "%-36s %-6s %9s %9s %9s %9s" macro corner macro_ps bank_ps offset_ps hold_ps]
set macro_offsets {}
foreach name $macros {
  set bank [string range $name 0 [expr {[string first .u_ram $name] - 1}]]
  set bank_flops [lmap pin [dict get $flops_of $bank] {get_pins $pin}]
  foreach corner {slow fast} {
    lassign [hold_figures [get_pins $name/*_in*] $corner] macro_latency macro_slack
    set bank_latency [lindex [hold_figures $bank_flops $corner] 0]
    lappend macro_offsets [expr {$macro_latency - $bank_latency}]
    puts [format "%-36s %-6s %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} $name] $corner $macro_latency \
      $bank_latency [lindex $macro_offsets end] $macro_slack]
  }
}
puts [format "macro clock minus bank flop clock: %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]]

# CLOCK PIN SLEW
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst register clock pin slew over the loaded corners: %.1f ps at %s" $worst_slew $worst_pin]

# CELL COUNTS
set hold_buffers 0
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]
      || [string match DECAP* $master]} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "hold buffers %d, SLVT cells %d of %d (%.1f%%)" $hold_buffers $slvt $cells [expr {100.0 * $slvt / $cells}]]
sta::redirect_file_end
