.. ---------------------------------------------------------------
.. staging_descriptors.rst  Staged packets per engine
.. ---------------------------------------------------------------

====================================================
Run record: staged packets and runs of short packets
====================================================

Staging had 16 descriptors per engine and kept four back for the beats
in flight, so an engine took 12 or 13 packets however short they were.
Runs of 64-byte packets to one engine then filled its descriptors long
before its 4 KB, ``in_tready`` fell for every flow and the other engines
ran dry. The ``staging`` run of the top bench holds the rate of the
*Bukavu-RXE design specification*, section 2.1, to runs of 24 packets of
64 bytes per engine in turn (byte totals within 1,536 bytes), and then
offers one engine 3,840 bytes while paused, with packets of 64, 128, 256
and 768 bytes, and clears the pause only once every beat is taken. On the
RTL before the change it read::

  FIGURE short_packet_mbytes_per_s 1924
  BENCH FAIL staging: short_packet_mbytes_per_s is 1924 MB/s, below 3600
  (stim line 7403, clk cycle 58693)

A copy of the run with its fills ahead of the rate check, generated and
run outside the repository on the same RTL, stopped at the 14th packet
of 64 bytes::

  BENCH FAIL staging: beat of flow 0 not accepted within 20000 cycles
  (stim line 161, clk cycle 23887)

Staging now lists 64 packets per engine (section 4.4 of the design
specification). The distributor picks from the eight oldest, and the
other 56 wait in a backlog that keeps 16 bits a packet on a clock gate of
its own per entry. A direct enlargement to 64 pick entries was not
tried, because 16 of them had already cost 15,697 cells in staging and
4,731 in the distributor. The backlog took three forms before it fitted
the top's ceiling of 42,000 synthesized cells (1.5 times the planned
28,000), each synthesized by ``make synth-top``. The 15-bit form kept the
end row modulo 128 and rebuilt it from the start, and that adder, with
the adder of the reservation count after the late reserve, left the
placed top at -154 ps (reservation count) and -48 ps (window end
pointer) at SS. The reservation count now takes a count made ahead, and
the entry keeps the whole end pointer.

===========================================  ==============  =============
Form of the 56-entry backlog                 Top cells       Staging cells
===========================================  ==============  =============
none, 16 pick entries (before)               38,428          15,697
none, 8 pick entries (cell count only)       31,551          --
16 bits, enable per flop, indexed read       52,760          31,363
16 bits, gate per entry, indexed read        44,440          22,565
15 bits, gate per entry, shifted to entry 0  44,610          22,811
15 bits, gate per entry, AND-OR read         39,896          18,074
16 bits, gate per entry, AND-OR read         40,591          18,767
===========================================  ==============  =============

Every top run passes on the new staging with the figures below (Verilator
5, ``+period_ns=1.111``). The other runs print no rate; their cycle
counts are in the section Cycles of the other runs.

==================================  ========  ========
Figure (top bench)                  Before    After
==================================  ========  ========
staging, MB/s (bar 3,600)           1,924     3,600
staging, 3,840 bytes while paused   refused   taken
workload, MB/s (bar 3,600)          3,600     3,600
short_packets, MB/s (bar 3,600)     3,600     3,600
random_order, MB/s (no bar)         3,053     3,053
unbalanced, MB/s (no bar)           1,315     1,315
==================================  ========  ========

A probe bench that counted the beats taken while paused until
``in_tready`` stayed low read 848, 1,616, 3,152 and 3,920 bytes with
packets of 64, 128, 256 and 1,024 bytes before the change and 3,920 bytes
at every size after it: ``in_tready`` falls once an engine holds more than
120 rows, and four beats then still reach staging. The interface
specification, section 7.2, gives that bound as 3,840 bytes and at most
five beats more. The project's bench checks the 3,840 bytes only, because
the upper bound needs a count of beats that it does not keep.

The eight pick entries change which younger packets the distributor can
see while the oldest packet's context is parked. No run holds a rate with
matches to a bar; the cycle counts below are the only measure of it.

Cycles of the other runs
------------------------

The same locked bench and vectors (commit ``8839001``) were built with
Verilator 5 on the RTL before the change (commit ``0c357c0``, 16 pick
entries and no backlog) and on the current RTL, and every run was
started with ``+period_ns=1.111``. The ``FIGURE cycles`` line of each run
is given below; workload, random_order, backpressure, tables, errors,
core_reset and apb_reset print the same count on both.

=============  ========  ========  ==============================
Run            Before    After     Content
=============  ========  ========  ==============================
dense          26,029    26,209    dense matches, +0.7%
context_order  5,597     5,687     parked contexts, +1.6%
short_packets  14,814    14,886    65-byte packets, +0.5%
reset_min      67,226    65,804    resets at their minimum, -2.1%
=============  ========  ========  ==============================

The runs with matches take up to 1.6% more cycles, and the match-free
short_packets 0.5% more. The cause of each difference was not traced;
the pick window and the backlog are the only changes. The count of a run
includes its loads and register accesses, so it is not a rate, and
short_packets holds its 3,600 MB/s bar on both.

Placement of the top
====================

The top was placed from a clean clone at commit ``b1667bf`` (the 16-bit
form), with the partition of the same clean build, by ``make place-top``
at its pinned three threads. The flow's own estimate at SS after
detailed placement, before any timing repair, is given below beside
release 1.0's placed top (run top-place-4) and the 15-bit form, placed
the same way at commit ``4593639``.

=====================  =============  =============  =============
Placed top at SS       top-place-4    15-bit form    16-bit form
=====================  =============  =============  =============
worst setup slack      +14.9 ps       -154.0 ps      +7.0 ps
total negative slack   0              -2,097.5 ps    0
worst hold slack, FF   -8.9 ps        -10.1 ps       -9.7 ps
=====================  =============  =============  =============

The worst path of the 16-bit form runs from the backlog head pointer
through the AND-OR read into the end pointer of a pick entry
(``u_staging/end_q[1][69]``, +7.0 ps), ahead of the clock tree stage's
setup repair. That placed top holds 40,826 cells, 19,278 of them in
staging.

Mutants
=======

The sign-off command's mutant check on the new RTL (``signoff run
signoff/rxe_top.toml --only lock,design,bench,coverage,mutants``) caught
25 of 30 in its draw of all logic (83.3%, against 85%) and 85% of its
control draw; release 1.0's RTL gave 26 of 30. Lines and branches stay
at 99.2% and 98.3%. Two survivors are in the new staging logic:

- survivor 1 holds the move of the oldest backlog entry into the pick
  window for one cycle when a packet's first row arrives while the
  backlog holds one entry. The entry moves in the next cycle, with the
  same start and end, behind seven older pick entries;
- survivor 90 (control draw) tests another pick slot than the tail for
  room. A pick slot is taken at the tail only, so the window is full
  exactly when the tail slot is taken; when another slot is taken and
  the tail is free, the packet goes to the backlog and moves into the
  tail slot one cycle later.

Both change only the cycle in which a descriptor reaches the window. The
bench compares words, records and rates, and the rate is not lowered by
one cycle behind seven older pick entries, so neither is shown at the
pins. The other four survivors of the draw of all logic are those that
*Bukavu-RXE testbenches*, section 6, explains. The shortfall is listed
in ``signoff/pending``; the top cannot give SIGNOFF PASS while it stands.

Clock tree and global route of the top
======================================

``make final-top`` went on from that placed top at the pinned thread
counts. The stage figures, each the stage's own report at SS for setup
and at FF for hold, stand beside release 1.0's run top-cts-3 below.

============================  ==================  ==================
Stage                         top-cts-3           16-bit form
============================  ==================  ==================
tree, before repair           -99.4 / -102.0 ps   -58.9 / -252.6 ps
tree, after repair            +3.6 / +5.9 ps      +2.5 / +5.5 ps
global route, before repair   -77.9 / -1.1 ps     -94.1 / -1.6 ps
global route, after repair    -14.0 / +4.5 ps     -30.8 / -5.6 ps
cells after the tree          47,062              55,326
hold buffers                  6,529               12,867
============================  ==================  ==================

Global route had no overflow (M2 16.1%, M3 12.7%, M4 14.9% used). The
worst setup paths after it are again ``res_ready`` into the output
register (-30.8 ps, through hold buffers that the stage put on the
stem), and its total negative slack is -2,143 ps. The hold buffers
doubled: the 224 backlog entries are clocked through their own gates
and reach their flops about 60 ps before the plain flops beside them in
the scan chain (393 to 403 ps against 458 ps at FF), so the stage's hold
repair put BUFx2 chains on those scan paths (for example four in front
of ``u_staging/write_data_q[1]/SI`` from a backlog flop). A count on the
global route database found 11,453 buffers named by the hold repair, of
which 10,279 end on a scan input and 5,411 start at a backlog flop. The detailed
route was started from this run, as in the 1.0.1 rebuild, whose global
route read -32.5 ps of setup and -20.9 ps of hold before its ECO stage
and hold loop closed it.

Scan order behind clock gates
=============================

The top's scan stitch orders its flops along a snake through 10 um bands,
and crossed the backlog's gated flops freely: on the placed top, 4,387
of its 9,417 scan paths joined flops on different clock nets. The stitch
now keeps the flops behind one clock gate together, from where the snake
meets the first of them (commit ``a68aeab``), which leaves 642 such
paths. A second build of the top from the same placed database (the
synthesis, floorplan and global placement reused by their hashes, at
commit ``a68aeab``) gave at its clock tree stage:

============================  ==================  ==================
Clock tree stage              snake order         gate groups kept
============================  ==================  ==================
before repair, setup / hold   -58.9 / -252.6 ps   -58.9 / -252.7 ps
after repair, setup / hold    +2.5 / +5.5 ps      -2.3 / -115.3 ps
cells after the tree          55,326              47,778
hold buffers                  12,144              4,588
============================  ==================  ==================

With the gate groups kept, the stage's hold repair stopped with RSZ-0064
(unable to repair all hold checks within margin) and left -115.3 ps at
FF on the scan path from ``u_ingress/flow_q[0]`` into the ingress port
register ``u_ingress/port_last``, whose clock arrives 215 ps after that
of the flop before it in the new order.

The second build's global route (the flow's own figures at SS and FF):

============================  ==================  ==================
Global route                  snake order         gate groups kept
============================  ==================  ==================
before repair, setup / hold   -94.1 / -1.6 ps     -198.9 / -129.7 ps
after repair, setup / hold    -30.8 / -5.6 ps     -215.5 / +5.1 ps
total negative setup slack    -2,143 ps           -774 ps
hold buffers                  12,867              5,287
============================  ==================  ==================

Global route had no overflow in either build. The second build's worst
setup path is the wire from ``scan_in[6]`` into ``u_engine3``'s
``scan_in[0]`` (673 ps of slew at the partition pin), then -37.8 ps and
about -22 ps on the port registers. The flow put its repeater on that
wire only in the hold stage, after the ECO stage, whose extraction floor
of -30 ps would have stopped the build first. The ECO stage now puts the
repeater in (commit ``7b0d3a4``), and the hold stage finds it by its
connection. The first build, with its 12,867 hold buffers, was still in
the first iteration of its detailed route after 55 minutes and was
stopped; the second build's detailed route started from this global
route.

``runs/rxe_top_staging_placed.png`` is the placed top of the second
build, drawn by ``flow/common/layout_picture.py`` from a DEF written out
of its ``3_3_placed.odb``, beside ``runs/rxe_top_placed.png`` (top-place-4):
the backlog's flops spread around the west staging macro of the hub.

The second build's detailed route (``make final-top`` at commit
``7b0d3a4``, eight threads) was started again from its global route
database: 19,792 violations after iteration 0 (about 60 minutes, the
same count as the first start), 4,270 after iteration 1 (60 minutes),
and 3,555 at half of iteration 2 (60 minutes more, 26 GB), when it was
stopped as not converging. Release 1.0.1's top routed to 0 violations in
84 minutes. A second start at 14 threads with ``-droute_end_iter 1``
outside the build, to write the violation map, gave the same counts
(19,792 and 4,270). Binned by 15 um, its 4,270 violations after
iteration 1 lie in 95 bins, and the ten worst bins are all in the hub at
the staging macros, led by 464 in the bin at x 45, y 105 um. They are
end-of-line keep-out (1,720), metal spacing (1,097) and shorts (453),
mainly on M2 (2,002) and M3 (1,311), and in those bins the nets most
often named after ``u_staging`` cells are the gated clock trees of the
backlog (``clknet_0_u_staging...`` and ``clknet_1_*_leaf_u_staging...``),
a root and two leaf buffers for each of the 224 gates of 16 flops. The
next hot spots are the result merge (x 240 to 285, y 180, up to 109 a
bin) and the APB registers and counters (x 75 to 90, y 45, up to 58).

A count of signal pins in 15 um bins of the global route database
(outside the build) found the densest bins in the hub: up to 3,480 pins
and 68% cell area in a bin at ``u_counters`` and ``u_apb_regs``, up to
3,425 pins at ``u_staging`` and ``u_distributor``, and 73% to 83% cell
area in the bins at the west staging macro, where the clock buffers of
the backlog's gated clocks sit. The median bin holds 38 pins. Which bins
hold the violations was not measured.

The ECO stage and the frozen top's hold pass each route every signal net
again, so at this pace the frozen top needs three full detailed routes
of three hours or more. The ECO stage, the hold loop, the threshold swap
and the sign-off of the top of the current RTL, and its kit ECO, have
not run.

Current packet per context
==========================

The eight pick entries broke the rule of the *Bukavu-RXE design
specification*, section 1.2. When the eight oldest packets of an engine
belonged to a context parked on a match, a younger packet of another
context sat in the backlog, out of the distributor's sight, until the
parked context resumed. Staging now lists the 64 packets of an engine
in one circular list, 16 bits an entry on a gate of its own, and each
context has one current packet with its read pointer (section 4.4 of
the design specification). The distributor picks among the four current
packets by their age in the list, so any staged packet of a context
without a current packet can be sent.

The ``context_order`` run gained a measured segment for it: bursts on
two flows of each engine, a packet of 500 to 600 bytes whose ``M``
parks its flow on a reverse walk of 512 bytes, then 8 to 10 packets of
16 to 32 bytes of the same flow, the packets sent to the engines in
turn, with a bar of 2,650 MB/s on ``unbalanced_mbytes_per_s``. The same
vectors were run on three RTL versions (Verilator 5,
``+period_ns=1.111``).

===================================  ==========  ==========================
RTL                                  MB/s        Result
===================================  ==========  ==========================
``0c357c0``, 16 pick entries         3,235       BENCH PASS
``1e10637``, 8 pick entries          2,141       BENCH FAIL, below 2,650
``daa2e37``, current packets         3,380       BENCH PASS, 25,732 cycles
===================================  ==========  ==========================

The other runs were built from the same vectors on ``1e10637`` and on
``daa2e37``. The rates of ``workload``, ``short_packets`` and
``staging`` stay at 3,600 MB/s, and ``staging`` still takes 3,840 bytes
into one engine while paused. ``random_order`` reads 3,047 and 1,313
MB/s against 3,053 and 1,315. The cycle counts that changed are given
below; ``random_order``, ``short_packets`` and ``backpressure`` are
equal.

=============  ============  ============
Run            ``1e10637``   ``daa2e37``
=============  ============  ============
workload       25,390        25,219
dense          26,209        25,741
tables         10,133        10,142
errors         21,250        21,259
core_reset     15,210        15,219
apb_reset      4,994         5,012
reset_min      65,804        65,876
staging        54,364        54,436
=============  ============  ============

The runs with resets and register traffic take 9 to 72 cycles more and
the runs with traffic alone up to 468 fewer. The cause of each
difference was not traced; a packet now passes through the list port,
two to three cycles, before it becomes current. This form synthesized
to 44,939 cells (``make synth-top``), 41,469 counted by the size check
against its ceiling of 42,000, with 23,357 in staging and 3,038 in the
distributor, against 18,767 and 3,382 with the backlog.

The first placement of this form (``make place-top`` in a clone at
``daa2e37``) read -227.7 ps at SS before any repair, with TNS -8,054.9
ps. The five worst paths ran from ``u_staging/current_q`` through the
search for the oldest loadable entry, a find-first over all 64 entries
from the head, into ``port_index_q``::

  Startpoint: u_staging/current_q[3][1]$_SDFFCE_PP0P_
  Endpoint: u_staging/port_index_q[3][4]$_DFFE_PP_
                            1283.0   data arrival time
                            -227.7   slack (VIOLATED)

Commit ``78adfc8`` replaces that search with a sweep of eight entries a
cycle in age order from the head (section 4.4 of the design
specification). A context whose waiting entry the sweep passes over is
skipped to the end of the sweep, which keeps each context's packets in
arrival order. An assertion in staging checks that order at every load.
With the skip removed from a copy of the RTL outside the repository, it
failed in the ``dense``, ``context_order`` and ``staging`` runs
(``staging: packet made current ahead of an older one of its
context``). With the sweep every run passes, ``context_order`` still
reads 3,380 MB/s and ``random_order`` 3,049 and 1,307, and the cycle
counts move by at most 72 from those above. The top synthesizes to
43,546 cells, 40,033 counted, with 21,868 in staging.

Each commit was placed by ``make place-top`` in a clean clone whose
``build/`` held only links to the partition of the earlier clean build.
The flow's estimate at SS after detailed placement, before any repair,
is given below.

=============  ===============  ==============  =========  ===============================
Commit         Worst slack      TNS             Endpoints  Worst group
=============  ===============  ==============  =========  ===============================
``daa2e37``    -227.7 ps        -8,054.9 ps     --         list search into ``port_index_q``
``78adfc8``    -253.7 ps        -10,603.3 ps    172        ``reserved_q``, then the
                                                           distributor's stall count
``b4fcabb``    -140.7 ps        -4,332.7 ps     49         ``alloc_row_q``, ``assembly_q``
``aaf3ef7``    -32.6 ps         -36.2 ps        --         ``reserved_q``, ``older_q``
=============  ===============  ==============  =========  ===============================

Commit ``b4fcabb`` takes the reserve from a compare of the beat's count
with the open row's free bytes, lets the row count select a sum made
ahead, and keeps the age order of the current packets in flops, set at
each load, so that the distributor no longer subtracts and compares
ages. Commit ``aaf3ef7`` takes the full-row and complete-row flags and
the byte selects of the row assembly from compares of the beat's count
with values of the fill register alone. The identities were checked
for every fill from 0 to 31 and count from 0 to 16 by a short script
outside the repository. Every top run gives the same cycle counts on
``78adfc8``, ``b4fcabb`` and ``aaf3ef7``. The top at ``aaf3ef7``
synthesizes to 44,198 cells, 40,515 counted by the size check, with
22,843 in staging and 2,561 in the distributor.

The sign-off command's function checks (``signoff run
signoff/rxe_top.toml --only lock,design,bench,coverage,mutants``) were
run on ``daa2e37``, ``78adfc8`` and ``aaf3ef7`` with the same draw
results.
They pass the lock, design, bench and coverage checks. The mutant draw
catches 26 of 30 in all logic (86.7%) and 90% of the control draw. Its
survivors 10, 11, 17 and 18 (context store, ``stat_idle``, counter step,
APB reset synchronizer) and 97 and 106 of the control draw are the
survivors that the *Bukavu-RXE testbenches*, section 6, lists as top 9,
10, 16, 17, 95 and 104, renumbered because the draw changed with the
design. None lies in staging or the distributor, so the pending row of
the top's mutant bar was removed. On ``daa2e37`` the mutant check failed
only on that row, which no longer covered a failure, and on the later
commits it passes.

Layout of the current packets
=============================

The violation map of the second build (section Placement of the top)
led to a change in the top's clock tree stage (commit ``593ebd7``). A
clock gate that drives 24 flops or fewer and nothing else is swapped to
``ICGx5_ASAP7_75t_L`` and left out of the clock tree synthesis, so it
drives its flops itself. On the second build's placement, outside the
build, the change gave the figures below against that build's own
stages.

=======================================  ==============  ==============
Second build (``7b0d3a4``)               Trees per gate  Gates drive
=======================================  ==============  ==============
clock cells (buffers, loads, delays)     2,340           1,614
clock cells in the hub                   2,117           1,391
worst setup after global route           -215.5 ps       -48.2 ps
worst TT clock slew at a flop            39.4 ps         56.5 ps
iteration 0 of the detailed route        19,792          16,427
time of iteration 0                      53 minutes      28 minutes
=======================================  ==============  ==============

Iteration 0 still ends with most violations in the hub, mainly M2
end-of-line keep-out and pin access on signal nets, so the gates were
only part of the cause. The 56.5 ps slew leaves 3.5 ps to the sign-off
bar at the typical corner.

Three clean clones then took the current RTL to global route with the
clock tree change, each with ``build/`` linked to the partition of the
earlier clean build. The clone at ``b4fcabb`` and a copy of it with a
placement padding of one site on each side of every cell (not in the
flow) were taken to global route as a check of the hub's density, and
the clone at ``aaf3ef7`` is the build of record. Pins and cell area were
counted in 15 um bins of each global route database by a script outside
the repository.

==================================  ============  ============  ============
Global route at SS                  ``b4fcabb``   padded        ``aaf3ef7``
==================================  ============  ============  ============
overflow                            0             0             0
usage                               10.71%        --            10.34%
worst setup after repair            -34.2 ps      -1.8 ps       -0.06 ps
worst hold after repair             +1.5 ps       -11.7 ps      -23.6 ps
hold buffers and cells              4,918         5,438         6,959
most signal pins in a bin           3,375         3,031         4,085
highest cell area in a bin          65%           60%           78%
==================================  ============  ============  ============

The worst hold at ``aaf3ef7`` is ``res_ready`` into
``u_result_merge/credit_return_q``, whose stem the flow keeps out of
hold repair; the hold loop after the detailed route takes it. Its
densest bin (x 105 to 120, y 135 um) holds 797 hold buffers, chains that
end at 79 input pins of ``u_staging/u_sram0``. A timing run on its
clock tree database at FF, outside the build, shows why. The SRAM's own
clock buffer (``clkbuf_sram_1``), which the stage places beside the
clock pin and drives from the parent of the nearest ungated register
leaf, takes 152.5 ps, so the SRAM's clock arrives at 665.1 ps against
458.8 ps at ``write_data_q``, and its data pins start 65.7 ps short of
hold::

  152.49  662.01 ^ clkbuf_sram_1/Y (BUFx8_ASAP7_75t_L)
    3.04  665.05 ^ u_staging/u_sram0/u_macro/clk (fakeram7_256x256)
          -65.69   slack (VIOLATED)

The buffer sits at x 106.7, y 172.3 um and hangs on
``clknet_6_33__leaf_clk_regs``, whose driver is at x 190.6, y 136.3 um,
120 um of wire away. In the ``b4fcabb`` build the same buffer hangs on
a net whose driver is 42 um away. The stage picks the parent by the
nearest register leaf and never looks at where the parent's driver is.
That choice is left as it is for now; the hold buffers it costs are in
the database being routed.

Iteration 0 of the detailed route of the ``b4fcabb`` build was run
outside the build at eight threads and stopped at 70%, to free the
memory for the build of record, with 8,971 violations. At the same
point the second build had 11,469, and its copy with the gate change
8,786.

``runs/rxe_top_current_placed.png`` is the global route database of
``aaf3ef7``, drawn by ``flow/common/layout_picture.py`` from a DEF
written out of it. Its detailed route (``make
build/rxe_top/5_2_route.odb``, eight threads) was started from
that database. The counts after each iteration are given below,
beside the second build's.

=========  =================================  ======================
Iteration  Second build (``7b0d3a4``)         ``aaf3ef7``
=========  =================================  ======================
0          19,792, about 60 minutes           16,858, 33.6 minutes
1          4,270, about 60 minutes            2,333, 39.7 minutes
2          3,555 at half, after 60 minutes    1,566, 19.4 minutes
3          stopped                            36
4 to 6     --                                 2, 2, 0
=========  =================================  ======================

The route of ``aaf3ef7`` ended with no violation after 103.8 minutes, a
peak of 24.9 GB, and no antenna violation on its nets or pins::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 12:04:21, elapsed time = 01:43:49, memory = 19359.80 (MB), peak = 24888.24 (MB)
  [INFO ANT-0002] Found 0 net violations.

``runs/rxe_top_current_routed.png`` draws its ``5_2_route.odb`` in the
same way. Its ECO stage (``make build/rxe_top/5_3_eco.odb``, ten
threads) was started next and stopped with the machine. Run again at
eight threads, it removed 176 surplus buffers, added 1,402 buffers and
resized 403 cells, routed all 55,208 signal nets again in one detailed
route (97.8 minutes, peak 27.7 GB) and read on its extraction::

                                setup WNS  setup TNS   hold WNS   hold TNS
  routed (ps)                       -73.2    -2941.3      -40.4    -1678.8
  clock branch (ps)                -110.2   -20737.6      -40.4    -1573.6
  after the ECO (ps)                 -1.9       -2.8      -75.6     -468.9

The setup misses before the ECO are port paths into ``u_ingress`` and
from ``res_ready``, whose budgets follow the clock tree. The hold misses
after it are all from ``res_ready`` into ``u_result_merge``
(``credit_return_q`` at -75.6 ps, the slot count, ``out_valid_q`` and
the record register), the stem that the ECO keeps out of its repair and
that the hold stage's chains take. The hold loop, threshold swap,
finish, sign-off and kit ECO of this top were not run, because the RTL
changed again (run record staging_order) and the machine went to the
new top.
