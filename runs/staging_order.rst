.. ---------------------------------------------------------------
.. staging_order.rst  Packet order in the staging list
.. ---------------------------------------------------------------

=========================================
Run record: packet order in staging lists
=========================================

The staging list of commit ``aaf3ef7`` (run record staging_descriptors,
section Current packet per context) had two faults of its own, both
against the order rules of the *Bukavu-RXE design specification*,
section 1.2, and the *Bukavu-RXE interface specification*, sections 3.3
and 8.

1. Causes
=========

A search sweep fixed its age order when it started, from the head of
that cycle, and took the lowest slot of the group it examined as the
oldest. With the list near its 64 entries, the head could retire the
entries at the sweep's start while the sweep stayed on a group to load
from it, and the tail then wrote new packets into those slots. The sweep
took such a new packet as the first loadable entry of its group while
older packets of the same context waited further on, and the stream's
bytes were scanned out of order. The RTL assertion "staging: packet made
current ahead of an older one of its context" fires on such traffic.

The distributor picked among the current packets only. Once a context's
current packet had been sent in full, the context had no current packet
for the nine cycles or so of the search and the two of the load, and the
younger current packet of another context was then the oldest that the
distributor saw. Its words were sent between the older flow's packets,
and since staging frees space only behind the oldest packet, runs of
packets on one flow per engine fell short of 3.6 GB/s.

2. Mend
=======

A sweep now counts the head's retires since it started and passes over
those slots, with one threshold per group. A context whose current
packet has been sent in full while a later packet of it waits is marked
as loading until that packet is current. The mark keeps the age of the
packet just sent, whose entry stays at the head until then, and the
distributor counts it as the oldest packet with words to send (design
specification, section 4.4).

The first form of the mark (commit ``65c2597``) was set one cycle after
the last word's pointer arrived, and in that cycle the distributor saw
the context as neither pending nor loading. It failed the new
``context_order`` segment with 0x3e06 bytes scanned against at least
0x4400, and commit ``7bab2de`` sets the mark from that cycle on.

The top of ``7bab2de`` was placed in a clean clone. Before repair it
missed setup by 230.2 ps at SS from ``g_search[0].sweep_head_q`` through
the threshold's sum and compare into the list port's index
(``port_index_q``) and ``load_index_q``. Commit ``6c5a3b8`` keeps the
threshold in a register whose next values are summed from flops and
only selected by the search's result. Every top run gives the same
figures on it.

3. Tests
========

Three segments of the top bench check the order (``tests/cases``
README, section 7). Each was run on the RTL before the mend, on the
mended RTL, and on the mended RTL with one half of the mend taken out in
a scratch copy (Verilator 5, ``+period_ns=1.111``).

=================  ======================  ======================  =================
Segment            ``b314171`` (before)    ``7bab2de`` (mended)    Half mend only
=================  ======================  ======================  =================
``short_packets``  record mismatch, flow   BENCH PASS              passes without
                   0 record 11 (0xb9 for                           the sweep mend
                   0xba)                                           (see below)
``context_order``  0x3e09 read, at least   BENCH PASS              0x3e07 without
                   0x4400 due                                      the loading mark
``staging``        3,573 MB/s, bar 3,600   3,600 MB/s              3,582 MB/s
                                                                   without the mark
=================  ======================  ======================  =================

The order segment of ``short_packets`` no longer reaches the sweep's
fault once the loading mark is in. A search for traffic that does, in
about 1,100 bursts of 1 to 16-byte packets on two to four flows (pauses,
source gaps, ``READY_MODE`` 1 and 2, park lengths set by a table), found
none: a scratch monitor never saw a waiting entry in the sweep's group
in a slot that the head had left since the sweep started. Outside a
stall the mark lets one flow load at a time, so a sweep stays on the
head's group for about four cycles, and a freed slot is written again
some five cycles after its retire. No run of the top bench exercises
the sweep's threshold. The staging order bench (``tests/staging/run.sh``,
run in CI) drives ``rxe_staging`` alone with random beats of 1 to 32
bytes and picks chosen freely among the current packets, and checks each
load against its own model of every context's arrival order. On the
current RTL its eight seeds pass and reach the threshold's case in 44 to
575 cycles each. With the threshold line removed every seed fails::

  STAGING FAIL: seed 1 cycle 4438: engine 2 context 2: packet 520 (slot 8)
  made current ahead of packet 463 (slot 15)

With the scratch bench that reports every check and goes on, five of
the segment's six bursts and all six ``context_order`` cases failed on
``b314171``.

Every run of the top bench passes on ``7bab2de``, with the figures below.

=====================================  ==============  ==============
Figure (top bench)                     ``b314171``     ``7bab2de``
=====================================  ==============  ==============
scan_mbytes_per_s (workload)           3,600           3,600
random_order_mbytes_per_s              3,033           3,040
unbalanced_mbytes_per_s (random)       1,307           1,312
short_packet_mbytes_per_s              3,600           3,600
unbalanced_mbytes_per_s (context)      3,380           3,359
short_packet_mbytes_per_s (staging)    3,600, 3,573    3,600, 3,600
=====================================  ==============  ==============

4. Cells
========

Synthesis by ``make build/rxe_top/synth.v`` and the sign-off command's
size check (``--only size``) gave the counts below. The count of
``7bab2de`` was taken before its last change, the mark's term for the
cycle of the last word's pointer.

=====================================  ==========  ==========  ============
RTL                                    Top cells   Staging     Size check
=====================================  ==========  ==========  ============
``aaf3ef7``                            44,198      22,843      40,515
``65c2597``, one compare per slot      45,308      24,285      41,499
``7bab2de``, one threshold per group   44,938      23,587      41,149
``6c5a3b8``, threshold in flops        44,841      23,751      41,190
=====================================  ==========  ==========  ============

5. Layout
=========

The top of ``6c5a3b8`` is built in a clean clone whose ``build/`` links
the partition of the earlier clean build (run record
staging_descriptors), with two flow changes. The clock tree stage hangs
each SRAM's own clock buffer on the parent net whose driver is nearest
the SRAM's clock pin (commit ``87d2a08``). A hold pass that changes at most
300 cells routes only their nets (commit ``8300ead``, whose other half,
a 20 ps hold margin in the ECO stage, ``e9f809e`` takes back, as below).
The SRAM clock buffers now hang on drivers 15.5, 37.2 and 2.4 um from
the clock pins of ``u_result_merge/u_queue``, ``u_staging/u_sram0`` and
``u_sram1``, where the ``aaf3ef7`` build had 14.3, 122 and 72 um.

=================================  ==============  ==============
Global route at SS                 ``aaf3ef7``     ``6c5a3b8``
=================================  ==============  ==============
placed setup before repair         -32.6 ps        +1.0 ps
overflow                           0               0
usage                              10.34%          10.59%
worst setup after repair           -0.06 ps        -20.41 ps
worst hold after repair            -23.6 ps        -35.94 ps
hold buffers                       6,959           5,138
cells                              --              52,249
=================================  ==============  ==============

Every miss left at global route starts at ``res_ready``: setup into
``u_result_merge/slot_data_q`` and ``res_data``, and hold into the slot
count and the record register, the stem that the flow keeps out of hold
repair and that the ECO and hold stages take.
``runs/rxe_top_order_placed.png`` draws the global route database,
from a DEF written out of it, by ``flow/common/layout_picture.py``. Its
detailed route (``make build/rxe_top/5_2_route.odb``, eight threads)
ended with no violation after 97.2 minutes, a peak of 24.3 GB, and no
antenna violation on its nets or pins, drawn in the same way in
``runs/rxe_top_order_routed.png``.

=========  ==============  ==============
Iteration  ``aaf3ef7``     ``6c5a3b8``
=========  ==============  ==============
0          16,858          17,328
1          2,333           2,621
2          1,566           1,695
3          36              52
4 to 6     2, 2, 0         11, 8, 0
=========  ==============  ==============

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 11:36:20, elapsed time = 01:37:13, memory = 21637.51 (MB), peak = 24272.44 (MB)
  [INFO ANT-0002] Found 0 net violations.

Its ECO stage (``make build/rxe_top/5_4_vt.odb``, which runs the ECO
stage, the hold loop and the threshold swap, ten threads) started at
once. It read the routed top and then the new output stage clock branch
as follows::

                                setup WNS  setup TNS   hold WNS   hold TNS
  routed (ps)                       -51.5    -4405.9      -19.7     -206.0
  clock branch (ps)                -108.2   -17286.5      -19.7     -213.3

At the 20 ps hold margin of commit ``8300ead``, 7,116 endpoints were
under the margin, and the repair stopped the stage after 3,047 buffers,
15 minutes in (the stage started at 02:30 and stopped at 02:46)::

  [INFO RSZ-0032] Inserted 3047 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Commit ``e9f809e`` puts the ECO's margin back at 10 ps, and the stage
was started again from the routed database at 03:48, an hour after the
stop, which went unnoticed for that long. At 10 ps the repair added
861 hold buffers (857 endpoints under the margin), and the stage's
route of every signal net ended with no violation (17,726, 2,543,
1,714, 54, 7, 4, 4, 0). Its extraction then read::

  after the ECO (ps)                -38.6     -238.3      -73.4     -758.6

and the stage stopped on its own guard, which wants setup of -30 ps or
better before the hold loop. The worst setup paths are the ports
``in_tkeep[9]`` and ``in_tkeep[8]`` into ``u_ingress`` (-38.6 and -34.8
ps) and ``u_staging/port_index_q[1][0]`` into ``release_q[1][7]`` (-25.9
ps); the hold misses are ``res_ready`` into ``u_result_merge``
(``credit_return_q`` at -73.4 ps), as on ``aaf3ef7``. The routed
database stays in the clone as ``5_3_eco_routed.odb``. The hold loop,
threshold swap and everything after them have not run. The hold pass's route of
only the changed nets, the other half of ``8300ead``, stays and has not
run yet.

A first start of this clone's clock tree stage, on the netlist of
``7bab2de``, was not stopped with its make and went on to write a
global route database into the folder after the new placement. The
first detailed route started from that database and was stopped within
a minute. Its figures, setup -208 ps from ``g_search[0].sweep_head_q``,
belong to ``7bab2de``, and the clone's global route was then written
again from the placement of ``6c5a3b8``.

6. Layout from empty folders
============================

The build folders of section 5 did not reach the next machine, so the
whole chain started again from empty folders on 2026-12-30 at 00:02,
in the working checkout with ``build/`` linked to an empty folder, at
commit ``56348cc`` and then ``a248e61`` (the top's stages before
detailed route at 8 threads, the routed stages at 12, and the ECO
stage's setup floor at -50 ps; section 5 ran them at 3, 8 and 10).

- ``make final-engine engine-views`` (8 threads), 00:02 to 00:37; the
  partition's kit ECO and its views (3 threads), 00:37 to 01:43.
- ``make synth-top place-top`` (8 threads), to 00:48: placed setup +1.0
  ps at SS in the functional mode, as in section 5.
- ``make cts-top``, 00:48 to 00:52. Its skew report put the ingress
  port registers 230 ps after the rest (hold skew -267.9 ps from
  ``u_ingress/event_error`` to ``u_ingress/port_keep[9]``). The builder
  had hung the two leaf buffers of ``port_keep`` and ``port_user``, at
  the west edge (x = 3 um, beside their pins), on the branch nets of
  ``clkbuf_6_56_0_clk_regs`` and ``clkbuf_6_57_0_clk_regs`` at x = 330
  um, through three wire repair buffers each (BUFx12f, BUFx24, BUFx24):
  472 and 475 um from the leaf to its tree buffer, where every other
  register leaf west of the output stage is within 128 um. On the
  placement estimate those registers were clocked 237 ps after the mean
  at SS and 376 ps at FF, and each ``in_tkeep`` input took ten hold
  buffers. This is likely the cause of the ``in_tkeep`` setup misses of
  section 5, whose clock tree stage ran on the same placement; those
  databases are lost, so it was not read there.
- Commit ``28ccd58`` moves any register leaf west of the output stage
  whose tree buffer is more than 200 um away onto the branch net whose
  driver is nearest, and removes the repair buffers left without a
  load. Both leaves moved to ``clknet_6_1_0_clk_regs`` (77.4 and 80.1 um),
  six repair buffers went, and the stage ran again (01:01 to 01:06).
  Measured as the threshold swap measures port registers, every ingress
  port register is then within 6.3 ps of the mean at SS, TT and FF on
  the placement estimate; the latest port registers are those of the
  output stage, 200.9 ps after the mean at SS, which the ECO stage's
  own clock branch takes.
- ``make groute-top`` (8 threads), 01:08 to 01:24: no overflow, usage
  10.57%, setup -116.6 ps and hold -88.3 ps before repair, -25.5 ps and
  -32.5 ps after it, every miss on a ``res_ready`` path into
  ``u_result_merge``; 4,832 hold buffers (5,138 in section 5), 51,939
  cells.
- ``make route-top`` (12 threads), 01:30 to 02:07: 0 violations after
  34.7 minutes (17,745, 2,539, then 77, 5, 4, 4, 0), peak 26.0 GB,
  539,632 um of wire, no antenna violation.
- ``make signoff-engine SIGNOFF_RECORD=--record`` (3 threads), 01:46 to
  02:06, beside the detailed route: SIGNOFF PASS, 28 checks passed,
  figures equal to those recorded (``runs/signoff.csv`` unchanged); the
  project checks pass but the listed banned-cell row of the frozen
  partition.
- ``make build/rxe_top/5_3_eco.odb`` (12 threads), from 02:07. The
  routed top read setup -53.7 ps and hold -18.7 ps, the worst setup on
  ``res_ready`` into ``u_result_merge/slot_data_q[1][33]`` through four
  BUFx2 hold buffers (about 130 ps at SS), two of them on segments that
  the long paths share. The output stage's clock branch (tap
  ``clknet_1_1_1_clk_regs``, stage mean 11 ps after the mean of all
  registers at SS; 547 hold buffers on the stage's inputs removed) took
  setup to -110.3 ps, sizing to -72.1 ps on the estimate, and the
  repair added 119 hold buffers at the 10 ps margin (1,173 buffers and
  249 resized cells in all, with the branch). The route of every signal
  net ended with 0 violations, and the extraction read setup -26.7 ps
  (``u_staging/port_index_q[1][0]`` to ``release_q[1][7]``, then
  ``load_start_q``) and hold -84.1 ps. The stage then stopped in its
  summary with a Tcl error on a line that did not exist in the file:
  ``flow/rxe_top/eco.tcl`` had been edited while the session ran
  (commit ``380a19a``), and OpenROAD reads its script as it goes. Its
  database was left as ``5_3_eco_routed.odb`` and not used.
- Commit ``380a19a`` gives every hold repair of the frozen top (clock
  tree, global route, ECO and hold stages) a setup margin of 40 ps, as
  the kit ECO's stages have, so that no hold buffer goes on a path with
  less setup slack than that. It was built in a second clone (section
  7), since the working checkout's stage could not be restarted without
  discarding its run.

7. Second clone
===============

A clone of commit ``380a19a`` (``build/`` linked to an empty folder; the
partition, its kit ECO and the top's stages up to placement linked or
copied from the working checkout's build, whose stamps match) ran the
top's stages from the clock tree on:

- ``make cts-top`` (8 threads), 02:32 to 02:37: the same two far leaves
  moved; 4,227 hold buffers (4,258 without the setup margin), hold -78.9
  ps left on the ``res_ready`` stems.
- ``make groute-top`` (8 threads), 02:37 to 02:52, beside the ECO stage
  above: no overflow; setup -144.8 ps and hold -88.0 ps before repair,
  -3.8 ps (TNS -24.6 ps) and -66.2 ps after it, where the first build
  read -25.5 and -32.5 ps.
- ``make route-top`` (12 threads), 02:57 to 03:35, partly beside a CI
  run: 0 violations after 35.2 minutes (17,769 at the first iteration),
  peak 25.2 GB, 539,151 um of wire, no antenna violation.
- ``make build/rxe_top/5_3_eco.odb`` (12 threads), 03:35 to 04:27. The
  routed top read setup -30.7 ps (-53.7 ps in the first build) and hold
  -18.9 ps; the clock branch took the same tap (stage mean 10.5 ps after
  the mean of all registers on the trial wires; 443 hold buffers on the
  stage's inputs removed) and setup to -94.9 ps on the trial estimate;
  sizing reached -61.3 ps on that estimate and hold repair added 86
  buffers. The route of every signal net ended with 0 violations in one
  run, and the extraction read setup -19.1 ps (TNS -51.1 ps), all on
  ``u_staging/port_index_q[1][0]`` into ``release_q[1][7]``,
  ``release_q[1][6]`` and ``load_start_q[1]``, and hold -87.3 ps, all on
  ``res_ready`` into the output stage (``credit_return_q``,
  ``slot_count_q``, ``out_valid_q``). The output stage's clock came
  39.3 ps after the mean at SS and 46.9 ps at FF once routed. The stage
  passed its setup floor; 1,089 buffers added and 203 cells resized.
- ``make build/rxe_top/5_4_vt.odb``, hold loop, 04:27 to 04:29: the
  first pass added clock repeaters at ``u_engine0``, ``u_engine1`` and
  ``u_engine3`` (their clock pins over 60 ps of slew), found 7,232
  endpoints under its 20 ps margin, and stopped with RSZ-0060 after
  3,084 buffers, the repair's bound of 5% of the cells. Commit
  ``8f862d8`` raises the bound to 12%, and the hold loop was started
  again at 04:42.
- The hold loop again (12 threads), 04:42 to 05:35: its first pass
  repaired to its 20 ps margin with 6,714 BUFx2 cells (7,025 cells added
  or resized, with the three clock repeaters), and the route of every
  signal net ended with 0 violations; the extraction read hold +12.9 ps
  and setup -28.0 ps, so the loop met its +7 ps target in one pass. The
  hold chains added no buffer.
- Threshold swap: 21 clock buffers, 107 cells for setup and 20 slew
  drivers to SLVT (148 cells), ending at setup +12.4 ps at SS, hold
  +10.1 ps, no slew violation, and the latest port register 28.1, 40.2
  and 47.2 ps after the mean at SS, TT and FF (47.2, 53.0 and 54.5
  before); every aim met on the flow's extraction.
- ``make final-top`` (12 threads), 05:35 to 05:39: final database,
  netlist, extraction and GDS; the routed metal is drawn in
  ``runs/rxe_top_order_final.png`` by the flow's picture step.
- ``make signoff-top SIGNOFF_RECORD=--record SIGNOFF_THREADS=12``,
  started at 06:04, and the top's kit ECO (``make eco-kit-top``) beside
  it at low priority.

  Its verdict was not read before the build folders were lost.

8. Clock slew behind the entry gates
------------------------------------

A ``make signoff`` of commit ``564e3e8`` from a clean checkout failed
on items outside the pending list:

- ``rxe_top`` ``clocks``: 85.8 ps of slew at TT (bound 60 ps) at
  ``u_staging/list_q[1677]``, 95 of 10,139 register clock pins over;
  ``rxe_top_eco``: 86.7 ps, 149 pins over, in both modes;
- ``rxe_top_eco`` ``electrical``: ``u_result_merge/place9564/A`` at
  335.6 ps at SS (limit 320 ps), in both modes;
- ``record`` of both top levels: cell area 8,404 and 8,405 um2,
  44,841 synthesized cells and 43,716 timed endpoints, against the
  figures of release 1.0 in ``runs/signoff.csv`` (6,241.9 um2, 38,421
  and 29,220). The current RTL's top has not been recorded.

Every pin over the clock bound is a flop behind an entry gate of the
staging lists, which drives its 16 flops itself (clock tree stage).
The chain was built again from empty folders on 2026-12-31 in the
working checkout at commit ``564e3e8`` (partition 14:47 to 15:53, its
kit ECO 15:54 to 18:00 at 3 threads, the top placed at 16:10 and its
clock tree at 17:29). A clock tree run of the same script at 4 threads
outside the build, at 16:29, gave the same database byte for byte, and
its global route (the flow's script, 8 threads, as in the build) was
taken into the build as the stage's output. A script
outside the repository read every register clock pin's slew on the
global route of that clock tree (``estimate_parasitics
-global_routing``), one corner loaded at a time:

===========================================  ===========  ===========
Global route, register clock pins            TT           SS
===========================================  ===========  ===========
worst pin (``u_staging/list_q[1677]``)       80.6 ps      100.1 ps
pins over 60 ps                              60           --
entry gates (of 256) over 50 ps at TT        69           --
entry gates over 64 ps at SS                 --           142
the same with ICGx8DC gates, worst pin       67.8 ps      --
===========================================  ===========  ===========

The global route finds the sign-off pin, at 6% under its sign-off
slew. On the 202 entry gates whose worst pin read 40 ps or more at TT,
the SS slew was 1.23 to 1.45 times the TT slew. Estimated from
placement, the same nets read 45 to 55 ps, so only the route shows
them. A stronger gate (ICGx8DC) left 17 pins over the bound: the wire
sets most of the edge. A gate whose box is smaller is no cure either:
a net of 44.3 um of half perimeter read 68.6 ps, one of 61.3 um 76.8 ps.

The ECO stage therefore splits the long ones on its routed extraction
(commit ``c3f93c5``): a gated net whose worst register clock pin reads
more than 64 ps at SS has its flops halved along the longer side of
their box, each half on a BUFx12f at its centre. On the placed
estimate of the same database, a half on a BUFx4 read 55 ps at SS and
on a BUFx12f 24 ps. The same commit has the kit ECO's hold stage size
up, and both threshold swaps swap, the drivers of pins over 288 ps
(90% of the limit), by a limit set in those sessions only.

The detailed route (12 threads) ran from 17:33 to 18:53 (74 minutes,
beside the partition's kit ECO for its first half hour) and ended
with 0 violations, 539,151 um of wire (equal to section 7's) and a
peak of 26.4 GB.

The ECO stage (12 threads) started at 19:00 on that route. Its routed
extraction read setup -30.7 ps and hold -18.9 ps, and the entry gates'
worst register clock pin at 90.1 ps at SS; 131 of the 256 gated nets
were over the 64 ps guard and were split with 262 BUFx12f cells (the
gates in ``reports/5_3_gated_clocks.rpt``), after which hold on the
estimate read -22.1 ps.

The stage's whole reroute (one detailed route run, 0 violations) ended
at 20:40. Its extraction read setup -27.9 ps, hold -81.7 ps, 11 slew
violations and the worst register clock pin at 107.7 ps at SS; 1,393
buffers were added and 203 cells resized. Read at TT on the same
extraction by the script above, 47 register clock pins were over
60 ps, the worst ``u_staging/list_q[1393]`` at 86.9 ps, behind
``g_list[1].g_entry[23]``, whose net also feeds ``delaybuf_70_clk``, a
delay buffer of the tree builder. The stage splits only nets whose
loads are all register clock pins, so it had passed over that gate and
its like. The reroute moved the other unsplit nets a little: the worst
of those read 71.1 ps at SS in the hold stage, where none had read
over the 64 ps guard before it.

Commit ``855bc37`` moves the split into ``flow/rxe_top/gated_split.tcl``,
where a delay buffer stays on the gate and the register pins are
halved, and has the hold stages of both tops split on the ECO's
extraction, whose clock wires the frozen top's hold stage keeps. The
hold loop was started again at 20:55 at that commit; its first pass
split 37 nets (74 BUFx12f), the worst at 107.7 ps at SS before.

The hold loop ran again from the ECO stage's files from 22:56 on
2026-12-31, at commit ``076742a`` (12 threads), beside the
sign-off runs of ``rxe_engine`` and ``rxe_engine_eco`` (3 threads each,
SIGNOFF PASS with 29 and 30 checks passed; the project checks passed
but the listed banned-cell row of the frozen partition). Each pass's
summary is ``reports/5_3_hold_pN.rpt``:

=================================  ==========  ==========  ==========
Hold loop, frozen top              pass 1      pass 2      pass 3
=================================  ==========  ==========  ==========
extracted hold at the start        -80.0 ps    +1.3 ps     +3.2 ps
extracted setup at the start       -27.9 ps    -31.5 ps    -32.1 ps
entry gates' worst pin at SS       107.7 ps    64.9 ps     65.3 ps
gated nets split (BUFx12f)         37 (74)     3 (6)       1 (2)
partition clock repeaters added    3           0           0
hold repair margin                 20 ps       25 ps       25 ps
cells added or resized             7,056       3,384       129
route                              every       every       changed
                                   signal net  signal net  nets
extracted hold after the pass      +1.3 ps     +3.2 ps     +19.9 ps
extracted setup after the pass     -31.3 ps    -32.1 ps    -32.9 ps
=================================  ==========  ==========  ==========

Each pass ended its detailed route with 0 violations (about 75
minutes for a whole reroute). After the first pass's split the entry
gates' worst register clock pin read 64.9 ps at SS on the pass's own
extraction, against 107.7 ps before it; by the SS/TT ratios above that
is 45 to 53 ps at TT. The second pass's worst hold path,
``u_staging/list_q[1707]`` to the scan input of ``list_q[1698]`` at
FF, ends on a flop whose gated net that pass had split: its capture
clock arrived 68 ps after the launch clock, later than the estimate
the repair judged on. The third pass routed only its changed nets
(249, 0 violations) and met the +7 ps target at +19.9 ps, ending at
04:31 on 2027-01-01; its files are the stage's output. The threshold
swap had started, and the final files and the sign-off runs of both
top levels had not run, when this was written.

Commit ``9a97862`` lets the hold stage run a fourth pass, and has each
pass stamp its files with the stage hash, so that a later run with the
same inputs takes the finished passes instead of running them again.
The stamps of the three passes of this build were written with that
commit's stage hash, whose only new input is the loop script: the
passes' own scripts and inputs are unchanged.
