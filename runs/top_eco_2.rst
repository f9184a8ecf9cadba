.. ---------------------------------------------------------------
.. top_eco_2.rst  Sign-off timing of the routed top and its ECO
.. ---------------------------------------------------------------

==========================================
Run record: rxe_top ECO and full reroute
==========================================

Sign-off timing of the routed top
=================================

The routed database of run top-route-1 was timed by the sign-off
command alone (``--only timing``, ``-D stage=5_2_route``). Setup and
hold agreed with the flow's extraction to 0.1 ps. The misses are
listed below.

================================  ==========  ==================================================
Check                             Worst       Cause
================================  ==========  ==================================================
setup, func, SS                   -5.4 ps     stall counter and output register, 3 endpoints
hold, func, FF                    -9.9 ps     ``slot_data_q`` scan inputs, 25 endpoints
hold, shift, SS                   -434.5 ps   D pins of the APB-to-core crossings, 146 endpoints
removal, shift, SS                -70.8 ps    ``rst_n`` to the core reset synchronizer
slew, SS                          1.394 ns    ``scan_mode`` net, never buffered (75 pins over)
port register skew, func, SS      92.2 ps     east ``result_merge`` registers, 235 of 429
================================  ==========  ==================================================

In the shift mode the ``clk`` tree arrives about 0.5 ns after the
``pclk`` tree, so every functional crossing from the APB registers
missed hold at its D pin. These pins capture nothing while ``scan_en``
is high. The shift SDC now holds both resets high, as the tester does,
and leaves out the hold of the crossings from the APB side, whose bound
is timed in the func mode. A second timing-only run on the same
database kept only the scan-input holds that the ECO repairs.

``scan_mode`` is held by case analysis in the flow's SDC, so neither
``buffer_ports`` nor ``repair_design`` touched it. It reaches the three
reset synchronizers across the die from a pin on the south edge.

The port register skew comes from the clock tree. Its level-6 buffers
for the east spine stand near x = 285 um, and the result registers
near x = 500 um are reached through a repair buffer at x = 390 um, so
those leaves arrive 90 ps after the mean of the top's registers (limit
55.5 ps). A trial that tapped the east leaves from level 4 through a new
chain of BUFx24 was slower under the placement estimate, and was not
taken further. The tree must be rebuilt with those registers in a
balanced branch, which needs a new clock tree and route.

ECO and full reroute
====================

The ECO stage (``make eco-top``, 10 threads) buffered ``scan_mode``,
repaired slew with a 25% margin, setup to 5 ps by resizing, and hold to
10 ps with BUF cells. It then destroyed every signal wire and routed the
top again along the new guides, since an incremental route had laid a
second route over every old wire in run top-route-1.

==========================  ===========
Change                      Count
==========================  ===========
cells resized               174
buffers added               302 (252 for hold, 49 for slew, 1 on ``scan_mode``)
signal nets routed again    48,236
==========================  ===========

The route ended clean after seven passes (14,307, 1,565, 1,039, 38, 1,
1, 0 violations), in 58 minutes and 8.0 CPU hours with a peak of
24.8 GB, and the antenna check found nothing. Timing with the flow's
extraction moved as shown below.

==========================  ==========  ==========  ==========  ===========
Step                        Setup WNS   Hold WNS    Slew pins   Endpoints
==========================  ==========  ==========  ==========  ===========
routed, top-route-1         -5.4 ps     -9.9 ps     75          12 setup
after the repair            +3.3 ps     +10.0 ps    --          6 setup
after the reroute           -10.0 ps    +0.1 ps     5           12 setup
after the SLVT swap         +18.9 ps    +0.7 ps     --          0
==========================  ==========  ==========  ==========  ===========

The reroute cost 13 ps of setup, on paths from ``res_ready`` through
three of the new hold buffers to the result slots. The last stage
(``eco_vt.tcl``) swaps RVT cells on the paths within 3 ps of a miss to
SLVT, which has the same layout and pins, so no wire changes. A swap
that leaves less than 2 ps of hold through the cell is taken back, and
hold buffers keep their cells. A first try without that guard swapped
91 cells and missed hold by 12 ps. The second swapped 71 cells.

Finish and whole sign-off run
=============================

Fill placed 1,644,852 FILLER, 12,713 TAPCELL_WITH_FILLER and 3,765
FILLERxp5 cells and left no gap. The GDS was streamed with an empty
engine cell, and the engine's GDS was merged in afterwards. The layout
picture is ``rxe_top_final.png``.

``make signoff-top SIGNOFF_RECORD=--record`` (8 cores) ran every check
in 2 hours, the routing check last. The verdict was SIGNOFF FAIL with 7
checks passed. Thirteen of the failed checks failed only because their
old pending rows found nothing to hold, and those rows are removed. The
misses that are left are shown below.

=============  ==============================================================
Check          Miss
=============  ==============================================================
slack          hold at FF -1.0 ps, 3 ``res_ready`` paths to result slots
electrical     ``scan_mode`` net 1.98 ns slew at SS on 5 pins
clocks         port register skew 90.6 ps at SS (limit 55.5), 217 of 429
routing        no router patch left: Min_Area 27,501 on M2, 3,536 above;
               Corner_Spacing 4,426 on M2 to M6
drc            10 M2 wires missing from the GDS; V1.M2.EN.2 37,712, M3.S.6
               2,646, M2.S.6 459 and others on 416 of 2,080 windows
lvs            the same 10 M2 wires
equiv          the partitions' scan inputs of chains 0 and 2, rewired by the
               top's stitching
rtl            339 registers differ from the RTL, 1,096 have no partner
=============  ==============================================================

Setup passed at +21.1 ps (SS), IR drop was 1.72% on VDD and 1.88% on
VSS against 2%, power 197.8 mW on the workload at TT, and the bench,
coverage, mutants, gatesim, structure, crossings, placement, grid and
macros checks passed.

The routing check notes that no wire has a patch. The ECO stage wrote
its database after its own extraction, which drops the router's patch
shapes, so every min-area patch of the reroute was lost. The DRC markers
on V1 enclosure and corner spacing, which the partition does not have,
most likely come from the same loss. The ECO now writes its database
before extraction, and the swap stage reads the ECO's parasitics instead
of extracting again. Neither change has been run yet, so the figures in
this record come from the scripts before them.

The ``scan_mode`` buffer went in at the pin, and the slew repair after it
saw the new net without parasitics, so the 520 um wire to the output
stage's synchronizer was left as it was. The SLVT swap kept 2 ps of hold
with the flow's extraction, but sign-off reads 1.7 ps less on those
paths.

The ``rtl`` check's differences are not explained. The final netlist is
proved equal to the synthesized one (``equiv``, registers and outputs),
and the bench passes on it from three random starts and from all ones
(``gatesim``).
