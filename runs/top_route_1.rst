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
