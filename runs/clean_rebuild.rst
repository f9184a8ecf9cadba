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
Its detailed route, ECO stages and sign-off were not run: a top detailed
route needs about 25 GB and the sign-off runs of the kit ECO had the
machine. The clean clone keeps its stages, and a later ``make signoff``
in it resumes at the top's detailed route.
