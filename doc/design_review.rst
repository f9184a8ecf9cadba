.. ---------------------------------------------------------------
.. design_review.rst  Bukavu-RXE design review results
.. ---------------------------------------------------------------

==========================
Bukavu-RXE design review
==========================

1. Plan review
==============

Before design work the plan was checked by working concrete cases
through it and recomputing its budgets. Each fault found is listed in the
table below with its failing case, its severity, the fix and the run or
check that covers it. Section numbers refer to the *Bukavu-RXE design
specification* unless the *Bukavu-RXE interface specification* is named.
Runs are those of the top-level testbench (workload, random_order,
short_packets, staging, dense, backpressure, tables, errors,
core_reset, apb_reset, reset_min, context_order) and of the engine
testbench (basic, history, order).

.. list-table::
   :header-rows: 1
   :widths: 5 14 30 8 25 25

   * - No.
     - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Random engine order
     - With one ``in_tready`` and 4 KB of staging per engine, saturated
       match-free traffic with a random engine per packet stays below 4
       bytes a cycle (a queue model gave 3.07 with 1,500-byte packets).
       Runs of packets to one engine fill its staging and starve the
       others.
     - serious
     - The rate is stated for equal byte totals per engine within
       staging (section 2.1). Random order is reported without a bar.
     - workload run (3,600 MB/s bar), staging run (runs of 24 packets
       of 64 bytes to one engine at the 3,600 MB/s bar, then 3,840 bytes
       staged while paused with packets of 64 to 768 bytes), random_order
       run (rate printed)
   * - DR2
     - Captures of ambiguous patterns
     - ``(a|ab)(bcd|c)`` on ``xabcdx`` gives two matches that start at
       the same byte. Both capture passes make the same tag writes over
       ``abc``, but group 1 must be ``ab`` in one record and ``a`` in the
       other.
     - serious
     - Capture groups only in one-pass patterns. The table compiler
       rejects the others, whose records carry start and end only
       (section 1.3).
     - tables run with that pattern and stream, engine basic run with a
       one-pass pattern whose captures are checked
   * - DR3
     - Forward pass blocked by a parked context
     - Context 3 holds a 1,500-byte packet with a match end at byte 100.
       With one in-order queue per engine the next bytes are those of
       context 3, so the forward pass idles through the reverse and
       capture passes (up to about 520 cycles).
     - serious
     - Input slots per context with credits in the hub, and packets of
       different contexts sent out of arrival order (sections 1.2 and
       2.3).
     - context_order run, engine order run (coverage that the forward
       pass consumes bytes while the reverse pass is busy)
   * - DR4
     - Reset of gated flops and of ``in_tready``
     - The context store clock is gated off while ``rst_n`` is low, so a
       parked flag survives a core reset and the next packet of that
       flow waits indefinitely. ``in_tready`` stays high for one or two
       edges after ``rst_n`` falls, so a beat is accepted in reset.
     - serious
     - ``rxe_clock_gate`` ORs the reset into the enable. ``in_tready``,
       ``res_valid`` and ``apb_pready`` are forced low by the
       asynchronously asserted reset (section 7.1).
     - four-state reset check (``tests/xcheck``), core_reset run (reset
       while a context is parked, then a packet of that flow in the
       first cycle after it), reset_min and apb_reset runs
   * - DR5
     - Packets with a keep error
     - A 20-beat packet whose last beat has ``in_tkeep`` 0xFF00 is found
       bad after its earlier beats were scanned. Store-and-forward
       instead deadlocks on a 9,000-byte packet, which exceeds 4 KB of
       staging.
     - serious
     - Drop from the bad beat to ``in_tlast``, count the packet and clear
       the context in order with its data (section 1.3). A beat with
       ``in_tkeep`` all zero is legal.
     - errors run (bad keep on the first, middle and last beat of 1, 20
       and 600-beat packets, against the model)
   * - DR6
     - Reverse walk without a floor
     - At ``CONTEXTS`` 16 a context keeps 128 bytes, and a 180-byte match
       walks into ring slots holding newer bytes. After reset, a match
       ending at byte 5 of ``[a-z]*abc`` walks into unwritten SRAM.
     - serious
     - A valid history byte count per context, at which the reverse pass
       stops (section 4.3).
     - engine history run (matches one byte shorter than the depth,
       equal to it and one byte longer, and in the first bytes of a
       stream), dense run
   * - DR7
     - Table loads during traffic
     - A match end is flagged with the old table, a reverse-bank word
       then lands, and the reverse pass runs the new automaton and
       reports a wrong start.
     - serious
     - Loads only while paused with all engines idle, otherwise
       ``apb_pslverr``. Software clears the affected contexts before it
       resumes (*Bukavu-RXE interface specification*, section 5.3).
     - tables run (a load in mid-traffic refused with results unchanged,
       and pause, load, clear and resume with a match in flight)
   * - DR8
     - Counters in the APB domain
     - One-beat packets with an invalid flow ID arrive in every core
       cycle, and a pulse synchronizer into the 100 MHz domain passes
       about one event in 18.
     - serious
     - Counters run on the core clock and are read through a snapshot
       request and acknowledge (section 6.4).
     - errors run (back-to-back bad flow IDs, counter reads checked
       against the testbench count)
   * - DR9
     - Banned half adders from the stock adder map
     - The platform adder map places ``HAxp5`` at every adder bit with a
       constant input, and the don't-use list does not reach it. The
       frozen netlists would hold banned cells with no larger half adder
       to resize to.
     - serious
     - An adder map without banned cells from the first synthesis, and
       ``HAxp5`` listed as banned (section 14.2).
     - banned-cell check (``checks/banned_cells``) on the synthesized
       netlist and final database of each level
   * - DR10
     - Context load ahead of the store update
     - Context A, then a one-byte packet of B, then A again. The state of
       A is loaded from the store before the last update of the loop
       reaches it.
     - minor
     - The update of the outgoing context bypasses into the load.
     - engine order run (A, B, A and A, A with a match across the
       boundary of packets of A), context_order run
   * - DR11
     - Single-port result queue
     - With a backlog each cycle either writes or reads, so
       ``res_valid`` is high at most every other cycle.
     - minor
     - Bypass while the queue is empty, and the limit stated
       (*Bukavu-RXE interface specification*, section 4.1).
     - dense and backpressure runs (words per cycle on the results port)
   * - DR12
     - ``CONTEXTS`` not a power of two
     - At ``CONTEXTS`` 12 each context would get 170.67 bytes of
       history.
     - minor
     - ``floor(256/CONTEXTS)`` words per context, with ring pointers that
       wrap by compare (section 4.3).
     - engine testbench elaborated at ``CONTEXTS`` 4, 12 and 16 (make
       target engine-contexts), outside sign-off
   * - DR13
     - Bumps modelled as points
     - One point source per bump, 50 um apart, concentrates the current
       and puts the top drop at 1.9 to 2.75%, over its 2% share. Sources
       spread under a 16 um pad give about 1.3%.
     - minor
     - Each bump is given as the strap points under its pad
       (section 10).
     - sign-off IR check of the top with those sources, and of the
       partition
   * - DR14
     - Hold buffers missing from the cell count
     - About five buffers on each of about 640 register-fed SRAM inputs
       add about 3,200 cells per engine, 13% of 24,000.
     - minor
     - Hold buffers counted when ``CONTEXTS`` is set, and the ``wd_in``
       pins of the four banks driven from one trunk (sections 6.1 and
       13).
     - cell counts at placement and after the first clock tree and hold
       repair
   * - DR15
     - Loop budget without derate and bank skew
     - 794 ps before the late derate is about 756 ps of raw delay, and
       about 10 ps of skew between the clock pins of the banks was left
       out.
     - minor
     - Both rows added to the loop budget (section 6.1).
     - DFA loop path report (``rd_out`` to ``addr_in``) at SS with the
       sign-off derates

2. Second review
================

A second reading of the plan found the five faults below. For each, the
table says whether the plan had it and what the specification now rules.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 17 26 20

   * - No.
     - Failing case
     - Severity
     - In the plan
     - Ruling
     - Covered by
   * - DR16
     - Beats with ``in_tkeep`` all zero each take an input slot but hold
       no byte whose scan frees it, so the credits of the context run out
       and the block hangs.
     - serious
     - No. The plan made such beats legal without saying how they pass
       staging.
     - ``rxe_ingress`` removes zero-byte beats before staging and keeps
       the packet end (section 1.3).
     - errors run
   * - DR17
     - A drop inside a packet must reset the context, but the reset had
       no path ordered with the earlier bytes of that context, which may
       still be in staging, in the input slots or in a parked pass.
     - serious
     - No. The plan required the reset and gave it no path.
     - A clear word (``feed_kind`` 1) travels in order with the data of
       the context and under its credit. The engine applies it after the
       earlier bytes and any parked passes (section 1.3).
     - errors run
   * - DR18
     - A complete match at the start of a stream was to be flagged
       truncated, and a match longer than the history had no defined
       start.
     - serious
     - In part. The plan had the valid byte count and the flag, but not
       these outcomes.
     - Truncated only when older bytes were discarded and the reverse
       state is still live. With no accepting position found, the start
       is the oldest byte consumed, ``found`` is 0 and no capture pass
       runs (section 4.3, and the *Bukavu-RXE interface specification*,
       section 6.3).
     - dense run, engine history run
   * - DR19
     - Rotation with engine 0 always at 1,518 bytes and the others at 64
       carries 1,710 bytes per 1,518-cycle round, about 1.13 bytes a
       cycle. Random sizes drift about 4 KB apart after some 50 rounds.
     - serious
     - No. The plan claimed the rate for any rotation with packets of 64
       to 1,518 bytes.
     - The condition is equal byte totals per engine within staging. The
       workload is built to it, and unbalanced sizes are reported
       without a bar (section 2.2).
     - random_order run, workload run
   * - DR20
     - With two slots per context, the word behind a freed slot can hold
       one byte, and the engine idles while the credit returns. 65-byte
       packets with one flow per engine scan at about 3.39 GB/s.
     - serious
     - No. The plan buffered two beats per context.
     - Three slots per context, and packing in staging so that only the
       last word of a packet is short (section 2.3).
     - short_packets run with the 3,600 MB/s bar
