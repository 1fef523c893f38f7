set failures 0

proc check_result {check count detail} {
  if {$count == 0} {
    puts "CI PASS $check"
  } else {
    puts "CI FAIL $check: $count $detail"
    incr ::failures
  }
}

# Constraints that match nothing are caught from the log, where read_sdc warns of them
proc check_constraints {mode} {
  if {$mode eq "func"} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    check_result "$mode unconstrained_endpoints" [regexp -all -line {^\s+\S} $report] "endpoints\n$report"
  }

  sta::redirect_string_begin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set report [drop_tied_registers [sta::redirect_string_end]]
  check_result "$mode check_setup" [regexp -all -line {^\S} $report] "problems\n$report"
}

source [file join [file dirname [info script]] .. scripts tied_low.tcl]

# A spare flop holds its clock on its group's low tie with all its other inputs, so check_setup lists it as
# unclocked. Such registers are left out of that list; any other unclocked pin still counts.
proc drop_tied_registers {report} {
  set kept {}
  set pins {}
  set in_list 0
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.} $line]} {
      set in_list 1
      continue
    }
    if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
      set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
      if {$cell eq "" || ![tied_low [sta::sta_to_db_inst $cell]]} {
        lappend pins $line
      }
      continue
    }
    set in_list 0
    lappend kept $line
  }
  if {[llength $pins]} {
    set kept [linsert $kept 0 "Warning: There are [llength $pins] unclocked register/latch pins." {*}$pins]
  }
  return [join $kept "\n"]
}
