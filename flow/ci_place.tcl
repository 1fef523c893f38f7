source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
source [file join [file dirname [info script]] ci_checks.tcl]

# CONSTRAINTS
check_constraints func

# MACROS
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_macros "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend bad_macros "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend bad_macros "$name overlaps [$other getName]"
      }
    }
  }
}
if {[llength $macros] == 0} {
  lappend bad_macros "no macros found"
}
check_result macros [llength $bad_macros] "macro faults\n[join $bad_macros \n]"

# SUPPLY PINS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_result supply_pins [llength $floating] "unconnected supply pins\n[join [lrange $floating 0 19] \n]"

if {$failures > 0} {
  error "$failures CI checks failed"
}
