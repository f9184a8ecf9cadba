.. ---------------------------------------------------------------
.. closure_trials.rst  The closure stages of release 1.0.1 on release 1.0's databases
.. ---------------------------------------------------------------

==================================================================
Run record: closure-trials, release 1.0.1's stages on 1.0's data
==================================================================

Setup
=====

The threshold swap and the hold loop of release 1.0.1 (commit
``7135f41``; flow/common/top_closure.tcl, flow/common/hold_loop.sh) were
run on databases of the clean clone of release 1.0 (record
clean_rebuild), each in a folder of its own, on 2026-12-26 and 27. The
figures are the flow's own extraction, not sign-off's. None of these
databases is a release database.

Threshold swap, frozen top (trial vt-1)
=======================================

``flow/rxe_top/eco_vt.tcl`` at 4 threads on the clean clone's
``5_3_hold.odb`` and its extraction, the input of release 1.0's own
swap, which had read setup +7.7 ps, hold +6.0 ps at FF and the latest
port register 49.4 ps (SS only judged; sign-off then read 52.8 ps at TT
and 54.4 ps at FF).

.. code-block:: text

                                     setup WNS     misses   hold WNS     misses
   before the swap (ps)                  -15.3         22        4.0          0
   after the clock step (ps)             -46.2        144        8.6          0
   after the setup swap (ps)              14.8          0        8.6          0
   after the slew swap (ps)               14.8          0        8.6          0
   after the last setup swap (ps)         14.8          0        8.6          0

   clock buffers to SLVT                    30
   cells to SLVT for setup                 160
   drivers to SLVT for slew                  9
   cells swapped to SLVT                   199

   port register offset (ps)              late      early       late      early
   corner                               before     before      after      after
   SS                                     62.7      -29.6       30.2      -28.3
   TT                                     61.5      -25.3       40.1      -24.4
   FF                                     59.4      -23.1       47.3      -22.6

The clock step, judged at all three corners, took 30 clock buffers to
SLVT (release 1.0: 25 leaves and the hub, judged at SS), which moved
every port register within 48 ps at FF. Its earlier capture clock took
setup on the ``res_ready`` paths to -46.2 ps and raised hold from +4.0
to +8.6 ps; the setup swap then took 160 cells to SLVT in three rounds
and reached +14.8 ps. 199 cells are SLVT, 0.4% of the top's cells.

Threshold swap, kit ECO top (trial vt-2)
========================================

``flow/eco/top_eco_vt.tcl`` at 3 threads on the clean clone's kit ECO
``hold.odb`` and its extraction (release 1.0's swap had read setup +3.5
ps, hold +8.0 ps, the latest port register 40.4 ps at FF).

.. code-block:: text

   before the swap (ps)                   -8.9         13        8.0          0
   after the clock step (ps)              -8.9         13        8.0          0
   after the setup swap (ps)              14.2          0        8.0          0

   port register offset (ps)              late      early
   SS                                     36.0      -28.1
   TT                                     39.3      -24.0
   FF                                     40.4      -21.8

No clock buffer needed SLVT; 112 cells went to SLVT for setup.

Hold loop, frozen top (trial hold-1)
====================================

``flow/common/hold_loop.sh`` with ``flow/rxe_top/eco_hold.tcl`` at 10
threads on the clean clone's ``5_3_eco.odb`` and its extraction (setup
-0.4 ps, hold -86.6 ps).

Pass 1 repeated release 1.0's hold stage: the ``scan_in[6]`` repeater,
clock repeaters at ``u_engine0`` (161.7 ps of slew) and ``u_engine3``
(240.0 ps), hold repaired to +10.0 ps in the session with a 10 ps
margin, 341 cells added or resized, 624 nets routed again in one
detailed route run; extracted setup -14.8 ps and hold +4.01 ps, the
figures of release 1.0's stage, under the +7 ps target.

Pass 2 started from pass 1's database and extraction: no repeater added
(the ``scan_in[6]`` repeater found by its connection, the partition
clock pins at 21.9 to 26.2 ps of slew), hold repair margin 13.0 ps (the
target and pass 1's drop of 6.0 ps), hold +13.0 ps and setup -16.9 ps
in the session. Its detailed route stopped in its third pass with
DRT-1231 (no access point left on ``u_staging/last_q[1][57]``'s SI pin),
and the stage destroyed that net's wires and started the route again,
as it is written to. In that second route, at 01:17, the kernel's
out-of-memory killer stopped the pass (22 GB), beside the clean clone's
partition ECO and a partition sign-off run that had been started next to
it; so pass 2 gave no extraction, and the trial shows neither that the
loop meets its target nor how far a second pass drops once routed.

What the trial did show: the first pass drops 6.0 ps from its session
to its extraction on this database, as release 1.0's stage did, and so
cannot meet a +7 ps target from a 10 ps repair margin. The frozen top's
first pass now asks for 20 ps (the target plus the larger of the two
drops seen, 12.4 ps), so that one pass can meet the target; a second
pass costs one more detailed route of the whole top, 35 to 70 minutes.
