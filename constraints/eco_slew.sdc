# SECOND ROUTED ECO
# Its repair holds slew 5% under the cells' 320 ps limit, since the reroute that follows moves the slew of a
# repaired net by a few tenths of a picosecond either way. Sign-off judges the limit itself.
set_max_transition 304 [current_design]
