Repair after global routing
===========================

The global-route stage repairs timing on the routed parasitics and then routes the changed nets again.
On the first placement that took WNS from -79.4 ps to -16.8 ps. On the next RTL version (b) the stage
ended at -67.6 ps after -65.0 ps from the first route, and on version c at -47.1 ps after -82.2 ps.
Repair itself reaches zero on the routed parasitics (it reported -0.2 ps in one run that ended at
-91.4 ps), but the changed nets are then routed around the same busy centre as before. We tried two
remedies on the same placements, with ``ENGINES`` = 1 and the RTL of commit 2063a04 plus later,
still uncommitted edits (versions b and c below).

=========================================== ================ ================
global-route setting                         RTL b, WNS/TNS   RTL c, WNS/TNS
                                             (ps)             (ps)
=========================================== ================ ================
repair with no margin, no critical nets      -67.6 / -1,783   -47.1 / -875
10% critical nets                            -29.1 / -307
30 ps setup margin                           -35.1 / -216
10% critical nets and 30 ps margin                            -12.8 / -76
20% critical nets and 30 ps margin                            -47.4 / -871
=========================================== ================ ================

The critical nets are routed first by the global router (``-critical_nets_percentage``), so they
take the short routes before the rest of the design fills the centre. The margin makes repair aim
30 ps beyond zero, which the second route then uses up. Each helps alone, and together they gave the
best result on version c. At 20% so many nets count as critical that the priority means little. We
set ``GRT_CRITICAL_NETS`` to 10 and ``GRT_SETUP_MARGIN_PS`` to 30.

The placements themselves read -2.4 ps (b) and -2.6 ps (c) with the placement estimate, and the
first global route -65.0 ps and -82.2 ps. None of the runs had overflow.

Unchecked
---------

- The spread between neighbouring settings (c, 10% against 20%) is as large as the gain, so the
  choice rests on two placements only.
- The extra cells of the margin are few (86,837 cells against 86,784 without it).
