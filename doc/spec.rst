.. ---------------------------------------------------------------
.. spec.rst  Bukavu-RXE design specification
.. ---------------------------------------------------------------

=================================
Bukavu-RXE design specification
=================================

1. Function
===========

Bukavu-RXE reports the bounds of regular-expression matches in packet
streams for the DPI coprocessor, which places four of these blocks. It is
built on ASAP7 at 900 MHz as ``rxe_top``, holding four ``rxe_engine``
partitions and a hub that feeds them. Ports, registers and record formats
are defined in the *Bukavu-RXE interface specification*.

1.1 Passes
----------

Each engine runs three passes over the bytes of a stream context.

1. The forward pass runs the unanchored forward DFA at one byte per cycle
   and flags each byte at which it accepts as a match end.
2. The reverse pass walks the buffered bytes backward from the match end
   through the reverse DFA. The last accepting position it meets is the
   leftmost start.
3. The capture pass runs the anchored tagged DFA from that start to the
   match end and records the offsets written by the tag bits of the
   entries it takes.

The forward and reverse passes have separate banks and run at the same
time on different contexts. The capture pass borrows cycles of the
forward banks, and the forward pass holds its state in those cycles.

1.2 Contexts and hand-offs
--------------------------

The flow ID selects an engine and one of its ``CONTEXTS`` contexts. A
context belongs to one pass at a time. When the forward pass flags a
match end, the context is parked and handed to the reverse pass and then
to the capture pass, while the forward pass goes on with another context
that has bytes buffered. A switch between contexts costs no cycle. The
forward pass resumes a parked context only after its record has been
formed, so it cannot overwrite history that a later pass of the same
context still has to read.

The hub feeds each engine from its oldest staged packet, and waits for
that packet's credit to return rather than spread the engine over
several contexts. Staging frees space only behind the oldest packet, so
feeding younger packets first would hold the whole 4 KB while the engine
scans. When the oldest packet's context has no credit and the engine has
scanned nothing for 16 cycles (for example because that context is
parked on a match), the hub sends a younger packet of another context,
which can be any packet that staging holds for the engine. Packets of
one context keep their order.

1.3 Drops, clears and table loads
---------------------------------

``rxe_ingress`` checks each packet at the west edge. A packet with an
invalid flow ID is not staged. A beat with a keep error ends the staged
part of its packet, and the rest of the packet up to ``in_tlast`` is
discarded. Beats with ``in_tkeep`` all zero are removed before staging,
and an ``in_tlast`` carried by such a beat still ends the packet. This is
needed because a zero-byte word in an input slot has no byte whose scan
would free the slot, and the context would hang.

After the last good word of a packet with a keep error, the distributor
sends a clear word (``feed_kind`` 1) for that context. The clear word
travels in order with the context's data and takes one of its credits.
The engine applies it after the earlier bytes have been scanned and any
parked passes of the context have formed their records. The behaviour
seen at the ports is given in the *Bukavu-RXE interface specification*,
section 3.2.

Tables and the class map change only while the scan is paused and all
engines are idle, as set out in the *Bukavu-RXE interface specification*,
section 5.3. Load words are broadcast on the feed bus, need no credit and
take one cycle of one bank. A transition writes at most one tag, so
capture groups are supported only in one-pass patterns, whose tags are
decided at the transition. The table compiler rejects capture groups in
any other pattern, and the records of such a pattern carry start and end
only.

2. Throughput
=============

2.1 Rate and condition
----------------------

Each engine scans one byte per cycle, so four engines at 900 MHz scan
3.6 GB/s of match-free traffic. The rate holds while the four engines
receive equal byte totals to within what their staging holds, with
packets of 64 bytes or more. What a full staging holds is stated in the
*Bukavu-RXE interface specification*, section 7.2; section 4.4 gives its
sizes. Matches lower it, because the
capture pass takes forward-bank cycles. The workload run of the top-level
testbench is built to this condition and is held to 3,600 MB/s.

2.2 Unequal byte totals
-----------------------

The ingress has one ``in_tready`` for all flows. When one engine receives
more bytes than its staging absorbs ahead of the others, its staging
fills, ``in_tready`` falls and the other engines run dry. The block then
scans at the pace of the busiest engine.

Rotating the flows over the engines does not by itself meet the
condition. The table below works two rotations through.

====================================  ==========================================  ====================
Traffic                               Arithmetic                                  Outcome
====================================  ==========================================  ====================
engine 0 always 1,518 bytes,          1,710 bytes per round of 1,518 cycles,      1.13 bytes a cycle
other engines 64 bytes                paced by engine 0                           (about 1.0 GB/s)
sizes uniform over 64 to 1,518        standard deviation about 420 bytes, so two  totals 4 KB apart
bytes                                 totals drift apart by 420 x sqrt(2n) bytes  after about 50
                                      after n rounds                              rounds
====================================  ==========================================  ====================

A random engine order drifts in the same way and adds runs of packets to
one engine. Such traffic is measured by the random_order run, which
prints its rate without a bar.

2.3 Input slots and short packets
---------------------------------

Each context has three input slots of one feed word in its engine, and
the hub holds one credit per slot. A freed slot is refilled after a
credit loop through the credit output of the engine, the hub, the
distributor, the staging read, the feed bus and the engine input
register. The loop takes a few cycles, and more to the far engines
because of the longer spine path. Staging packs bytes so that only the
last word of a packet holds fewer than 16 bytes. With packets of 64
bytes or more, any two consecutive words of a context then hold at least
17 bytes, and the two words behind a freed slot keep the engine busy
while the credit returns. The credit loop must therefore stay within 17
cycles at each engine.

With two slots, the one word behind a freed slot can hold a single byte.
In 65-byte packets with one flow per engine, each packet then costs about
four idle cycles, and the block scans about 3.39 GB/s (65 bytes in 69
cycles). The short_packets run measures this traffic against the
workload bar.

2.4 Results port
----------------

The result queue is a single-port macro. It is bypassed while it is
empty, and with a backlog it alternates writes and reads. The resulting
limit on the results port is stated in the *Bukavu-RXE interface
specification*, section 4.1. Dense matches can therefore be limited by
the results port rather than by the engines.

3. Units
========

3.1 Levels and names
--------------------

The names below are fixed for the RTL, the constraints and the sign-off
configuration.

=============================  ===============================================
Item                           Name
=============================  ===============================================
top level                      ``rxe_top``
partition                      ``rxe_engine``, instances ``u_engine0`` to
                               ``u_engine3``
engine pin prefixes            ``feed_`` (hub to engine), ``match_`` (engine
                               to hub), ``stat_`` (engine status), ``scan_``
wrappers                       ``rxe_sram_256x64``, ``rxe_sram_256x128``,
                               ``rxe_sram_256x256``, ``rxe_sram_128x64``,
                               ``rxe_clock_gate``, ``rxe_sync``,
                               ``rxe_reset_sync``
=============================  ===============================================

The RTL holds one module per file. SRAMs, clock gates and synchronizers
are instantiated only through the wrappers.

3.2 Top units
-------------

The hub contains the units below.

=====================  ==========================================================  ==============
Unit                   Function                                                    Storage
=====================  ==========================================================  ==============
``rxe_ingress``        input registers, flow ID decode, keep and flow ID checks,   flops
                       removal of zero-byte beats, byte packing
``rxe_staging``        a 4 KB circular buffer and a list of 64 packets per         two 256x256
                       engine, one current packet per context
``rxe_distributor``    load words first, then per engine the oldest current        flops
                       packet with words to send, a younger one only while the
                       oldest has no credit and the engine has been starved 16
                       cycles
``rxe_feed_pipe``      spine register on the east branch of the feed bus           flops
``rxe_result_merge``   record-atomic arbitration of the engines, result queue      one 128x64
                       with a bypass, output stage at the east edge
``rxe_apb_regs``       APB3 register file                                          flops, pclk
``rxe_table_load``     load words and snapshot requests into the core domain,      flops, both
                       broadcast on the feed bus                                   clocks
``rxe_counters``       event counters per engine, counted on the core clock, and   flops
                       their snapshots
``rxe_reset_ctrl``     reset synchronizers and the registered reset to the         flops
                       partitions
=====================  ==========================================================  ==============

3.3 Engine units
----------------

Each engine contains the units below. The forward pass and the sequencer
carry the most risk and are written first.

========================  ======================================================  =====================
Unit                      Function                                                Storage
========================  ======================================================  =====================
``rxe_feed_rx``           feed input register, three input slots per context,     flops
                          credit return, load and clear word decode
``rxe_class_map``         256 entries of 4 bits, one read port for the forward    1,024 flops
                          and capture passes and one for the reverse pass
``rxe_forward_pass``      forward DFA loop, context load, match-end flag,         forward banks,
                          history write staging                                   two 256x128
``rxe_reverse_pass``      reverse DFA loop, backward byte window                  reverse banks,
                                                                                  two 256x128
``rxe_capture_pass``      anchored pass on the forward banks, tag registers       flops
``rxe_history``           history buffer and the arbitration of its port          one 256x64
``rxe_context_store``     per-context DFA state, 32-bit stream offset, history    flops
                          pointer, valid byte count, partial word and flags,
                          with a bypass from the context being saved
``rxe_sequencer``         context ownership, match-end queue, pass hand-offs      flops
``rxe_result_formatter``  records into 64-bit words, output FIFO                  flops
========================  ======================================================  =====================

3.4 Data paths
--------------

Ingress beats are registered at the west edge, checked, cleared of
zero-byte beats and packed, and each pair of feed words is written to
staging as one 256-bit word. The distributor reads the chosen packet from
staging and drives the feed bus from the upper edge of the hub.
``rxe_feed_pipe`` adds one register on the east branch to ``u_engine2``
and ``u_engine3``. Each engine registers its pins next to them.

Inside the engine, ``rxe_feed_rx`` fills the input slots and the forward
pass takes one byte per cycle from them. Match ends go to the sequencer,
which hands the context to the reverse and capture passes, and the
formatter writes finished records to its output FIFO.

Records leave each engine under ``match_ready``. ``rxe_result_merge``
takes whole records from the engines in turn, passes them through the
queue or its bypass, and drives the output stage at the east edge, where
``res_*`` and ``res_ready`` are registered. The merge buffer holds enough
entries per engine for all words in flight when it lowers
``match_ready``, and the far engines have more in flight because their
paths are longer.

APB accesses are served in ``rxe_apb_regs`` on ``apb_pclk``.
``rxe_table_load`` carries load words and snapshot requests into the core
domain by request and acknowledge, sends load words to all engines and
has ``rxe_counters`` copy its counters into the snapshot registers.

4. Memories
===========

4.1 Macros
----------

The block holds the 23 macros below. All are single-port ASAP7 fakeram
with 218 ps access, 50 ps setup and 50 ps hold on each input, and pins
on one long edge on M4. None has a write mask. The model's read data is
unknown while ``ce_in`` is low, so ``ce_in`` is held high in any cycle
whose read data is used. These figures come from a typical-only model,
and the figures below that rest on them are estimates.

================  ====================  ================  ==========  ===  =====
Use               Macro                 Size (um)         Per engine  Top  Total
================  ====================  ================  ==========  ===  =====
byte history      ``fakeram_256x64``    16.72 x 42.0      1           0    4
forward banks     ``fakeram_256x128``   16.72 x 84.0      2           0    8
reverse banks     ``fakeram_256x128``   16.72 x 84.0      2           0    8
packet staging    ``fakeram7_256x256``  33.25 x 84.0      0           2    2
result queue      ``fakeram7_128x64``   16.72 x 21.6      0           1    1
================  ====================  ================  ==========  ===  =====

4.2 Transition tables
---------------------

The forward banks hold the unanchored forward automaton and the anchored
tagged automaton in one 256-state space, and the reverse banks hold the
reverse automaton. The entry format, its place in the banks and the load
word format are given in the *Bukavu-RXE interface specification*,
sections 6.1 and 6.5. The bank word address is the state, so the bank
output drives the next address with no register in between, as the DFA
loop of section 6.1 below requires.

4.3 History buffer
------------------

The 256x64 history macro holds 2,048 bytes as 8-byte words. Each context
owns ``floor(256/CONTEXTS)`` words as a ring, and its pointer wraps by
compare, so ``CONTEXTS`` need not be a power of two. The newest partial
word stays in ``rxe_context_store`` until it is full. Each context also
counts its valid history bytes, which is the smaller of its stream offset
and its depth, and the reverse pass stops when that count is used up.

The record flags then follow the *Bukavu-RXE interface specification*,
section 6.3. A record is marked truncated only when older bytes of the
stream were discarded and the reverse state is still live at the oldest
byte held. A complete match at the start of a stream is not truncated.
When the walk finds no accepting position, the start is the oldest byte
consumed, ``found`` is 0 and no capture pass runs.

The history port serves forward writes, reverse reads and capture reads.
Each pass needs one word per eight bytes and fetches one word ahead, so
the three together use at most three cycles in eight.

4.4 Staging
-----------

``rxe_staging`` keeps a 4 KB circular buffer per engine, two engines per
256x256 macro, with two feed words in each macro word. Space is freed in
arrival order, so a packet sent ahead of an older one returns its space
only after the older packets have left. A packet starts on a row of 32
bytes, so a packet of 64 bytes takes two rows and the buffer holds 64 of
them.

The packets of each engine are listed in arrival order in a circular
list of 64 entries. An entry keeps the context, the end pointer, the
byte count of the last word and the clear flag, 16 bits on a clock gate
of its own (section 9). Each context has one current packet, the oldest
of its packets not yet sent in full, held in flops with its read pointer
and the state that the pick needs, and the distributor picks among the
four current packets of an engine by their age in the list. A waiting
entry becomes current once its context has none, wherever it lies in
the list, so every packet that staging holds can be picked.

A search sweeps the list in age order from the head, eight entries a
cycle, and stays on a group of eight while it holds an entry to load. A
context whose waiting entry the sweep passes over, because the context
still has a current packet, is skipped until the sweep ends, so the
packets of a context become current in arrival order. The sweep also
passes over the slots that the head has left since it started, because
the tail can write new packets there ahead of older entries that the
sweep has not yet reached. A sweep takes nine cycles when it finds
nothing. The list has one read port, which in turn retires the head,
reads the end of the packet before an entry to be loaded, since packets
of one engine lie back to back and that end gives its start, and then
loads the entry. Space is freed up to the read pointer of the head.

When a context's current packet has been sent in full and a later packet
of the same context waits, the context is marked as loading until that
packet becomes current. A loading context keeps the age of the packet
just sent, and the distributor counts it as the oldest packet with words
to send, so the cycles of the search and the load never let a younger
packet of another context in ahead of it (section 1.2). The head retires
once it is neither waiting, current nor the sent packet of a loading
context. The age order of the current packets is kept in flops and set
as a packet is loaded, because the head's moves never change it. Only
the current packets cost pick logic, which keeps the top within its cell
budget (section 13).

The beats that are accepted before the room check can open four packets
and fill seven rows, so ``in_tready`` falls when any engine has fewer
than eight free rows or fewer than four free descriptors. The sizes are
given in the table below; what they let a full staging hold is stated in
the *Bukavu-RXE interface specification*, section 7.2.

=========================  ==========  ===================================
Figure                     Per engine  Reason
=========================  ==========  ===================================
rows of 32 bytes           128         4 KB
rows kept back             8           seven rows and the open row
list entries               64          60 packets and four in flight
current packets            4           one per context
descriptors kept back      4           four packets opened in flight
staged bytes               3,840       120 rows
staged packets             60          120 rows of 64-byte packets
=========================  ==========  ===================================

5. Clocks, modes and corners
============================

The block has the two clocks below.

=========  ============  ========  ==========================================
Clock      Port          Period    Relation
=========  ============  ========  ==========================================
``clk``    ``clk``       1.111 ns  core clock, 900 MHz
``pclk``   ``apb_pclk``  10 ns     APB clock, asynchronous to ``clk``
=========  ============  ========  ==========================================

It is timed in the two modes below.

=========  =================================================================
Mode       Setting
=========  =================================================================
func       both clocks at their rates, ``scan_en`` and ``scan_mode`` low
shift      scan shift at 100 MHz on every clock, ``scan_en``, ``scan_mode``,
           ``rst_n`` and ``apb_presetn`` high
=========  =================================================================

The corners and their use are shown in the table below. Setup uncertainty
is 27 ps, hold uncertainty 8 ps and on-chip variation 5%.

======  ==============  ============================
Corner  Condition       Use
======  ==============  ============================
SS      0.63 V, 100 C   setup and hold
FF      0.77 V, 0 C     hold
TT      0.70 V, 25 C    power and static IR drop
======  ==============  ============================

6. Timing
=========

6.1 DFA loop
------------

The DFA loop is the critical path of the block. The address register of
the bank is the loop register, so the loop is one cycle. ``rd_out`` of the
two banks passes the 2:1 bank mux, the 8:1 lane mux and the select for
hold, context load and the capture pass, and drives ``addr_in`` of both banks and the state
register. In a stall the select takes the state register. The two banks
of a pass face each other across a channel that holds this logic, where
the 256 read bits meet.

The budget of the loop at SS with 5% OCV is given below. It is an
estimate, because the SRAM figures come from the typical-only model.

=========================================================  =======
Item                                                       ps
=========================================================  =======
period                                                     1,111
setup uncertainty                                          -27
``addr_in`` setup                                          -50
SRAM access, 218 ps derated by 10% for the typical model   -240
clock skew and OCV between the clock pins of the banks     -10
left for muxes and wire, before the 5% late derate         784
the same as raw delay, after the derate                    747
=========================================================  =======

Hold buffers for the 50 ps SRAM hold go on the register-fed inputs
(context load, table writes), and never on the loop from ``rd_out``. The
``wd_in`` pins of the four banks are driven from one 128-bit table data
trunk that carries the hold delay once, rather than a delay chain at each
of 512 pins.

6.2 Reverse pass start
----------------------

The reverse pass makes its first bank access at most 6 cycles after the
forward pass flags a match end, when the reverse pass is idle. The
planned pipeline below uses three of those cycles.

=====  =====================================================================
Cycle  Step
=====  =====================================================================
0      forward pass flags the match end
1      hand-off, capture of the partial word, history read of the previous
       word issued
2      class lookup of the match-end byte on the reverse class-map port
3      first reverse bank access
=====  =====================================================================

6.3 Ports and partition pins
----------------------------

The top-level port groups have the budgets below. Each port assumes an
adjacent neighbour driven by ``BUFx4_ASAP7_75t_R`` and a 4 fF load.

================  =============================  =====================  ========================
Group             Ports                          Edge                   Budget each way
================  =============================  =====================  ========================
ingress           ``in_*``                       west                   445 ps
results           ``res_*``                      east, below the notch  555 ps
APB3              ``apb_*``                      south                  4.5 ns
scan              ``scan_*``                     south                  40% of the shift period
clock and reset   ``clk``, ``rst_n``             south                  ``rst_n`` asynchronous
================  =============================  =====================  ========================

The ingress is registered at the west edge, and ``res_*`` and
``res_ready`` are registered at the east edge. Each engine pin is
registered next to it inside the partition, so the partition side of a
pin path is short. The engine budgets below give most of the cycle to the
top, which carries the spine wire (section 8.3).

===================  =====  ====================================  ======================
Engine pins          Mode   Input and output delay                Minimum
===================  =====  ====================================  ======================
functional pins      func   667 ps (60% of the period)            0
functional pins      shift  6 ns (60% of the shift period)        0
``scan_*``           both   40% of the mode's period              0
===================  =====  ====================================  ======================

The functional pins carry no data in shift mode and keep the same 60%
share of the longer period there.

6.4 Clock-domain crossings
--------------------------

The two clocks are asynchronous groups. Each crossing uses one of the
methods below.

=============================  =============  =====================================
Signal                         Direction      Method
=============================  =============  =====================================
``CTRL.pause``                 pclk to clk    two-stage ``rxe_sync``
load word and address          pclk to clk    held while its request is pending
``LOAD_GO`` and ``SNAPSHOT``   both           two-phase request and acknowledge
                                              toggles, each through ``rxe_sync``
counter snapshots              clk to pclk    static between a ``SNAPSHOT`` and
                                              the next, except during a core
                                              reset, read directly by APB
``STATUS`` bits                clk to pclk    two-stage ``rxe_sync``
scan chain tails               pclk to        no data in the functional mode;
                               ``scan_out``   read only in shift mode
=============================  =============  =====================================

The held buses are not cut. They get a datapath-only maximum delay of
1,111 ps in both directions, one core period, which is less than the two
synchronizer stages that the request or acknowledge qualifying them
takes in either clock.

6.5 Closure
-----------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in
place, must be within 5% of the period (about 55 ps) before routing
starts. Routed closure keeps setup margin for the late kit update
(section 14), which slows wire-dominated paths.

6.6 Closure margins of the top
------------------------------

The top closes with room at sign-off at SS, TT and FF in both modes:
setup at least +10 ps at SS, hold at least +5 ps at FF, and every port
register within 50.5 ps of the mean clock arrival, 5 ps inside the
55.5 ps bar, at every corner. The layout flow judges each stage that
decides these figures on its own extraction, with the margins below.

The spreads that the margins are taken from were read in the runs of
release 1.0 and of one rebuild of its commit that stopped in the
threshold swap (run records clean-rebuild and rebuild-1.0):

- estimate against extraction. The hold stage repaired to +10.0 ps at
  FF on estimated wires for its new buffers and read +4.0 ps (clean
  rebuild) and -2.4 ps (the stopped rebuild) once routed and extracted:
  6.0 and 12.4 ps lower;
- rebuild against rebuild. Two builds of one commit parted by 0.3 to 5
  ps at global route and detailed route and by 5 to 15 ps after the ECO
  stage (setup -0.4 and -9.9 ps, hold -86.6 and -71.4 ps) and the hold
  stage (setup -14.8 and -10.3 ps, hold +4.0 and -2.4 ps). The clock tree
  stage was the first that differed (section 9);
- flow against sign-off. The flow's extraction read setup equal to
  sign-off's in both builds (+7.7 and +3.5 ps) and hold up to 1.7 ps
  above it (run top-eco-2); the flow measures port register arrival
  with the helper that sign-off uses, and both read 57.5 ps on run
  top-kit-eco-6;
- corner against corner. One port register of release 1.0 read 49.4 ps
  at SS, 52.8 ps at TT and 54.4 ps at FF, where the swap judged SS only.

A stage judged on its own extraction takes up the spread of every stage
before it, so the rebuild spread sets only the ECO stage's floor; the
margins of the hold loop and of the threshold swap cover the spread
between the flow and sign-off.

==========================  ================  =======  ==================================
Figure                      Judged in         Margin   Derivation
==========================  ================  =======  ==================================
hold at SS and FF           hold loop, on     +7.0 ps  5 ps aim + 1.7 ps flow above
                            each pass's                sign-off, rounded up
                            extraction
first pass's repair margin  hold loop         20 ps    frozen top: 7 ps + the larger drop
                                                       (12.4 ps), rounded up
                                              10 ps    kit ECO top, whose stage dropped 2 ps
later passes' margin        hold loop         7 ps +   the drop that the pass before saw,
                                              drop     10 to 25 ps
passes                      hold loop         4        the stage fails if the fourth
                                                       pass's extraction is under +7.0;
                                                       a pass that splits gated clock
                                                       nets moves their flops' clock
                                                       edge, which only the next pass's
                                                       extraction reads
hold guard of each swap     threshold swap    +7.0 ps  the hold loop's target, so that
                                                       no swap takes a path under it
setup goal at SS            threshold swap    +12 ps   10 ps aim + 2 ps for the swap's
                                                       last round, which can stop short
port register offset goal   threshold swap,   48 ps    50.5 ps aim - 2.5 ps; SS, TT and
                            every corner               FF are all loaded
port register stop          threshold swap    53 ps    2.5 ps inside the bar
setup at SS after the ECO   ECO stage, on     -50 ps   a floor only: the swap recovered up
                            its extraction             to 22.5 ps, and it stops the stages
                                                       on any setup miss that it leaves
setup kept by hold repair   clock tree,       40 ps    the drop from the estimate to the
                            global route and           routed extraction (28 to 45 ps in
                            ECO stages                 the build of 6c5a3b8); the hold
                                                       loop takes none
==========================  ================  =======  ==================================

The threshold swap stops on a setup or hold miss or a port register past
53 ps, and writes each aim as met or not met in its summary. The ECO
stage's clock branch for the output stage chooses its tap on trial
wires at SS, because the trial's wire models reach the first corner
only; the swap then judges the routed branch at all three corners.

The tool's hold repair can stop with an endpoint under its margin
(RSZ-0064). The first hold pass of the 1.0.1 rebuild left ``res_ready``
into ``u_result_merge``'s ``credit_return_q`` at -36.3 ps in its
session, on a path with +314.8 ps of setup at SS (run clean-1.0.1). A
probe session on that pass's starting database gave about 11 ps of hold
at FF and 25 ps of setup at SS for each BUFx2 put in front of the
register's D pin. So each hold pass, after the repair, inserts BUFx2
cells one at a time in front of every endpoint still under the repair
margin, with these bounds:

==========================  ================  =======  ==================================
Figure                      Judged in         Bound    Derivation
==========================  ================  =======  ==================================
setup left at the endpoint  hold chains, per  +42 ps   the setup goal (+12 ps) and 30 ps
before a buffer             buffer, worst              for the buffer (25 ps seen at SS)
                            corner loaded
buffers in front of one     hold chains       8        about 88 ps at FF, beyond the
endpoint                                               largest miss that the repair has
                                                       left (-36.3 ps against +20 ps)
buffers in one pass         hold chains       64       a bound on the stage; an endpoint
                                                       left over is listed in the pass's
                                                       report
==========================  ================  =======  ==================================

At its 20 ps margin the first pass's repair finds about 5,190 endpoints
under the margin and adds about 5,060 BUFx2 cells (its own summary line
counts 136; the pass's legalization and a probe session that stopped
after it both count 5,061 new cells), and legalization sets each of them
beside cells whose pin access the route had settled. The incremental
detailed route of only the changed nets then stopped with DRT-1231 (a
pin without an access point) in its second iteration, three times in
the rebuild's two starts, each time on the scan input pin of a
``u_counters`` register whose net the pass had not touched, at 35 to 40
minutes an attempt; taking the wires off nets of the cells next to the
new ones did not help. The frozen top's hold pass therefore takes the
wires off every signal net and routes them all again from their guides,
which the untouched nets keep from the ECO stage's global route, as the
ECO stage's own full reroute did with no DRT-1231. Clock nets keep their
wires, so that the tree's timing stays that of the extraction the repair
was judged on. The kit ECO's hold stage, whose repair at its 10 ps
margin added 22 buffers in release 1.0, routes only its changed nets.
Its global route of those nets accepts an overflow and leaves it to the
detailed route, because its first pass after the kit update left one M2
gcell edge over by one track (14 nets rerouted, run clean-1.0.1) and the
global router then stops the stage (GRT-0116).

7. Resets
=========

7.1 Structure
-------------

Each clock domain has a separate reset pin (``rst_n``, ``apb_presetn``),
asserted asynchronously and released through a two-stage
``rxe_reset_sync``. Every other flop that holds control state has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Data registers (staging words, load words, counter snapshots) have no
reset and are qualified by control state that has. The core reset reaches the
engines as a registered synchronous reset through a register in the hub,
a spine register for the far engines and the engine pin register.

``in_tready``, ``res_valid`` and ``apb_pready`` are gated by the
asynchronously asserted output of a reset synchronizer of their domain.
``res_valid`` has a second core reset synchronizer of its own, placed
with the output stage at the east edge, because the hub's synchronizer
is about 390 um from the results pins. They fall with the reset pin, so no port accepts a transfer while
the logic behind it is in reset. ``rxe_clock_gate`` ORs its domain reset into the enable,
because a gated flop with a synchronous reset would otherwise miss a
reset that arrives while its clock is off. ``scan_mode`` bypasses the
reset synchronizers.

Both requests between the clocks are two-phase: the APB side toggles
its request, and the core answers by copying the synchronized toggle into
its acknowledge. While the core is in reset its acknowledge follows the
request, so a request that meets a core reset is answered with an error
and never acted on. After an APB reset the request toggle restarts at 0,
and a request of kind none, answered without effect, realigns the two
toggles.

What each reset alone does at the ports, and the published minimum
lengths, are given in the *Bukavu-RXE interface specification*,
section 7.

7.2 Minimum lengths
-------------------

A reset pin must stay low until the reset has reached the farthest flop
of its domain, and until the other domain has seen it through its
two-stage synchronizer and answered any transfer in flight. A reset
synchronizer holds its output for two more edges after the pin rises,
and those edges count toward the first condition. The table below
derives each count.

================  ========================================================  =====  ========
Reset             Step                                                      Edges  Clock
================  ========================================================  =====  ========
``rst_n``         hub register, spine register and engine pin register,     4      ``clk``
                  then the farthest flop, gated ones included
``rst_n``         less the two release edges of the synchronizer            -2     ``clk``
``rst_n``         core reset seen on the APB side through two stages, with  3      ``pclk``
                  one edge of capture uncertainty
``rst_n``         pending ``LOAD_GO`` or ``SNAPSHOT`` failed, request       1      ``pclk``
                  lowered
``apb_presetn``   APB registers cleared, gated ones included                1      ``pclk``
``apb_presetn``   less the two release edges of the synchronizer            -2     ``pclk``
``apb_presetn``   request and ``pause`` seen low on the core side through   3      ``clk``
                  two stages, with one edge of capture uncertainty
``apb_presetn``   acknowledge lowered                                       1      ``clk``
================  ========================================================  =====  ========

The core reset therefore needs 2 ``clk`` and 4 ``apb_pclk`` cycles. The
APB reset needs 4 ``clk`` cycles, and in the APB domain the synchronizer
alone holds it long enough. The published minimums equal these counts
where the other domain sets them. Where the reset tree of a domain sets
them, they are raised to 16 ``clk`` cycles for the core reset and 4
``apb_pclk`` cycles for the APB reset, so that a register stage added to
a reset tree during closure does not change the interface.

8. Floorplan
============

8.1 Engine
----------

The engine is a rectangle no longer than 2:1 at 52% starting
utilization, counted as synthesized cell area plus macro area over core
area. The table below derives its core from the planned instance count.
The cell area is an estimate.

============================================  ====================================
Item                                          Value
============================================  ====================================
four 256x128 banks                            5,618 um2
one 256x64 history macro                      702 um2
macro area                                    6,320 um2
standard cells, about 24,000 instances        about 2,900 um2
core area at 52%                              about 17,700 um2
core chosen                                   105 x 170 um (17,850 um2),
                                              51.7%, aspect 1.62
============================================  ====================================

The height is set by a forward bank stacked over a reverse bank (2 x 84
um). The width holds two bank columns with a 25 um channel between them
(58.4 um), about 30 um of logic, and the history macro on the east edge.
The macros are placed as shown below.

==================  ===========================================  ===========  ===========
Macro               Place                                        Pins face    Orientation
==================  ===========================================  ===========  ===========
forward bank 0      west core edge, upper half                   east         MY
forward bank 1      25 um east of forward bank 0                 west         R0
reverse bank 0      west core edge, lower half                   east         MY
reverse bank 1      25 um east of reverse bank 0                 west         R0
history             east core edge                               west         R0
==================  ===========================================  ===========  ===========

The built partition is wider than this plan. Its outline is 122.04 x
172.26 um (21,023 um2, against the goal of at most 21,100 um2), with a
core of 119.88 x 170.10 um inset 1.08 um from each side (run
engine-route-1). The extra width came from the scan flops, the clock tree
and the timing repairs, which the cell estimate above does not hold.

The loop logic of each pass sits in the channel between its two banks.
The feed input, class map, context store, sequencer and formatter sit
east of the banks. All engine pins are on the south edge, on M5.

8.2 Top
-------

The top outline is a rectangle of width W and height H with its
northeast quarter (W/2 by H/2) removed for the neighbouring TCAM macro.
The four engines and the hub fill the other three quarters, and W and H
follow from the engine outline as the table below shows.

================================================  ==============================
Item                                              Value
================================================  ==============================
engine outline, core plus 2.5 um on each side     110 x 175 um
quarter width, two engines and a 12 um channel    232 um, so W = 464 um
quarter height, one engine and the 20 um spine    195 um, so H = 390 um
top area, three quarters of W x H                 135,720 um2
================================================  ==============================

The quarters are used as shown below.

=========================  =================================================================
Region                     Content
=========================  =================================================================
southwest quarter (hub)    ingress registers on the west edge, staging macros, distributor,
                           result merge and queue, APB registers and table load near the
                           south edge
northwest quarter          ``u_engine0`` at x = 0 and ``u_engine1`` at x = 122 um, R0,
                           against the spine with their pins on the south edge
southeast quarter          ``u_engine2`` at x = 232 um and ``u_engine3`` at x = 354 um,
                           MX, with their pins on the north edge facing the spine
spine                      y = H/2 - 20 um to H/2, across the full width
=========================  =================================================================

The built top follows the built partition of section 8.1 rather than
this plan. Its figures (run top-eco-2) are:

================================================  ==============================
Item                                              Built
================================================  ==============================
partition outline                                 122.04 x 172.26 um
quarter width, two partitions and a channel       259.2 um, so W = 518.4 um,
                                                  with a 10.152 um channel
quarter height, one partition and the spine       196.56 um, so H = 393.12 um
bounding box, W x H                               203,793 um2 (goal at most
                                                  204,000 um2)
top area, three quarters of W x H                 152,845 um2
spine                                             y = 176.31 to 196.56 um
partition origins                                 ``u_engine0`` (2.160, 197.640),
                                                  ``u_engine1`` (134.352, 197.640),
                                                  ``u_engine2`` (261.360, 2.970),
                                                  ``u_engine3`` (393.552, 2.970)
================================================  ==============================

The 20 um strip north of ``u_engine0`` and ``u_engine1`` is left to top
routing and the power grid. The hub quarter is sized by the notch rather
than by its logic. Its three macros and about 1,700 um2 of cells fill
about a fifth of the 232 x 175 um below the spine (an estimate).

8.3 Spine
---------

The spine carries the feed bus, the four result buses, the credit and
status lines and their pipeline registers. The feed bus leaves the hub
near x = W/4. Its west branch reaches ``u_engine0`` and ``u_engine1``
within about 120 um. Its east branch takes one register stage near
x = W/2 and then reaches ``u_engine2`` and ``u_engine3`` within about
230 um. The return paths of ``u_engine3`` run up to about 350 um west to
the merge in the hub, which makes them the longest pin paths of the
block. Merged results travel east along the spine to the output stage at
the east edge.

Fewer than 500 signals cross any point of the spine, namely the shared
153-bit feed bus, about 75 lines per engine and the scan lines. The
20 um strip gives about 310 tracks on M6 and 415 on M4.

8.4 Routing layers
------------------

The levels use the layers below.

==============  =========================================  =========================================
Level           Signals                                    Power
==============  =========================================  =========================================
``rxe_engine``  M1 to M6                                   M1 rails, M5 and M6 straps, pins on M6
``rxe_top``     M1 to M7, crossing partitions on M7 only   adds M7 straps, M8 and M9 power only
==============  =========================================  =========================================

9. Clock trees and gating
=========================

The core clock enters at the south edge of the hub. The top tree drives
the top registers, the three top macros, the spine registers and the
four engine clock pins. It is balanced to each partition's insertion
delay, taken from its timing view, so that engine and top registers see
the same latency. Each engine builds a tree from its ``clk`` pin.
``apb_pclk`` also enters at the south edge and drives a small tree in
the APB corner of the hub.

A rebuild of the top from a clean checkout gives the same clock tree
database. The top's clock tree stage mirrors its cells in a session of
its own, after the repairs: mirrored in the session that ran them, two
to six buffers took the other orientation from one run to the next, and
every stage after it then differed (run record cts-repeat).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``rxe_clock_gate``,
with the test enable driven by ``scan_en``. They are used at both levels
on the context store, the input slots, the class map, table staging and
the APB registers, and at the top on each of the 256 entries of the
staging packet lists (four engines of 64), whose flops then take the row
event without a hold path. The stock platform lists ICG and SDF cells as
don't-use, so the flow replaces that list with one that allows them and
bans the cells of section 14.

The top's clock tree stage builds no tree under a gate that drives 24
flops or fewer and nothing else, and swaps such a gate to
``ICGx5_ASAP7_75t_L`` so that it drives its flops itself. Only the 256
entry gates of staging qualify. With a root and two leaf buffers under
each of them, the detailed route did not converge in the hub (run record
staging-descriptors).

No register leaf west of the output stage hangs more than 200 um from
its tree buffer. The builder hung the two leaves of the ingress port
registers, at the west edge, on branches 470 um away through wire repair
buffers, which clocked them 237 ps after the mean at SS; the clock tree
stage moves such a leaf to the branch net whose driver is nearest and
removes the repair buffers left without a load (run record
staging-order, section 6).

10. Power grid and IR drop
==========================

The partition grid runs from the M1 rails to straps on M5 and M6, with
its supply pins on M6. The top uses the same rails and straps for the
top-level cells, adds M7 straps that join the partitions at their M6
pins, and has M8 and M9 straps fed from a regular bump array in which
the bumps of each rail are 50 um apart. Each bump is given to the IR
analysis as the strap points under its 16 um pad, because a single point
per bump concentrates the current and overstates the drop near it.

The static drop limit of 3% per rail is shared between the levels, since
their drops add, as shown below.

==============================================  =====  ==================
Level                                           Share  At TT (0.70 V)
==============================================  =====  ==================
``rxe_engine``, supply pins to cells            1%     7 mV
``rxe_top``, bumps to cells and partition pins  2%     14 mV
==============================================  =====  ==================

The macros have no characterized power, so the IR analysis uses the
figures below.

========================================  ======
Macro                                     Power
========================================  ======
``fakeram_256x128``, ``fakeram_256x64``   4 mW
``fakeram7_256x256``                      6 mW
``fakeram7_128x64``                       2 mW
========================================  ======

11. Scan
========

Scan is full scan. The chains are arranged as shown below.

==============  ======  ================================================================
Level           Chains  Content
==============  ======  ================================================================
``rxe_engine``  4       ``scan_in[3:0]`` to ``scan_out[3:0]``, all engine flops
``rxe_top``     8       each holds two chains of one engine and an eighth of the top
                        flops
==============  ======  ================================================================

A top chain runs from its ``scan_in`` port through its two engine
chains and then through its top flops to ``scan_out``. The top flops
follow the engine chains because every engine scan input must keep the
driver that it has in the RTL. Within the top flops, those on ``clk``
come first and those on ``pclk`` end the chain. The top flops of a chain
follow the placement in bands of 10 um, and the flops behind one clock
gate are kept together, because the tree reaches a gate's flops earlier
than the plain flops around them and each scan path across that step
needs hold buffers (run record staging-descriptors).

A lockup latch is placed wherever a chain passes from one clock domain
to the other. Joins between engine chains and top flops on ``clk`` need
no latch, because the top tree is balanced to the engine insertion delay
and shift hold is checked at FF. No chain ends on the first stage of a
synchronizer, because that flop can be metastable after capture and
would drive ``scan_out`` directly.

During shift the tester pulses both clocks in phase and holds both
resets high. The functional crossings from ``pclk`` to ``clk`` capture
nothing while ``scan_en`` is high, so the shift mode leaves out their hold
check, and the func mode keeps their bound.

12. Threshold voltage plan
==========================

The starting assignment is given below.

===========================  ==========================
Cells                        Vt
===========================  ==========================
flops and clock tree         LVT
logic                        RVT
DFA loop and port paths      SLVT where timing needs it
===========================  ==========================

SLVT is limited to 25% of standard-cell instances, with fill, tap and
decap cells excluded. A project script measures the share at each level
and for the whole block.

13. Sizing
==========

``CONTEXTS`` sets the input slots, the context store, the sequencer
queues and the history depth, and leaves the throughput unchanged. It is
planned at 8 and accepted from 4 to 16. The table below gives what it
sets at four values.

==========  ==================  ============  =================  ==============
CONTEXTS    Words per context   Depth         Input slot bytes   Valid flow IDs
==========  ==================  ============  =================  ==============
4           64                  512 bytes     192                16
8           32                  256 bytes     384                32
12          21                  168 bytes     576                48
16          16                  128 bytes     768                64
==========  ==================  ============  =================  ==============

After the first synthesis, ``CONTEXTS`` is set to the value in that range
whose count comes nearest 24,000 placed instances per engine. The count
includes the hold buffers on register-fed SRAM inputs, estimated at about
five per input. With the shared ``wd_in`` trunk about 250 such inputs
remain, which gives about 1,250 buffers (5%). A delay chain at each of
the 640 inputs would have given about 3,200 (13%). The count is corrected
once the first clock tree and hold repair have run. The top-level logic
is estimated at 14,000 instances, and the block at about 110,000. The
top's own logic synthesizes to 44,841 cells, of which the size check
counts 41,190 without buffers and ties against its ceiling of 42,000.
Most are in staging (23,751, with 512 in the clock gates of its packet
lists), the result merge (7,459) and the counters (5,543). With 16
descriptors per engine, all of them pick entries, it gave 38,428 cells,
of which 15,697 were in staging.

The first synthesis of ``rxe_engine`` (OpenROAD-flow-scripts, ASAP7 at
the SS corner, 1,111 ps, hierarchical) gave the cell counts below. The
same RTL was synthesized at each value with only ``CONTEXTS`` changed.

==========  ===========  ==================
CONTEXTS    Cells        Cell and macro area
==========  ===========  ==================
4           33,814       10,400 um2
8           45,886       11,945 um2
16          71,181       15,100 um2
==========  ===========  ==================

``CONTEXTS`` is therefore 4, the value nearest 24,000. The engine is
still 41% above the planned count at that value. About 11,000 of its
cells do not scale with ``CONTEXTS``: the class map with its two
256-entry read multiplexers (about 7,400 cells) and the result formatter
(about 4,300 cells, mostly its record register and output FIFO). No
function was cut or padded to move the count. With four engines the
block is near 175,000 instances before clock tree and hold repair,
against the 110,000 planned.

The counts after the first clock tree and hold repair are given below.

===============  ==========  ============  ==============  =====================
Level            Cells       Hold buffers  Clock tree      Run
===============  ==========  ============  ==============  =====================
``rxe_engine``   37,291      2,905         1,535           engine-route-1
``rxe_top``      47,062      6,222         1,483           top-cts-3
``rxe_top``,     51,313      4,227         1,651           staging-order,
current RTL                                                section 7
===============  ==========  ============  ==============  =====================

The engine's hold buffers are 7.8% of its cells, against the 5% estimated
above, and they move the count further from 24,000, not nearer.
``CONTEXTS`` therefore stays at 4, the smallest accepted value. The block
holds about 196,000 instances with four engines.

14. Late kit update and ECO
===========================

14.1 Kit changes
----------------

After sign-off the kit update bans every sub-x1 drive variant (xp33, xp5,
xp67) and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to
M7. A project script applies both to run-time copies of the installed
kit under ``build/``.

14.2 Preparation in the first build
-----------------------------------

The first build is made ready for the update in these ways.

* The stock platform keeps sub-x1 cells out of ABC, flop mapping and
  repair, but its adder map places ``HAxp5`` at every adder bit with a
  constant input, and the don't-use list does not reach that map.
  Synthesis uses an adder map without banned cells from the first run,
  because the ECO has no larger half adder to resize to.
* The hold cells ``HB1xp67`` to ``HB4xp67`` are banned, so hold repair
  uses BUF cells from the start.
* ``FILLERxp5``, the only one-site filler, is banned. ``FILLER`` (two
  sites) and ``TAPCELL_WITH_FILLER`` (three sites) fill any gap of two
  sites or more, so placement must leave no one-site gap.
* A project script counts banned masters in the synthesized netlist and
  the final database of each level.

14.3 ECO rules
--------------

The ECO works on the frozen databases. The outline, macro placement and
partition pins stay as frozen, and the frozen RTL and scripts are left
unchanged so that the frozen build can be remade. One ``rxe_engine`` ECO
serves all four placements, and the top ECO then uses its updated views.
At each level, banned instances are resized to the nearest allowed drive
and legalized in place, hold is repaired with BUF cells, fill is rebuilt
without ``FILLERxp5`` and the changed nets are rerouted. An RTL or test
change needed by the ECO is a patch that the build applies to a copy.
The ECO has a separate sign-off configuration with the same limits and the
updated capacitance, and it is complete when both levels sign off with
no banned instance.

15. RTL freeze
==============

The RTL is frozen at commit ``0c357c0``, its last change before the
clock trees and routing of both levels. Those stages called for no RTL
change. The misses after the top's first trees were removed in the
constraints and the flow (runs top-cts-2 and top-cts-3), and the
surviving mutants of the top's mutant run want tests, not design
changes. A later RTL change needs a reason from a report, a review
finding or a failing test, and is listed in this section with that
reason.

The changes since the freeze are listed in the table below.

===========  =======================  ======================================
Commit       Units                    Reason
===========  =======================  ======================================
``1e10637``  ``rxe_staging``,         runs of 64-byte packets to one engine
             ``rxe_top``,             scanned at about 1.9 GB/s, because
             ``rxe_distributor``      staging took 12 packets per engine
                                      (section 4.4, run record
                                      staging-descriptors)
``daa2e37``  ``rxe_staging``,         the distributor saw only the eight
``78adfc8``  ``rxe_top``,             oldest packets of an engine, so a
``b4fcabb``  ``rxe_distributor``      packet of another context waited
``aaf3ef7``                           behind eight packets of a parked
                                      context (section 1.2), and traffic
                                      with matches scanned at 2,141 MB/s
                                      in the ``context_order`` run against
                                      3,235 before ``1e10637``; the later
                                      commits take the list search, the
                                      late reserve, the row ends and the
                                      pick order off paths that left the
                                      placed top at -253.7 ps (run record
                                      staging-descriptors)
``65c2597``  ``rxe_staging``,         a sweep of the list could make a
``7bab2de``  ``rxe_top``,             context's newest packet current
``6c5a3b8``
             ``rxe_distributor``      ahead of its older ones once the
                                      list wrapped, and a younger context
                                      was fed while a context's next
                                      packet was loaded, so runs on one
                                      flow per engine scanned at 3,573
                                      MB/s (sections 1.2 and 4.4, run
                                      record staging-order); the last
                                      commit keeps the sweep's threshold
                                      in flops, after a placed miss of
                                      -230.2 ps
===========  =======================  ======================================
