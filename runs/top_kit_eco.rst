.. ---------------------------------------------------------------
.. top_kit_eco.rst  Late kit update ECO of the top
.. ---------------------------------------------------------------

===========================================================
Run record: rxe_top late kit update ECO, top-kit-eco-1 to 9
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

top-kit-eco-5
=============

The three stages ran alone on 8 threads (``make eco-kit-top``, commit
``10b6383``), from 17:31 to 19:40, with the partition's clean rebuild
on the other cores.

- ECO stage: the 3,803 ``FILLERxp5`` removed and their gaps closed by
  shifting 5,457 cells a site (418 of them clocked), one cell resized
  for setup, 19 BUFx2 for hold, then the wires of all 48,704 signal nets
  destroyed and routed again. Global route took 292 s; detailed route
  61 minutes (12,794, 1,760, 1,223, 15, 1, 1 and 0 violations, 26.0 GB
  peak), with no antenna violation. Extracted at the new capacitance:
  setup +3.4 ps at SS, hold -3.9 ps at FF on 78 endpoints.
- Hold stage: the ``scan_in[6]`` repeater and 71 BUFx2 for hold, 138
  nets routed again with no violation. Extracted: setup -2.8 ps at SS,
  hold +7.3 ps at FF.
- Threshold swap: 30 cells to SLVT (10 for setup, 20 drivers for slew):
  setup +3.3 ps, hold +6.2 ps, and 21 slew violations down to 1.
- GDS written.

The one pin left over the slew limit was ``place10171/A``, 321.2 ps at
SS, at the end of a 176 um wire from a BUFx3 that the swap had already
made SLVT. The sign-off command's electrical check alone (``--only
electrical``, folder of its own) read the same pin at 0.3212 ns against
0.32 and failed, so the whole run was not started. The hold stage now
gives each buffer or inverter that drives a pin over the limit the next
drive of its family and threshold before its hold repair (commit
``ca44cb4``); tried to global route on this run's ECO database, it sized
21 drivers and left no slew violation, and hold at FF stayed at +10.0 ps
after repair.

top-kit-eco-6
=============

The hold stage again, from the ECO database of top-kit-eco-5, with the
slew sizing (commit ``ca44cb4``), then the threshold swap and the GDS
(20:04 to 21:02, 8 threads).

- Hold stage: 21 drivers over the slew limit sized up a drive (21 slew
  violations to 0), the ``scan_in[6]`` repeater (BUFx4) and 71 BUFx2 for
  hold. Hold at FF went from -3.9 to +10.0 ps in the session. 93 cells
  moved at most 2 um, with no one-site gap left, and 180 nets were routed
  again in 41 minutes (577, 108, 97, 1, 1 and 0 violations, 29.2 GB
  peak), with no antenna violation. Extracted: setup -2.4 ps at SS on 2
  endpoints, hold +7.2 ps at FF.
- Threshold swap: 9 cells to SLVT on the last setup paths, none needed
  for slew. Setup +3.3 ps at SS, hold +6.1 ps at FF, no slew violation.
- GDS written, with the partition ECO's GDS merged.

Sign-off of top-kit-eco-6
-------------------------

The whole sign-off run (``make signoff-top-eco SIGNOFF_RECORD=--record
SIGNOFF_THREADS=12``, commit ``ca44cb4``, 21:16 to 22:40) gave SIGNOFF
FAIL with 29 checks passed and one failed, ``clocks``:

- port register clock arrival of ``clk`` in the functional mode: 57.5 ps
  after the mean at SS (25 of 426 port registers over) and 56.5 ps at TT
  (17 over), against 55.5 ps (5% of the period); 54.3 ps at FF passes.
  The late registers are the output stage's slot registers
  (``u_result_merge/slot_*``) on three leaf clock buffers. On the frozen
  top the same register read 47.1 ps; the reroute of the clock nets at
  the raised capacitance moved it 18 ps later against 8 ps for the mean.
- Passed, among the others: ``slack`` (setup +3.3 ps at SS; hold +26.0
  ps at SS and +6.3 ps at FF in both modes), ``electrical`` (worst slew
  0.316 ns at SS against 0.32), ``frozen`` (outline, pins, pin order,
  ports and logic unchanged), ``routing``, ``drc``, ``lvs``, ``equiv``,
  ``ir`` (1.89% against 2%), ``power`` (198.2 mW).
- The project's banned-cell check passes on the ECO netlist and
  database (no banned instance).

The figures were written to ``runs/signoff.csv`` by that run (rows
``rxe_top_eco``).

Flat timing on the outputs of that run (``make flat-timing`` as
``signoff-top-eco`` calls it, ECO sign-off outputs of both levels):

- setup passes at SS in both modes. The ``scan_in[6]`` path into
  ``u_engine3``, -73.8 ps on the frozen build, reads +27.8 ps with the
  hold stage's repeater;
- hold at FF fails on 19 endpoints, -21.2 ps in all: -2.5 ps inside
  ``u_engine3`` (``u_class_map/map[251][1]`` to ``u_forward_pass/f3_end``
  SI; the partition ECO's own sign-off read +8.55 ps at FF, and the same
  path in ``u_engine0`` reads +0.6 ps flat), and -1.5 ps from
  ``u_engine1``'s ``match_data[10]`` to ``u_result_merge``;
- the DFA loop of ``u_engine3`` has +302.1 ps at SS.

The scan shift simulation on the ECO netlists of both levels (``make
check-scan-top`` with the ECO databases, 198,245 leaf instances) passes
all 8 chains (3,723 to 3,731 flops, 7,479 shift cycles).

top-kit-eco-7
=============

The threshold swap again, from the hold stage's database of
top-kit-eco-6 (commit ``e5b76ba``, 22:44 to 23:01): the leaf clock
buffers of the port registers more than 50 ps after the mean clock
arrival at SS take SLVT, measured with the sign-off helper that the SDC
sources, which read the same 57.5 ps as sign-off on that database.

- 27 leaf clock buffers from LVT to SLVT, 9 cells as before for setup:
  the latest port register from +57.5 to +51.3 ps at SS, the earliest at
  -30.2 ps; setup +3.3 ps at SS, hold +7.2 ps at FF (the flow's
  extraction), no slew violation.
- GDS written.

Its whole sign-off run (``make signoff-top-eco SIGNOFF_RECORD=--record
SIGNOFF_THREADS=13``, commit ``e5b76ba``, 22:53 to 00:20) gave SIGNOFF
PASS with 30 checks passed, recorded in ``runs/signoff.csv`` as
``rxe_top_eco``:

- ``clocks``: port register clock arrival of ``clk`` 51.3 ps at SS, 52.3
  ps at TT and 51.8 ps at FF after the mean, against 55.5 ps;
- ``slack``: setup +3.3 ps at SS; hold +26.0 ps at SS and +7.2 ps at FF,
  in both modes (the FF path from ``u_engine1``'s ``match_data[10]`` to
  the merge);
- ``electrical`` (worst slew 0.316 ns at SS), ``ir`` (1.89% against 2%),
  ``power`` (198.2 mW), ``frozen`` (outline, pins, pin order, ports and
  logic unchanged), ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl``,
  ``crossings`` and the function checks pass;
- the project's banned-cell check passes on the ECO netlist and
  database.

Flat timing on the outputs of this run gives the same items as on
top-kit-eco-6: setup passes (+3.3 ps at SS), hold at FF fails on 19
endpoints, -21.2 ps in all, -2.5 ps inside ``u_engine3`` and -1.5 ps from
``u_engine1`` into the merge; the DFA loop has +302.1 ps at SS. The scan
shift simulation was not run again on this netlist.

Flat hold: causes
=================

The flat hold misses of top-kit-eco-7 were read path by path in a flat
session of its own, built as ``flow/common/flat_timing.tcl`` builds it
(sign-off outputs of top-kit-eco-7 and of the partition ECO, FF, the
functional mode), with the clock paths expanded, and in the same session
on the partition alone. The 19 failing endpoints fall into two groups.

- 13 inside ``u_engine3``, down to -2.5 ps (``u_class_map/map[251][1]``
  to ``u_forward_pass/f3_end`` SI). The partition's ``clk`` pin feeds
  two first clock buffers, ``clkbuf_0_clk`` (launch side) and
  ``delaybuf_2_clk`` (capture side). Alone, with its ``clk`` port driven
  by a BUFx4, their inputs see 47 and 38 ps of slew and the capture
  branch reaches its register 15.8 ps after the launch branch: +8.76 ps.
  In the top, the clock wire from the repair buffer ``wire10743``
  (BUFx24) reaches them with 284 and 277 ps of slew at FF, 85 and 92 ps
  of wire delay after the buffer, and the capture branch reaches its
  register 51.5 ps after the launch branch, 27.1 ps after the clock
  reconvergence credit of 24.4 ps: -2.47 ps. The first buffers of
  ``u_engine0`` see 185 to 201 ps (its worst inside path +0.6 ps), those
  of ``u_engine1`` and ``u_engine2`` 28 to 45 ps (+8.6 ps).
- 6 into ``u_result_merge/receive_data_q[1][*]`` from ``u_engine1``'s
  ``match_data`` pins, down to -1.5 ps. The top's sign-off times the
  partition by its view: the arc from ``u_engine1/clk`` to
  ``match_data[10]`` is 191.0 ps at FF with the SDC's early derate of
  0.95, and the path has +7.2 ps. Flat, the same stretch, from the
  partition's first clock buffer to its output buffer, is 178.8 ps, so
  the view's clock-to-output arc is about 11 ps later than the netlist
  it stands for, and hold reads that much better.

The first cause is the top's: the far partitions' clock pins get an edge
much slower than the one their own sign-off assumed. The second is a
limit of the partition's timing view, which the top's hold repair has to
allow for. Both are fixed in the top's hold stage (commit ``40a3c7a``):

- a BUFx12f, two microns outside the partition edge next to the pin,
  drives each partition ``clk`` pin whose slew in the session is over
  60 ps at SS or FF (``u_engine0`` 168 ps, ``u_engine3`` 261 ps;
  ``u_engine1`` and ``u_engine2`` 23 and 24 ps take none);
- during hold repair alone, the partition instances' arcs take an early
  derate of 0.88 instead of the SDC's 0.95, 14 ps on a 200 ps arc; the
  derate is set back before the stage's timing summaries, and sign-off
  reads the SDC unchanged.

A trial of the changed stage to global route (3 threads, outside make,
``ECO_LAST_STEP=global_route``) placed the two repeaters and found hold
at FF 10.0 ps after repair, setup at SS unchanged at +3.4 ps.

top-kit-eco-8
=============

The changed hold stage from the ECO database of top-kit-eco-5 (``make
eco-kit-top``, commit ``40a3c7a`` before its message was worded, 01:13,
8 threads), beside the release run of the frozen top. The kernel's
out-of-memory killer stopped it 20 minutes into detailed routing (25.7
GB), while the release run had six timing sessions open. No output was
kept; the stage was run again once the release run had left its timing
checks.

top-kit-eco-9
=============

The same stage again (``make eco-kit-top``, commit ``40a3c7a``, 02:04 to
02:57, 8 threads), then the threshold swap and the GDS.

- Hold stage: 21 drivers over the slew limit sized up a drive, the
  ``scan_in[6]`` repeater, the two clock repeaters at ``u_engine0`` and
  ``u_engine3`` and 120 BUFx2 for hold (71 in top-kit-eco-6). Hold at FF
  went from -3.9 to +10.0 ps in the session with the partitions derated.
  274 nets were routed again (787, 103, 97, 1, 1 and 0 violations, 26.1
  GB peak), with no antenna violation. Extracted: setup -1.3 ps at SS on
  one endpoint, hold +7.1 ps at FF.
- Threshold swap: 36 cells to SLVT on setup paths and the 31 leaf clock
  buffers of port registers more than 50 ps late: setup +3.3 ps at SS,
  hold +7.1 ps at FF, the latest port register from 58.9 to 52.7 ps
  after the mean at SS, no slew violation.
- GDS written, with the partition ECO's GDS merged.

Flat timing on the flow's own outputs of this run (``final.v`` and the
flow's extraction for both corners, with the partition ECO's sign-off
outputs; ``checks/flat_timing.py`` outside make, 03:00 to 03:15), done
to judge the run before sign-off: the same check on the outputs of
top-kit-eco-7 reads the same 19 misses as on sign-off's extraction. On
top-kit-eco-9 it reads no hold miss: +7.1 ps at FF in both modes, +26.0
ps at SS; inside each partition +8.6 ps at FF (+26.8 ps at SS); from
``u_engine1`` into the merge +12.1 ps; the DFA loop of ``u_engine3``
+302.1 ps at SS.

Sign-off of top-kit-eco-9
-------------------------

The whole sign-off run (``make signoff-top-eco SIGNOFF_RECORD=--record
SIGNOFF_THREADS=13``, commit ``40a3c7a``, 02:57 to 04:10) gave SIGNOFF
PASS with 30 checks passed, recorded in ``runs/signoff.csv`` as
``rxe_top_eco`` in place of top-kit-eco-7's figures:

- ``slack``: setup +3.3 ps at SS; hold +26.0 ps at SS, +15.4 ps at TT
  and +7.1 ps at FF, in both modes (the FF path from
  ``u_table_load/load_data[52]`` to ``u_staging/context_q[2][19]`` SI, a
  top path, no longer a partition output);
- ``clocks``: port register clock arrival of ``clk`` 52.7 ps at SS, 53.5
  ps at TT and 52.9 ps at FF after the mean, against 55.5 ps;
- ``electrical`` (worst slew 0.316 ns at SS), ``ir`` (1.89% against
  2%), ``power`` (198.3 mW), ``frozen`` (outline, pins, pin order, ports
  and logic unchanged), ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl``,
  ``crossings`` and the function checks pass;
- the project's banned-cell check passes on the ECO netlist and
  database (no instance of a banned master).

Flat timing on the outputs of that run (``make flat-timing`` as
``signoff-top-eco`` calls it, ECO sign-off outputs of both levels)
gives CHECK flat_timing PASS in both modes at SS and FF, no failing
endpoint:

- setup +3.3 ps at SS; the ``scan_in[6]`` path into ``u_engine3`` +29.3
  ps;
- hold +26.0 ps at SS and +7.1 ps at FF, the same top path as sign-off;
  inside each partition +8.6 ps at FF, the partition ECO's own figure,
  where ``u_engine3`` read -2.5 ps and ``u_engine0`` +0.6 ps before;
  from ``u_engine1`` into the merge +12.1 ps, -1.5 ps before;
- the DFA loop of ``u_engine3`` +302.1 ps at SS.

The scan shift simulation on the netlists of this run (``make
check-scan-top`` on the ECO databases of both levels, 198,296 leaf
instances) passes all 8 chains (3,723 to 3,731 flops, 7,479 shift
cycles).

Release runs
------------

``signoff run --release``, each in a folder of its own, with 12 or 13
threads:

- ``rxe_top`` on the frozen database of top-eco-5 (commit ``bd4e2c1``,
  00:56 to 02:15): SIGNOFF PASS, 30 checks passed, and its figures
  matched those recorded (``record``, 20 items).
- ``rxe_top_eco`` on top-kit-eco-7 (commit ``bd4e2c1``, 00:48): stopped
  by hand after 8 minutes, since the hold stage was to change the ECO
  database.
- ``rxe_top_eco`` on top-kit-eco-9 (commit ``40a3c7a``, 04:10 to
  05:30, after the record run): SIGNOFF PASS, 31 checks passed, and its
  figures matched those just recorded (``record``, 20 items).

Hand-off set
------------

``make handoff-eco HANDOFF_THREADS=3`` (03:03 to 03:44, beside the
sign-off run) built the ECO set of both levels from the database of
top-kit-eco-9: the top's SPEF per corner from a parasitics run of its
own (PASS), both SDC files written on the database and read back in sta
on the delivered netlist (1,007 func and 1,137 shift constraints, as on
the database), the pin order (325 pins) and the manifest of 22 files.

State
=====

The top ECO's database is that of top-kit-eco-9: SIGNOFF PASS with no
banned instance, recorded as ``rxe_top_eco``, and flat timing on its
outputs passes. The ECO hand-off set is built, and both top
configurations give SIGNOFF PASS with the release bars. Not done: one
``make signoff`` from a clean checkout.
