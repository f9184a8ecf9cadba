.. ---------------------------------------------------------------
.. cts_repeat.rst  Repeatability of the top's clock tree and route stages
.. ---------------------------------------------------------------

===============================================================
Run record: cts-repeat, the top's stages run twice on one input
===============================================================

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

The differences, as written in the DEF of runs A and B, and of E and F:

.. code-block:: text

   A  - hold17552 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 122094 44820 ) FN ;
   B  - hold17552 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 122094 44820 ) N ;
   A  - hold18443 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 117072 96120 ) N ;
   B  - hold18443 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 117072 96120 ) FN ;

   E  - delaybuf_21_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 190026 111780 ) FN ;
   F  - delaybuf_21_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 190026 111780 ) N ;
   E  - delaybuf_30_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 151524 91800 ) FN ;
   F  - delaybuf_30_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 151524 91800 ) N ;
   E  - hold18331 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 149634 95580 ) FN ;
   F  - hold18331 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 149634 95580 ) N ;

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
the fresh-session mirroring above. ``make groute-top`` in the clean
clone of release 1.0.1 (commit ``7135f41``, record clean_rebuild_1_0_1),
whose placed database is identical to that of release 1.0's clean clone,
gave a third ``4_cts.odb`` whose DEF is identical to G's. Its global
route then read setup -32.57 ps and hold -20.90 ps after repair, the
figures of the frozen build of release 1.0 (-32.6 and -20.9 ps) and of
the stopped rebuild (-32.5 and -20.9 ps), where release 1.0's clean
clone, with its other mirroring, read -32.8 and -18.4 ps.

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

The detailed route stage was started again from the clean clone's
global route database, at 8 threads, for comparison with the clean
clone's own ``5_2_route.odb`` from the same database. It was stopped in
its first pass to free memory for the hold loop trial (record
closure_trials).

Two other databases answer the question. The working checkout's build
folder still holds the frozen build of 2026-12-25 (run top-route-2,
detailed route at 8 threads). Its global route database writes a DEF
identical to that of the clean clone of release 1.0.1 (record
clean_rebuild_1_0_1), and so does its detailed route database: two
detailed routes, two days apart, from identical global route databases,
gave identical DEF. The clean clone's ECO stage read the routed top at
setup -19.4 ps and hold -28.0 ps, the figures of top-route-2.

The frozen build's clock tree database differs from the 1.0.1 clone's
in the orientation of four hold buffers (``hold16880``, ``hold17552``,
``hold18331``, ``hold18443``). After the global route stage, with its
repairs and ``detailed_placement``, those four have the same orientation
in both builds (in the 1.0.1 clone it turns ``hold17552`` and ``hold18443``
from FN to N), so the two global routes agree. Release 1.0's clean clone,
whose mirroring flipped other cells, read -32.8 ps and -18.4 ps at
global route against -32.6 and -20.9 here.
