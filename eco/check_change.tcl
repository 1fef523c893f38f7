# CHECK OF A METAL-ONLY CHANGE
# Run by eco/read_only_error.tcl in a session of its own, since the router's checker in the routing session judges
# the router's own copy of the design, in which the held nets are still special wiring. The database gets back the
# base's routing layers and loses its guides, as the checker needs, and the checker looks only at CHECK_BOX (dbu).
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
$block setMinRoutingLayer $::env(CHECK_MIN_LAYER)
$block setMaxRoutingLayer $::env(CHECK_MAX_LAYER)
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name read_only_error
puts "CHECK FINISHED"
