.. ---------------------------------------------------------------
.. top_eco_4.rst  Top ECO with a clock branch for the output stage
.. ---------------------------------------------------------------

=====================================================
Run record: rxe_top ECO with an output stage branch
=====================================================

Cause
=====

Sign-off of run top-eco-2 and the stage reports of run top-eco-3 show
one tree fault. The 30 leaf buffers of the output stage on the east edge
hang off 200 um of repair-buffered wire from level-6 buffers near
x = 285 um. The stage's 272 registers arrive 40 to 90 ps after the mean
of the top's 6,447 registers at SS, and the two branches inside the
stage are 100 ps apart at FF. The first fails the port register skew
(90.6 ps against 55.5 ps), and the second left a hold miss of 0.46 ps
between two stage registers in top-eco-3.

The hold buffers of the top after routing (5_2_route, 6,529 cells) were
counted by what their chains end on. 3,690 end on scan inputs (2,581 in
``u_counters``), 700 on D pins, 166 on SRAM inputs, 2,886 on logic, and
154 start at an input buffer. Most of them repair the shift paths between
neighbouring flops, which a new tree would not remove.

Change
======

The ECO stage (commit ``afbaf51``, ``make final-top TOP_THREADS=10``)
gives the stage a branch of its own before its repairs. A trunk of
BUFx16f repeaters every 90 um runs from a node of the tree to a BUFx24
hub at the centroid of the 30 leaves, which are moved onto the hub. The
tap is found by bisection along the tree path, keeping the node whose
stage mean is nearest the mean of all registers. 403 hold buffers whose
whole cone ends on the stage were removed before hold repair, and 9
clock buffers left idle. The SDC is now read after the extraction, and
the reroute starts from a full global route.

Results
=======

The trials read the routed extraction for the existing nets, and picked
``clknet_3_7_0`` with the stage 7.6 ps after the mean. After the
reroute the stage came 106 ps after it, as the global route estimate
had predicted in a trial stopped at global route.

=============================  ==========  ==========  ===========
Flow extraction, SS            All mean    Stage mean  Stage range
=============================  ==========  ==========  ===========
routed, top-route-1            593.4 ps    669.2 ps    633 to 686
trial at the chosen tap        590.3 ps    597.9 ps    597 to 599
global route estimate          677.0 ps    783.3 ps    779 to 787
after the reroute              594.8 ps    700.7 ps    697 to 705
=============================  ==========  ==========  ===========

The new nets had no parasitics in the trials. The routed extraction
read back after each trial replaced the placement estimate of every
net, so the trunk and hub nets were timed as bare pins. The stage was
therefore clocked late, and hold into it missed by 84.4 ps at FF (TNS
-4,730 ps) after the ECO. Setup ended at +0.4 ps. The SLVT swap stage
stopped on its hold check at -87.5 ps, and the run was not taken to
GDS.

Measured on the routed database, the tap net ``clknet_3_7_0`` switches
at 515.1 ps at SS, so the branch takes 186 ps to the stage registers.
``clknet_1_1_0`` switches at 405.6 ps and would bring the stage to the
mean within about 10 ps. The trials now give the branch's own nets pi
models and Elmore delays from their lengths on M4 and M5.

=========================  ==========  ==========
Stage                      Setup WNS   Hold WNS
=========================  ==========  ==========
routed, top-route-1        -5.4 ps     -9.9 ps
after the branch (trial)   -22.4 ps    -39.9 ps
after the ECO              +0.4 ps     -84.4 ps
=========================  ==========  ==========

Not run: the swap's output, the GDS and sign-off of this database.
