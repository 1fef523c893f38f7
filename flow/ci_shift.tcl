source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] ci_checks.tcl]
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode every
# gated register is unclocked here and unconstrained endpoints are not judged. Sign-off times them.
check_constraints shift
if {$failures > 0} {
  error "$failures CI checks failed"
}
