# SECOND ROUTED ECO
# Its repair holds slew 10% under the cells' 320 ps limit. With 304 ps, a 36-pin net repaired under that limit
# read 322 ps at sign-off after the round's sizing and its route of every net. Sign-off judges the limit itself.
set_max_transition 288 [current_design]
