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
  set report [sta::redirect_string_end]
  check_result "$mode check_setup" [regexp -all -line {^\S} $report] "problems\n$report"
}
