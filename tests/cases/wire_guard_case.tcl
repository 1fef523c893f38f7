# WIRE GUARD CASE
# On a routed database: the record compared with itself gives no problem; with one net's wire destroyed and a
# second net's wire moved onto a third net, the comparison must name exactly those three nets. Prints
# WIRE GUARD TEST: PASS or FAIL, and exits 1 on FAIL.
source eco/wire_guard.tcl
set block [ord::get_db_block]
set record [wire_record $block {}]
set problems [wire_compare $block $record]
set status PASS
if {[llength $problems]} {
  puts "the unchanged database gave: [join $problems {; }]"
  set status FAIL
}
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend routed $net
    if {[llength $routed] == 3} {
      break
    }
  }
}
if {[llength $routed] < 3} {
  puts "WIRE GUARD TEST: FAIL, the database has fewer than three routed nets"
  exit 1
}
lassign $routed lost changed donor
odb::dbWire_destroy [$lost getWire]
[$changed getWire] detach
set moved [$donor getWire]
$moved detach
$moved attach $changed
set problems [lsort [wire_compare $block $record]]
set expected [lsort [list "[$lost getName] has no wire" "[$changed getName] has another wire" \
  "[$donor getName] has no wire"]]
puts "[dict size $record] wires recorded; after the edits: [join $problems {; }]"
if {$problems ne $expected} {
  puts "expected: [join $expected {; }]"
  set status FAIL
}
puts "WIRE GUARD TEST: $status"
exit [expr {$status ne "PASS"}]
