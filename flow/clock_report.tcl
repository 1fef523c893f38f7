sta::redirect_file_begin $reports/${stage}_clock.txt

# SKEW AND INSERTION DELAY
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    puts "clock [get_name $clock], $corner corner"
    report_clock_skew -clock $clock -corner $corner -digits 1
    report_clock_latency -clock $clock -corner $corner -digits 1
  }
}

# MACRO CLOCK PINS
# The worst hold path into each register file gives the latency at its clock pin and at the flop that
# launched the data, at both corners
puts [format "%-40s %-6s %9s %9s %9s %9s" macro corner macro_ps flop_ps hold_ps setup_ps]
set macro_offsets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -quiet [string map {[ \\[ ] \\]} $name]/*_in*]
  foreach corner {slow fast} {
    set hold_end [lindex [find_timing_paths -path_delay min -corner $corner -to $inputs -group_path_count 1] 0]
    set setup_end [lindex [find_timing_paths -path_delay max -corner $corner -to $inputs -group_path_count 1] 0]
    set macro_latency [expr {[$hold_end target_clk_delay] * 1e12}]
    set flop_latency [expr {[$hold_end source_clk_latency] * 1e12}]
    lappend macro_offsets [expr {$macro_latency - $flop_latency}]
    puts [format "%-40s %-6s %9.1f %9.1f %9.1f %9.1f" $name $corner $macro_latency $flop_latency \
      [expr {[$hold_end slack] * 1e12}] [expr {[$setup_end slack] * 1e12}]]
  }
}
puts [format "macro clock minus launching flop clock: %.1f to %.1f ps" \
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
