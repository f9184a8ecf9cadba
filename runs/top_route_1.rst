.. ---------------------------------------------------------------
.. top_route_1.rst  First detailed route of the top
.. ---------------------------------------------------------------

=======================================
Run record: rxe_top detailed route
=======================================

The global-routed top of run top-cts-3 was routed in detail on M2 to
M7 (clock nets M4 to M7) with 10 threads. Antenna repair before the
route found nothing to fix, and the kit has no diode cell.

==========  ===========
Pass        Violations
==========  ===========
0           13,122
1           1,606
2           1,211
3           26
4           6
5           6
6           0
==========  ===========

The first pass was led by M2 end-of-line keep-out and M2 and M3 spacing
and shorts, as in the partition, whose first pass had 8,719. The route
took 63 minutes (8.5 CPU hours) with a peak of 23.7 GB, ended with no
violation, and the antenna check after it found none.

ECO on the routed database
==========================

The ECO stage (``make eco-top``, 12 threads) extracted the routed top
and read it back at SS and FF. Routed timing missed by little:

==========================  ==========  ===========  ======================
Check                       Worst ps    Total ps     Endpoints
==========================  ==========  ===========  ======================
setup at SS                 -5.4        -15.4        12 (stall counter, output register)
hold at FF                  -9.9        -91.3        ``slot_data_q`` SI pins
==========================  ==========  ===========  ======================

Setup repair resized 9 cells (+1.0 ps after), and hold repair added 55
BUF cells (+10.0 ps after, with its 10 ps margin). Legalization moved
only those cells (at most 3.2 um). The incremental detailed route that
followed then started as a full route: track assignment took every net
(about 380,000 wires), and the first pass counted 599,000 violations at
30%. The run was stopped there, since it could not converge in the
time left, so the top has no ECO database, fill or GDS yet.

The likely cause is that the routed database carries no global route
guides, so the incremental global route gave every net new guides and
the detailed router took them all as unrouted. The next attempt must
keep the router to the changed nets (their wires destroyed, the others
left with their guides), or make the repair at global route with a
larger margin so that no ECO is needed. This is not yet tried.
