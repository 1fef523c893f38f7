read_db $::env(MIRROR_INPUT)
optimize_mirroring

set handle [open $::env(MIRROR_OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
}
close $handle
