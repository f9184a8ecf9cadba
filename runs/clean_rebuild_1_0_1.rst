.. ---------------------------------------------------------------
.. clean_rebuild_1_0_1.rst  Rebuild of release 1.0.1 from a clean checkout
.. ---------------------------------------------------------------

=========================================================
Run record: clean-1.0.1, release 1.0.1 from a clean clone
=========================================================

The rebuild has been started twice. The build folders of the first
start (2026-12-26 and 27, sections First start and Second clone) were
not carried over to the machine of the next session, so a second start
began again from empty folders on 2026-12-27 at commit ``c8bad5e``
(section Second start). Both are recorded.

First start
===========

A fresh clone of the repository, with ``build/`` linked to an empty
folder, outside the working checkout, on this machine, started on
2026-12-26 at 22:30 at commit ``15e707e`` (release 1.0) and brought to
commit ``7135f41`` before its top's clock tree stage, with the thread
counts pinned in the makefile. The stages that ran before the pull have
the same inputs at both commits, which their content hashes show. The
whole ``make signoff`` chain takes longer than a session, so the rebuild
goes stage by stage; a later ``make signoff`` in the same clone resumes
at the first stage whose inputs changed.

Progress of the first start
---------------------------

- ``make final-engine engine-views`` (8 threads), 22:30 to 23:19: the
  partition's final netlist, final DEF, abstract and three Liberty views
  are identical byte for byte to those of release 1.0's clean clone.
- ``make place-top`` (3 threads), to 23:38: the placed top's DEF is
  identical to that of release 1.0's clean clone.
- ``make groute-top`` at commit ``7135f41`` (3 threads), 23:45 to 00:44:
  the clock tree stage in its two sessions gave a database whose DEF is
  identical to those of runs G and H of record cts_repeat; global route
  after repair read setup -32.57 ps and hold -20.90 ps (the frozen build
  of release 1.0 read -32.6 and -20.9 ps).
- ``make kit-eco eco-engine eco-engine-views`` (3 threads), 23:25 to
  01:40, beside the top's stages: the partition ECO's final netlist,
  final DEF, abstract and three Liberty views are identical byte for
  byte to those of release 1.0's clean clone.
- ``make signoff-engine SIGNOFF_RECORD=--record SIGNOFF_THREADS=4``, 01:11
  to 01:50: SIGNOFF PASS, 27 checks passed (``lock``, ``frozen``,
  ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
  applicable), with figures equal to those recorded, so
  ``runs/signoff.csv`` did not change; the project checks pass but the
  listed banned-cell row of the frozen partition (2,857 ``FILLERxp5``),
  so the target ended with status 2, as it does in the working checkout.
  This run and the hold loop trial beside it, with the partition ECO,
  went past the machine's memory: the kernel's out-of-memory killer
  stopped the trial (record closure_trials).
- ``make final-top``, started at 01:17 at commit ``7135f41``; the clone
  was brought to commit ``0d82a7e`` (whose flow differs only in the hold
  stages' first repair margin) at 01:50, before any stage that reads the
  changed files.

  - Detailed route (8 threads), 01:17 to 02:41, beside CI and the
    second clone's partition: 0 violations, 23.1 GB peak. Its DEF, and
    that of the global route database it started from, are identical to
    those of the frozen build of 2026-12-25 (run top-route-2, record
    cts_repeat); the ECO stage read it at setup -19.4 ps and hold -28.0
    ps, the figures of top-route-2.
  - ECO stage (10 threads) from 02:42: the output stage's clock branch
    tapped at ``clknet_1_1_1_clk_regs`` as in release 1.0, 390 hold
    buffers on the output stage's inputs removed; its full reroute was
    in its second pass at 04:00, beside the second clone, and had not
    ended when this record was written.

State of the first start when its record was written (about 04:00 on
2026-12-27): the first clone holds every stage up to the top's detailed route, the
partition ECO and its views. A session's end stops every run, so the ECO
stage starts again from the detailed route in the next ``make signoff``
in this clone, which then runs the hold passes, the swap, fill and GDS,
the top's sign-off, the top's kit ECO and its sign-off, with the
project checks and flat timing. The clone's build folder did not reach
the next session's machine, so none of that ran on it.

Second clone of the first start
-------------------------------

A second fresh clone, at commit ``619377b`` (the flow of ``0d82a7e``),
with ``build/`` linked to an empty folder of its own, started at 02:01
on 2026-12-27 with ``make final-engine engine-views`` and then ``make
groute-top``, beside the first clone's stages and at a higher
out-of-memory score than them:

- the partition, 02:01 to 03:13: final netlist, final DEF, abstract and
  three Liberty views identical byte for byte to the first clone's;
- the top's synthesized netlist: identical to the first clone's once the
  clone's path in the source attributes is replaced;
- the placed top, to 03:32: DEF identical to the first clone's;
- the clock tree stage in its two sessions, to 03:55: DEF identical to
  the first clone's (and so to runs G and H of record cts_repeat). The
  legalized databases written between the two sessions give identical
  DEF too; their bytes differ, since each holds its clone's path once.
- global route from 03:55, still running when this record was written.

So the top's clock tree stage repeated between two clean clones. The
second clone's global route was stopped by the session's end, and its
build folder was lost with the first clone's.

Second start
============

Two fresh clones of commit ``c8bad5e``, clone A and clone B, each with
``build/`` linked to an empty folder of its own under ``/var/cache``,
started on 2026-12-27 at 04:15 on the machine of that session, with the
thread counts pinned in the makefile. Clone B runs at a higher
out-of-memory score than clone A. Stage by stage, from the logs and
reports of both clones:

- ``make final-engine engine-views`` (8 threads), both clones side by
  side, 04:15 to 05:06: final netlist, final DEF, abstract and the three
  Liberty views of the partition identical byte for byte between the
  clones.
- ``make synth-top``, then ``make place-top groute-top`` (3 threads),
  both clones side by side, 05:06 to 06:08: the placed top, the clock
  tree database and the global route database give identical DEF in
  the two clones. Global route after repair reads setup -32.57 ps and
  hold -20.90 ps, the figures of the first start.
- ``make route-top`` (8 threads), clone B 06:08 to 07:20 and then clone
  A 07:20 to 08:22, one after the other for memory (peak 22.8 and 22.9
  GB): 0 violations in each, 454,843 um of wire, and identical DEF in
  the two clones. The top's ECO stage in clone A reads the routed
  database at setup -19.4 ps and hold -28.0 ps, the figures of the
  first start and of run top-route-2.
- Clone A, ``make kit-eco eco-engine eco-engine-views`` (3 threads),
  05:06 to 06:48, beside the top's stages.
- Clone A, ``make signoff-engine SIGNOFF_RECORD=--record
  SIGNOFF_THREADS=4``, 06:48 to 07:14: SIGNOFF PASS, 27 checks passed,
  figures equal to those recorded (``runs/signoff.csv`` unchanged); the
  project checks pass but the listed banned-cell row of the frozen
  partition (2,857 ``FILLERxp5``), so the target ends with status 2, as
  in the working checkout.
- Clone A, ``make signoff-engine-eco SIGNOFF_RECORD=--record
  SIGNOFF_THREADS=4``, 07:14 to 07:36: SIGNOFF PASS, 28 checks passed,
  figures equal to those recorded; its project checks pass (no banned
  instance in the partition ECO's netlist or database).
- CI (``.ci/run`` with an empty ``HOME``) in a third fresh clone of
  ``c8bad5e``, 05:15 to 05:24, beside the stages above: 14 passed, 0
  failed, 8.5 minutes.

So two clean clones of one commit build the same partition, placed top,
clock tree, global route and detailed route, byte for byte in the DEF.

- Clone A, the top's ECO stage (10 threads), 08:22 to 09:35: the output
  stage's clock branch tapped at ``clknet_1_1_1_clk_regs``, as in
  release 1.0 and the first start; 390 hold buffers on the output
  stage's inputs removed, 299 cells resized and 425 buffers added, one
  full reroute of 48,517 signal nets. Its extraction reads setup -6.6
  ps and hold -74.3 ps, above the stage's -30 ps setup floor (release
  1.0's recorded clean rebuild -0.4 and -86.6 ps, its failed rebuild
  -9.9 and -71.4 ps).
- Clone A, the hold stage's first pass (10 threads, 20 ps repair
  margin) from 09:36. It added the ``scan_in[6]`` repeater and clock
  repeaters at ``u_engine0`` and ``u_engine3`` (117.7 and 279.0 ps of
  slew at their clock pins), and its hold repair left one endpoint
  under target in the session: setup -6.1 ps, hold -36.3 ps at
  ``u_result_merge/credit_return_q``, from ``res_ready`` (RSZ-0064;
  the repair's summary line counts 136 hold buffers, where the block
  held 5,058 new BUFx2 after it, as a probe of the next session
  found). Its detailed route stopped once on
  DRT-1231 (one net) and was running again at 10:50.

Hold repair on the ``res_ready`` branch
---------------------------------------

Two probe sessions on clone A's ECO database and extraction, in no
build stage and writing no file:

- ``repair_timing -hold`` with the stage's settings (20 ps margin,
  partitions derated early to 0.88, the ``res_ready`` stem kept out):
  hold at ``credit_return_q`` stayed at -55.6 ps from its tenth
  iteration to its 3,700th while the repair went on over the other
  endpoints; it was stopped there.
- ``insert_buffer -load_pins`` on that register's D pin, one BUFx2 at a
  time: hold at FF -69.7, -58.6, -47.5, -36.3, -25.2, -14.0 and -2.9
  ps after 0 to 6 buffers (about 11 ps each), hold at SS from -66.8 to
  +82.9 ps, and setup at SS on the same pin from +314.8 to +158.3 ps
  (on estimated wires for the new nets).

So the path has the setup room for the delay that hold asks, and the
tool's hold repair stops short of it on this endpoint. The top's ECO
stage reads this path at -74.3 ps after its extraction (release 1.0:
-84.4 ps on run top-eco-4, repaired to +6.7 ps at sign-off). Unless the
later passes repair it, the hold loop ends under its target and the
rebuild stops there; the remedy to try is a chain of buffers by
``insert_buffer -load_pins`` on endpoints that the repair leaves under
the margin with setup room, in both hold stages.

State when this section was written (10:55 on 2026-12-27): clone A's
first hold pass is in its second detailed route. A session's end stops
it, and the hold loop then starts again at its first pass.

Hold chains and the hold pass's route
=====================================

The next session (2026-12-27 from 11:59) found clone A's build folder
and clone B's in place, and took the hold stage up again in clone A at
the commits named below. All timing figures are the stage's own, in ps,
setup at SS and hold at the worse of SS and FF.

- A probe session of the buffer chain procedure on the ECO database
  stopped the tool with signal 11 in a path property read: a path
  search frees the paths of the one before. The procedure takes its
  endpoints by name first since then; the pass started beside it at
  12:01 was stopped before its repair ended.
- Commit ``1316914`` (chains, and the wires of nets on cells abutting a
  new cell taken off): pass 1 from 12:19. Repair and chains: hold from
  -69.7 to +20.0 in the session, setup -6.1; chains of 6 BUFx2 at
  ``credit_return_q`` and of one at four other endpoints (10 buffers).
  Legalization moved 5,061 cells, and 9,068 neighbour nets lost their
  wires. The detailed route read 9,032 violations after its first
  iteration and 597 after its second, and stopped in its third with
  DRT-1231 on ``u_counters/snapshot_data[220]/SI``, the pin of the
  previous session's first attempt. It was stopped at 13:27 in its
  second attempt.
- A probe session that ran the pass up to its legalization, beside it,
  counted 5,061 new cells after the repair: 5,058 BUFx2, the
  ``scan_in[6]`` repeater and the two clock repeaters. The repair had
  found 5,190 endpoints under its 20 ps margin. Every pin of the ECO
  database holds an access point, the failing pin too.
- Commit ``3f77800`` took out new cells that drive nothing, on the
  reading that the 5,058 might be left over by the repair. The pass,
  13:27 to 14:11, removed none, and its route reached the same 9,032
  violations; it was stopped, and the guard and the neighbour reroute
  were taken out again.
- Commit ``ad97cfe``: the pass takes the wires off every signal net and
  routes all of them again from their guides, clock wires kept, as
  section 6.6 of the design specification says. Every signal net of the
  ECO database has a guide (48,517). Pass 1 from 14:12: the repair and
  chains as above (hold +20.0, setup -6.1 in the session).
  Legalization placed the 5,061 new cells; 52,674 signal nets lost
  their wires. One detailed route run, 38 minutes at 10 threads, 25.7
  GB peak: 13,045, 1,242, 692, 25 and 0 violations, 458,717 um of wire,
  no antenna violation. Extracted: setup -17.2 ps at SS (TNS -123.5),
  hold +17.3 ps, 10 slew violations. The first pass met the +7.0 ps
  target, so the loop ended after it (15:14).
- Threshold swap, 15:14 to about 15:20: 102 cells to SLVT for setup and
  10 drivers for slew, no clock buffer; setup from -17.4 to +33.4 ps,
  hold from +17.1 to +7.9 ps (worst corner loaded), slew violations 10
  to 0. Latest port register after the mean: 47.1 ps at SS, 47.2 at TT,
  45.4 at FF; earliest -28.3 ps. Every aim of section 6.6 of the design
  specification is met in the flow: setup +33.4 against +10, hold +7.9
  against +5, port register 47.2 against 50.5.
- Fill, final files, GDS and pictures, to 15:20 (``make final-top``
  exit 0). The frozen top holds 53,040 standard cells (RVT 44,788, LVT
  8,140, SLVT 112), against 48,283 in release 1.0.

Sign-off of the 1.0.1 frozen top
--------------------------------

``make signoff-top`` in clone A, without ``--record`` (8 sign-off
threads), 15:20 to about 16:10 for the sign-off command's run, then the
project checks and flat timing:

- the sign-off command: SIGNOFF FAIL, 28 checks passed, failed:
  ``record`` alone, which compares the run with the figures recorded for
  release 1.0 (cell area 6,590.4 against 6,241.9 um2, within 125; setup
  +34.09 against +7.74 ps, within 22.2). Only a run with ``--record``
  replaces them, so this run signs nothing off; its other checks (slack,
  corners, clocks, electrical, lvs, drc, ir, routing, power and the
  rest) passed.
- its figures: setup +34.09 ps at SS (``res_ready`` into
  ``u_result_merge/res_data[44]``), +178.7 at TT, +256.0 at FF; hold
  +8.69 ps at FF (``res_ready`` into ``res_data[43]``), +27.8 at TT,
  +40.2 at SS; latest port register after the mean clock arrival 47.1
  ps at SS, 47.2 at TT and 45.4 at FF (``u_result_merge/slot_data_q[1][57]``),
  against 55.5; clock slew 37.3 ps at TT; wire 458,720 um; power 197.9
  mW. Each aim of the design specification, section 6.6 (setup at least +10 ps, hold at
  least +5 ps at FF, port register at least 5 ps inside the bar) is met
  on this run.
- project checks: floorplan, scan chains (8 of 8, 6,626 flops), scan
  shift simulation (8 chains), Vt share (SLVT 0.2% of the top, 0.1% of
  the block) pass; the banned-cell check fails on 4,430 ``FILLERxp5`` in
  one-site gaps, the listed row of ``signoff/pending``.
- flat timing across the hierarchy (both netlists, the sign-off runs'
  parasitics, SS and FF, both modes): PASS. Setup +12.4 ps at SS, from
  ``scan_in[6]`` into ``u_engine3`` in the functional mode (release
  1.0's clean-top read +7.7 ps on its worst path); hold +5.5 ps at FF
  inside ``u_engine0`` (``u_feed_rx`` into a bank SRAM's write data,
  the figure of release 1.0), +25.0 ps at SS; every crossing between
  the levels passes.
- ``make signoff-top`` ended at 16:27 with status 2, from the
  banned-cell row alone. The top's kit ECO (``make eco-kit-top``)
  started in clone A at 16:27, after it.

So the frozen top of 1.0.1 builds from an empty folder and meets its
sign-off aims on a run whose only failed check is the comparison with
release 1.0's records. The run that declares the release is still the
one ``make signoff`` with ``--record`` over all four configurations.

Kit ECO of the 1.0.1 top
------------------------

``make eco-kit-top`` in clone A from 16:27 (8 threads):

- the frozen top at the new capacitance: setup +30.2 ps at SS (+33.5 at
  the kit's), hold +7.2 ps at FF (+8.2);
- the ECO stage, 16:30 to 17:36: 4,430 ``FILLERxp5`` removed, 6,611
  cells shifted into their one-site gaps (474 on a clock net), no cell
  resized, 6 BUFx2 added for hold, all 53,584 signal nets routed again.
  Extracted: setup +28.4 ps at SS, hold +1.5 ps at FF, under the hold
  loop's +7 ps target, so the kit ECO's hold loop follows (first pass at
  its 10 ps margin), running when this section was written (17:38).

