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

Latest RTL
----------

The RTL edits that followed (version d, 82,742 placed cells) placed at -3.1 ps and -6.6 ps TNS, but
the first global route read -271.6 ps with these settings and -249.9 ps without the critical nets.
That route has 1,005,299 um of wire, against 831,045 um on the first placement, and 10 overflowing
cells::

    M2              674255        374623           55.56%             1 /  0 /  1
    M6              500008         76862           15.37%             1 /  0 /  9
    Total          3981194       1441203           36.20%             2 /  0 / 10

Repair starts from 867 violating endpoints there (831 without the critical nets). It had reached
-0.2 ps with the critical nets and +16.6 ps without them, each before the second route, and both
runs were stopped after 90 minutes in ``repair_timing``, which works through every violating
endpoint (``-repair_tns 100``). A smaller share of endpoints would bound that time at this size.

The longer wiring of version d at the same utilization is the next thing to understand, before the
outline is fixed.

Version d is the RTL of commit 80e1fd1. Its placement was repeated on that commit with the same
figures (82,742 cells, -3.1 ps). Later edits that folded reset into the load enables of the engine, the
count rows and the issue register, so that synthesis could gate them, were never placed or tested and
are not in the repository.
