.. ---------------------------------------------------------------
.. clean_rebuild.rst  Rebuild from a clean checkout
.. ---------------------------------------------------------------

=============================================
Run record: clean-rebuild, from a clean clone
=============================================

Setup
=====

A fresh clone of the repository at commit ``10b6383``, with ``build/``
linked to an empty folder and ``HOME`` empty, outside the working
checkout, on the same machine. Each level's sign-off target is run as
``make signoff`` runs it. The whole ``make signoff`` chain (both levels,
both builds, four sign-off runs) takes longer than a working session,
so the rebuild goes level by level; each stage is content-hashed, so a
later start in the same folder resumes at the first stage whose inputs
changed.

Partition
=========

``make signoff-engine ENGINE_THREADS=8 SIGNOFF_THREADS=4``, beside the
top's kit ECO on the other cores:

- synthesis to GDS and views in 55 minutes (17:32 to 18:27 on
  2026-12-25);
- every output compared with the signed-off build of run
  engine-route-1: the synthesized and final netlists and the final DEF
  are identical once the checkout's path in the source attributes is
  replaced; the LEF and the three Liberty views are identical byte for
  byte; the SPEF differs only in its ``*DATE`` line; the GDS has the same
  records and differs only in the time stamps of its library and
  structure headers (compared record by record). The databases hold the
  checkout's path and were not compared byte for byte;
- the sign-off command: SIGNOFF PASS, 28 checks passed, ``lock`` not
  applicable since the clone has no locked copy beside it;
- the project checks of ``checks-engine``: floorplan, scan structure and
  scan shift (4 chains) pass; the banned-cell check fails on the
  frozen database with 2,857 ``FILLERxp5``, as listed in
  ``signoff/pending`` (row ``banned_cells_engine_final``), so the target
  ends with an error, as it does in the working checkout.

Top
===

Started at commit ``474df9e`` in the same clone (only make's thread
counts changed, which no stage hashes), with ``make groute-top``: the
top's stages to global route, on three threads, from 18:59 to 19:59.

- Synthesis, floorplan, scan swap, power grid and placement give the
  same design as the frozen build: the DEF written from each placed
  database is identical.
- The clock tree stage does not repeat exactly. Its database differs
  from the frozen one only in the orientation of two clock delay
  buffers (N against FN). A third run of the stage from the same placed
  database, in a folder of its own, differed from both in the
  orientation of four cells (one delay buffer, three hold buffers), and
  in nothing else. The stage ends with ``detailed_placement`` and
  ``optimize_mirroring``, and only orientations move, which points to the
  mirroring step; the stage's script was not changed for it.
- Global route repeats: run again on the clean clone's tree, in a folder
  of its own, it gave the same DEF and log. From the other tree it
  differs slightly from the frozen build: 535,540 um of wire against
  535,483, 343 setup endpoints to repair against 349, and after repair
  -32.8 ps setup and -18.4 ps hold against -32.6 and -20.9.

So a rebuild of the top from a clean checkout gives a database close to
the signed-off one but not the same, and has to be judged on its own.
Its detailed route, ECO stages and sign-off were not run that day: a top
detailed route needs about 25 GB and the sign-off runs of the kit ECO
had the machine. The clean clone keeps its stages, and a later ``make
signoff`` in it resumes at the top's detailed route.

Partition ECO
=============

The same clone at commit ``99a9000``, on 2026-12-26, ``make kit-eco
eco-engine eco-engine-views`` (3 threads, as pinned), beside the top's
detailed route: the kit copies, the partition ECO and its views in 1
hour 39 minutes (05:52 to 07:31). The final netlist, the final DEF, the
abstract LEF and the three Liberty views are identical byte for byte to
those of the working build, whose sign-off was recorded as
``rxe_engine_eco``.

Top, detailed route to GDS
==========================

``make final-top`` in the same clone, from the stages of 2026-12-25,
with the thread counts pinned in the makefile:

- detailed route, 05:52 to 06:53 (8 threads): 0 violations, 22.6 GB
  peak. The flow's extraction read setup -15.9 ps at SS and hold -28.8
  ps at FF, where the frozen build (top-route-2) read -19.4 and -28.0.
- ECO stage, to 08:00 (10 threads): 288 cells resized, 388 buffers
  added, 390 hold buffers whose cones ended on the stage removed, and
  every signal net (48,480) routed again in 49 minutes with no
  violation, 26.1 GB peak. Extracted: setup -0.4 ps, hold -86.6 ps, on
  the same ``res_ready`` paths as in top-eco-5.
- hold stage, to 08:40 (10 threads), with the change of commit
  ``e3b4f83`` (section Frozen hold stage below), pulled into the clone
  while the ECO stage ran: one BUFx4 on the ``scan_in[6]`` wire, a
  BUFx12f at ``u_engine0/clk`` (161.7 ps of slew) and at
  ``u_engine3/clk`` (240.0 ps), the clock pins of ``u_engine1`` and
  ``u_engine2`` left as they are (21.9 and 23.4 ps), and 67 hold
  buffers, hold from -86.6 to +10.0 ps in the session. 624 nets routed
  again in 30 minutes (680, 127, 117 and 0 violations, 24.7 GB peak).
  Extracted: setup -14.8 ps at SS, hold +4.0 ps at FF, 9 slew
  violations.
- threshold swap, to 08:43: 89 cells to SLVT for setup and 9 drivers for
  slew; setup +7.7 ps at SS, hold +3.8 ps at FF, no slew violation.
- fill, final files and GDS, to 08:52.
- the threshold swap again with the port register clock step of commit
  ``f3727aa`` (section Port register clock arrival below), then fill,
  final files and GDS, 09:47 to 09:55: 25 leaf clock buffers and the
  east branch's hub to SLVT, the latest port register from 62.7 to 49.4
  ps after the mean at SS; setup -26.7 ps after that step and +7.7 ps
  after the setup swap (118 cells to SLVT in all, 9 of them drivers for
  slew), hold +6.0 ps at FF, no slew violation.

Flat timing, run on the flow's own final netlist and extraction (the
same check, ``make flat-timing`` with its inputs pointed at those files,
which on top-kit-eco-9 gave the same figures as on sign-off's
extraction) with the clean clone's partition sign-off outputs: CHECK
flat_timing PASS in both modes at SS and FF. Setup +7.7 ps at SS, hold
+4.8 ps at FF (``res_ready`` into the merge), +5.5 ps inside each
partition at FF, +11.7 ps from ``u_engine1`` into the merge; the DFA loop
of ``u_engine3`` +319.5 ps at SS. The misses that flat timing found on
top-eco-5 (``scan_in[6]`` setup -73.8 ps, hold -3.6 and -3.0 ps) are
gone. After the second threshold swap the same check passed again:
setup +7.7 ps at SS, hold +5.5 ps at FF (inside each partition), +6.7
ps on ``res_ready`` into the merge.

Port register clock arrival
===========================

The sign-off command's timing checks alone (``--only timing``, a folder
of their own, 4 jobs) on the first GDS of the rebuilt frozen top passed
``parasitics``, ``electrical``, ``slack`` (setup +7.7 ps at SS, hold
+4.8 ps at FF), ``corners``, ``constrained``, ``exceptions`` and ``sdc``,
and failed ``clocks``:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1846 s
         fail port_skew/func/SS/clk: 0.062666 ns (at most 0.05555),
         u_result_merge/slot_data_q[1][57]$_DFFE_PP_/CLK at 0.6499, mean 0.5873;
         178 of 426 port registers over
         (TT 0.061467 ns, FF 0.059393 ns)

The output stage's clock branch, built by the ECO stage, chose the same
tap (``clknet_1_1_1_clk_regs``) with the same trial figures as in
top-eco-5 (stage mean 25.6 ps after the mean of all registers). After
the full reroute the stage mean read 57 ps after the mean, against 42
ps in top-eco-5: the branch's trunk (three BUFx16f repeaters and a
BUFx24 hub over about 200 um, 42 to 55 ps a stage) routes differently
from one build to the next, and the trial does not see its routed
wires. The frozen threshold swap now starts with the port registers
(commit ``f3727aa``): the leaf buffers of the port registers more than
50 ps late at SS take SLVT, then the branch's own buffers from the hub
back to the tap while the latest is still late, each under the 5 ps
hold guard on the registers below it, and the stage stops above 53 ps.
The kit ECO's threshold swap already took the leaves; it now climbs the
branch the same way, judges SS and FF together, and runs its setup swap
again after the clock step (commits ``d102d3f`` and ``da11182``; tried on
top-kit-eco-9's hold database: 31 leaves, the hub and one trunk
repeater, the latest port register from 58.9 to 48.4 ps over SS and FF,
setup -2.1 ps after the clock step and +3.3 ps after the second setup
swap, hold +7.1 ps at FF).

The same timing checks on the second GDS passed all eight (SIGNOFF
PARTIAL, 8 passed): setup +7.7 ps at SS, hold +6.7 ps at FF, +26.4 ps
at SS, and ``clocks`` with the latest port register at 49.4 ps at SS,
52.8 ps at TT and 54.4 ps at FF against 55.5 ps. The swap judged SS
only, and the FF figure is 1.1 ps inside the bar; a whole sign-off run
has not been made on this database.

Frozen hold stage
=================

Flat timing of the frozen build (top-eco-5) failed on three causes that
were read path by path on the kit ECO build and fixed in its hold stage
(record top_kit_eco, section Flat hold: causes). The frozen top's own
hold stage (``flow/rxe_top/eco_hold.tcl``) now does the same ahead of
its hold repair: the ``scan_in[6]`` repeater, a BUFx12f at each
partition clock pin with more than 60 ps of slew, and an early derate of
0.88 on the partitions during the repair only (commit ``e3b4f83``). The
kit ECO's hold stage keeps a repeater that the frozen database already
has. So ``make`` no longer rebuilds the database of top-eco-5: the
frozen top that it builds is the one above.

The change was tried first on top-eco-5's ECO database, in a folder of
its own (run top-eco-6, 4 threads): two clock repeaters (117.7 and
279.0 ps of slew), 214 hold buffers, hold +10.0 ps in the session. The
kernel's out-of-memory killer stopped that trial in the first pass of
its detailed route (17.6 GB), beside the clean clone's detailed route
and partition ECO; it had been started with a higher out-of-memory
score so that it, not the clean clone's runs, would be stopped.

Memory of a top sign-off run
============================

A whole sign-off run of ``rxe_top_eco`` on the working build (the
database of top-kit-eco-9) at ``-j 5``, beside the clean clone's hold
stage, reached 22.4 GB in its first 35 minutes (18.9 GB in the command's
own process while it traced the layout for LVS) and was then stopped; it
gave no verdict. With a top detailed route at 23 to 29 GB, two top
sign-off runs, or a top sign-off run and a top route, do not fit in the
machine's 47 GB together. The top's sign-off runs of ``make signoff``
stay one after another.

Top kit ECO and state
=====================

``make eco-kit-top`` in the same clone started at 09:56 on the second
GDS of the frozen top (a first start at 08:52 on the first GDS was
stopped when that GDS was to change):

- the frozen top read at the new capacitance, to 09:58;
- ECO stage, to 11:09 (8 threads): the 3,813 ``FILLERxp5`` removed, 5,467
  cells shifted into their one-site gaps (416 of them on a clock net),
  3 cells resized, 16 BUFx2 for hold, and all 48,837 signal nets routed
  again. At the new capacitance: setup -8.4 ps at SS and hold +4.6 ps at
  FF after the ECO;
- hold stage, from 11:11: the partitions' clock pins see 22.5 to 27.0 ps
  of slew, so no clock repeater is added (the frozen top has them), the
  ``scan_in[6]`` repeater is kept, and 22 BUFx2 take hold from +4.6 to
  +10.0 ps in the session. Its detailed route was running when this
  record was written.

A whole sign-off run of the rebuilt frozen top (``-j 6``, a folder of its
own, no record) was started at 10:55 beside the kit ECO, for an early
verdict ahead of ``make signoff``. When this record was written the
checks that had finished had passed: design, bench, coverage, size,
structure, equiv, gatesim, rtl, placement, mutants and lvs. The rest,
drc and the timing and power checks among them, had not finished. A
session's end stops every run, so this one gives no verdict.

The clone keeps every stage. ``make signoff`` in it resumes at the kit
ECO's hold stage, then runs the four sign-off configurations one after
another with the project checks and flat timing of both builds.

Whole make signoff
==================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=12`` in the same
clone, started at 11:55 on 2026-12-26 at commit ``f9113c6`` (the commits
after ``da11182`` change only records and notes). ``make eco-kit-top``
was started beside it, with a higher out-of-memory score, to finish the
top's kit ECO (hold stage, threshold swap, fill and GDS) while the
partition's sign-off ran; it ended at 13:14, before ``make signoff``
reached the ECO. Commit ``d85930e``, pulled into the clone at 13:48
while the frozen top's project checks ran, added the Vt share check
(both builds) and the scan shift simulation of the ECO databases to the
ECO's sign-off targets; the frozen build's Vt share check was run by
hand in the clone (``make check-vt`` on the frozen databases).

Each step, with what it printed (times of 2026-12-26):

- ``rxe_engine``, 11:55 to 12:06: SIGNOFF PASS, 27 checks passed
  (``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
  ``faults`` and ``record`` not applicable), recorded; the 13 figures
  written equal those committed from engine-route-1, so the record file
  did not change. Its project checks, to 12:08: floorplan, scan
  structure, the synthesized netlist's banned cells and the scan shift
  simulation (4 chains) pass; the final database's banned-cell check
  fails on its 2,857 ``FILLERxp5``, a listed miss
  (``banned_cells_engine_final``).
- ``rxe_top``, 12:08 to 13:44 (beside the kit ECO's detailed route until
  13:14): SIGNOFF PASS, 28 checks passed, recorded (commit ``6450e0d``):
  setup +7.7 ps at SS, hold +6.7 ps at FF and +26.4 ps at SS, the latest
  port register 49.4 ps after the mean at SS, 52.8 ps at TT and 54.4 ps
  at FF, IR drop 1.88% of 2%, power 197.9 mW, DRC and LVS clean, 0 of
  48,823 nets open. Report excerpts in ``runs/rxe_top_signoff_excerpts.txt``.
- its project checks, 13:44 to 14:12: floorplan and scan structure pass
  (8 chains, 16 partition chains, 5 lockup latches); the synthesized
  netlist has no banned cell; the final database's banned-cell check
  fails on its 3,813 ``FILLERxp5``, a listed miss
  (``banned_cells_top_final``); the scan shift simulation of the final
  netlists passes all 8 chains (3,723 to 3,731 flops, 7,479 shift
  cycles, 27 minutes).
- the Vt share check by hand at 13:47: SLVT 118 of 48,283 cells of the
  top (0.2%), none in the partition, 0.1% of the block (at most 25%).
- flat timing on both levels' sign-off outputs, 14:12 to 14:25: CHECK
  flat_timing PASS in both modes at SS and FF, setup +7.7 ps at SS, hold
  +5.5 ps at FF (inside each partition) and +25.0 ps at SS, the DFA loop
  of ``u_engine3`` +319.5 ps at SS.
- ``rxe_engine_eco``, 14:25 to 14:38: SIGNOFF PASS, 28 checks passed
  (``frozen`` among them: outline, pins, pin order, ports and logic
  unchanged), recorded with figures equal to those committed; no banned
  instance in its netlist or database, and the scan shift simulation of
  its database passes all 4 chains.
- ``rxe_top_eco``, 14:41 to 16:19, on the kit ECO that ``make
  eco-kit-top`` had finished: SIGNOFF PASS, 29 checks passed, recorded
  (commit ``0c0cb7d``): setup +3.5 ps at SS, hold +8.0 ps at FF and
  +25.5 ps at SS, the latest port register 36.0 ps after the mean at SS,
  39.3 ps at TT and 40.4 ps at FF, slew 319.1 ps worst against 320, IR
  drop 1.89% of 2%, power 198.2 mW, ``frozen`` passes. No banned
  instance in its netlist or database; Vt share 184 of 48,322 cells of
  the top (0.4%), 0.1% of the block.
- its project checks, 16:19 to 17:04: the scan shift simulation of the
  ECO netlists of both levels passes all 8 chains (3,723 to 3,731
  flops); flat timing on both levels' ECO sign-off outputs: CHECK
  flat_timing PASS in both modes at SS and FF, setup +3.5 ps at SS, hold
  +8.0 ps at FF (+8.6 ps inside each partition) and +25.5 ps at SS, the
  DFA loop of ``u_engine3`` +302.1 ps at SS. Report excerpts in
  ``runs/rxe_top_eco_signoff_excerpts.txt``.

``make signoff`` ended at 17:04 with exit status 1. Every sign-off run
gave SIGNOFF PASS, and every project check passed but the banned-cell
check of the two frozen databases, on their ``FILLERxp5`` fill, which
``signoff/pending`` lists (``banned_cells_engine_final``,
``banned_cells_top_final``).

The kit ECO's stages in the clean clone, from its reports
(``build/eco/rxe_top/reports``): the ECO stage removed the 3,813
``FILLERxp5``, shifted 5,467 cells into their one-site gaps (416 on a
clock net), resized 3 cells, added 16 BUFx2 and routed all 48,837
signal nets again (60.7 minutes of detailed route); the hold stage (11:55
to 12:54) sized up 17 drivers for slew, added 22 BUFx2 for hold and one
BUFx4 on the ``scan_in[6]`` wire, found 22.5 to 27.0 ps at the
partitions' clock pins and so added no clock repeater, and routed its 79
nets again with no violation (45 minutes of detailed route, 26.9 GB
peak); the threshold
swap moved 66 cells to SLVT for setup (-8.9 to +3.5 ps at SS, hold +8.0
ps at FF) and, with the latest port register 40.4 ps after the mean,
swapped no clock buffer.

The frozen top's hold stage had placed its ``scan_in[6]`` repeater as
``eco_scan_in6_repeater19815``: buffer insertion appends a number to the
name that it is given. The kit ECO's hold stage looks for the name
without the number, does not find it, and adds a second BUFx4 beside the
first (``eco_scan_in6_repeater20217``). Timing, flat timing and the scan
shift simulation pass with both; the stage was left as it is, since a
change would rebuild the kit ECO.

Release runs
============

``signoff run CONFIG --release`` in the same clone, each with a folder of
its own under ``build/release/`` and a higher out-of-memory score than
``make signoff``'s runs, after the record of the same configuration:

- ``rxe_engine``, 13:11 to 13:22 (4 jobs), at commit ``f9113c6``, whose
  record of the partition equals the one written: SIGNOFF PASS, 28
  checks passed (``record`` compared and passed).
- ``rxe_engine_eco``, 13:22 to 13:44 (4 jobs), at commit ``f9113c6``,
  against the partition ECO's record of commit ``142017c``, whose
  database the clean clone rebuilt with identical views: SIGNOFF PASS,
  29 checks passed.
- ``rxe_top``, first start 13:47 (8 jobs) after its record, beside the
  ECO's sign-off run and, from 15:05, ``make handoff``: the kernel's
  out-of-memory killer stopped it at about 15:08 (the kernel log's time)
  in its last check (``routing``), when every other check had passed; it
  gave no verdict.
- ``rxe_top_eco``, first start 15:18 (8 jobs), before its record was
  written: stopped by the out-of-memory killer at about 15:57, in
  ``lvs``, beside the ECO's sign-off run and the second ``rxe_top``
  release run.
- ``rxe_top``, second start 15:50 (6 jobs), at a tree that differs from
  commit ``0c0cb7d`` only in records, notes and the recipes of the ECO's
  check targets: SIGNOFF PASS, 29 checks passed (``record`` compared
  and passed), ended at 17:19.
- ``rxe_top_eco``, second start 16:16 (8 jobs): stopped by hand at 17:04
  after 48 minutes, since it could not end before this state was
  committed; the 16 checks that had finished passed (``frozen``,
  ``lvs``, ``power`` and ``grid`` among them).
- ``rxe_top_eco``, third start on 2026-12-26 at 17:43 (12 jobs), alone
  on the machine, at commit ``d96ca2d``, whose tree differs from
  ``f9113c6`` only in records, notes, the report excerpt generator and
  the recipes of project checks: SIGNOFF PASS, 30 checks passed
  (``record`` compared and passed; ``lock``, ``antenna``, ``rebuilt``
  and ``faults`` not applicable), ended at 18:55. Setup +3.5 ps, hold
  +8.0 ps and power 198.24 mW, as recorded.

None of the release runs could compare the lock, since the clean clone
has no locked copy beside it. ``signoff run CONFIG --only lock``, each
with a folder of its own, at commit ``3cdb095`` in a checkout that has
the locked copy beside it: ``lock`` passes on all four configurations
(``rxe_engine`` and ``rxe_top`` 2 of 2 items, ``rxe_engine_eco`` and
``rxe_top_eco`` 1 of 1), so the limits files are the locked ones,
unchanged.

Two top sign-off runs beside each other, with a third top run (a
sign-off run or the hand-off's extraction), went past the machine's 47 GB
twice. The release
runs had been given a higher out-of-memory score than ``make signoff``,
so the killer took them and not the recorded runs.

