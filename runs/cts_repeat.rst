.. ---------------------------------------------------------------
.. cts_repeat.rst  Repeatability of the top's clock tree and route stages
.. ---------------------------------------------------------------

============================================================
Run record: cts-repeat, the top's stages run twice on one input
============================================================

Setup
=====

Every run below starts from a database of the clean clone of release
1.0 (record clean_rebuild) and runs in a folder of its own, at the
thread count that the makefile pins for the stage (3 for the clock
tree stage, 8 for the detailed route), on 2026-12-26. Outputs are
compared as the DEF that each database writes.

Clock tree stage
================

The stage's script of release 1.0 was run with a DEF written after each
of its steps (a copy of the script that only adds those writes), twice
(runs A and B) from the clean clone's placed database, then three times
more: once writing its database before mirroring too (C), and twice
under ``setarch -R``, without address space randomisation (E and F).

==============================================  ==================================
Step                                            A against B
==============================================  ==================================
``clock_tree_synthesis``                        identical
SRAM clock buffers and ``detailed_placement``   identical
``repair_timing -setup``                        identical
``repair_timing -hold``                         identical
``detailed_placement``                          identical
``optimize_mirroring``                          2 cells differ in orientation
==============================================  ==================================

The DEF before mirroring was identical in all five runs. After it, any
two of the five differ in 1 to 6 cells, each a clock delay buffer or a
hold buffer that takes N in one run and FN in the other; E and F, both
without address space randomisation, differ in 3. Mirroring alone in a
fresh session, on run C's database written before it or on a DEF of the
same state, gave the same result in six runs at 1 and at 3 threads
(HPWL 403,443 to 398,530 um), which differs from every in-session
result in 1 to 6 cells.

So the step itself repeats on a given database; what it does not repeat
is the state that the session's earlier steps leave behind (the
multi-threaded repairs among them). The tool's source is not on this
machine, so the order that the step takes from that state was not read.

Fix: the stage now writes its legalized database before mirroring
(``4_1_cts_legal.odb``), and a second session (``flow/rxe_top/
cts_mirror.tcl``) mirrors it and writes the stage's reports and
``4_cts.odb``. Run twice (G and H) from the same placed database with
the committed scripts: the legalized databases are identical byte for
byte, and the DEF of the two ``4_cts.odb`` is identical, and equal to
the fresh-session mirroring above.

The partition's clock tree stage and both levels' placement stages
also mirror in the session of their repairs; each of them has repeated
exactly in every rebuild (records clean_rebuild and rebuild-1.0), and
they were left as they are.

Global route
============

The global route stage repeated on one tree in the clean rebuild (record
clean_rebuild, section Top): the same DEF and log.

Detailed route
==============

The detailed route stage was run again from the clean clone's global
route database, at 8 threads, for comparison with the clean clone's own
``5_2_route.odb`` from the same database.
