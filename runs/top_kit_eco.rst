.. ---------------------------------------------------------------
.. top_kit_eco.rst  Late kit update ECO of the top
.. ---------------------------------------------------------------

===========================================================
Run record: rxe_top late kit update ECO, top-kit-eco-1 to 4
===========================================================

Start
=====

The ECO starts from the frozen top of run top-eco-5 and the partition
ECO's views (``make eco-kit-top``). Extracted with the raised
capacitance (``flow/eco/top_before.tcl``), the frozen top reads as
below; the figures are the flow's, in ps.

=========================  ======  =========  =========
Frozen top                 Corner  Setup WNS  Hold WNS
=========================  ======  =========  =========
kit capacitance            SS      +9.6       +25.9
kit capacitance            FF      +255.7     +6.8
new capacitance            SS      -1.1       +25.8
new capacitance            FF      +248.2     +5.2
=========================  ======  =========  =========

The frozen database holds 3,803 ``FILLERxp5`` in one-site gaps, the only
banned cells of the top.

Runs
====

top-kit-eco-1 took the stage to detailed routing with 4 threads while
the top's whole sign-off run and CI ran beside it. The kernel's
out-of-memory killer stopped it at 80% of the first pass (12,746
violations, 42 minutes).

top-kit-eco-2 ran alone with 8 threads. The stage removed the fill and
the one-site master, closed the 3,803 gaps by shifting the abutting run
of cells with fewer clocked cells, resized one cell for setup and added
19 BUFx2 for hold (hold at FF from +5.2 to +10.0 ps in the session). It
then destroyed the wires of the touched nets only and kept the others
with their guides. The detailed route began with 18,465 violations
after the first pass and 1,330 after the second, and stopped in the
third pass with DRT-1231 on ``u_counters/count_q[1][184]``'s ``SI`` pin,
a flop that no edit had moved. With that net's wires destroyed, the
second attempt gave 19,630 and 2,502 violations and stopped in its third
pass on ``u_staging/last_q[1][57]``'s ``SI`` pin, also unmoved. Both
pins hold a stored access point in the frozen database. The third
attempt was stopped in its first pass, since each try took about 45
minutes and found a new unmoved pin.

The stage now routes every signal wire again from a new global route,
as the frozen top's ECO does (run top-eco-5: 59 minutes, no violation
after the sixth pass). In top-kit-eco-3, with the incremental route no
longer opened, ``repair_timing -setup`` stopped with a segmentation fault
in ``RepairSetup::repairEndpoint``, so the incremental route is opened
again ahead of the edits and closed ahead of the full route (commit
``087e619``). top-kit-eco-4 then took 260 s for the global route and
reached 50% of the first detailed pass with 5,044 violations after 9
minutes, against 9,444 at the same point of top-kit-eco-2. It was stopped
there, because the frozen top's whole sign-off run beside it had been
stopped twice by the kernel's out-of-memory killer (section State).

Closing stages
==============

Two stages follow the ECO, as on the frozen top, and were tried on the
frozen top at the new capacitance before the ECO's database existed.

``flow/eco/top_eco_hold.tcl`` reads the ECO's extraction at SS and FF,
adds one BUFx4 on the ``scan_in[6]`` wire into ``u_engine3`` (flat
timing read -73.8 ps there on the frozen build, where the 330 um wire,
175 um of it on M2 and M3, gives the partition's first buffer an edge
that its timing view does not model), repairs hold with RVT BUF cells
and routes only what it changed. Tried to global route: 19 BUFx2 and the
repeater, hold at FF from +5.2 to +10.0 ps, no one-site gap left after
the shifts.

``flow/eco/top_eco_vt.tcl`` moves the RVT cells of the last setup paths
and the drivers of pins over the slew limit to SLVT, under a 5 ps hold
guard, and writes the final files. Tried: setup at SS from -1.1 to +3.1
ps with 20 cells, and 12 slew pins to 0 with 12 more, hold +5.2 ps.

State
=====

No run of the top ECO has finished. A top detailed route takes about 25
GB, and the top's sign-off run about 10 GB for its own process and 13
GB more for a routing tile, against 47 GB on this machine: the two do
not fit side by side, and the frozen top's whole sign-off run was given
the machine first. The ECO's figures, its sign-off, flat timing and scan
shift on its netlist, and the top's ECO hand-off set are open.
