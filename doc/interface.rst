.. ---------------------------------------------------------------
.. interface.rst  Bukavu-RXE ports, registers and behaviour
.. ---------------------------------------------------------------

=====================================
Bukavu-RXE interface specification
=====================================

1. Overview
===========

Bukavu-RXE finds the bounds of regular-expression matches in packet
streams. Packets enter on a 128-bit AXI4-Stream port and are assigned by
their flow ID to one of four match engines and to one stream context in
that engine. The packets of one flow form one continuous byte stream. For
every byte at which the forward automaton accepts, the block reports a
match record with the end offset, the leftmost start offset and, where the
loaded pattern set allows it, the capture tags. Tables are loaded over APB
while the scan is paused.

This document gives everything that can be seen at the ports and
registers of ``rxe_top`` and at the pins of the ``rxe_engine`` partition,
to the level needed to verify the block. The design of the units, the
floorplan and the clocking are in the *Bukavu-RXE design specification*.

Sizes used below:

=================  =======  =============================================
Name               Value    Meaning
=================  =======  =============================================
``CONTEXTS``       4        stream contexts per engine
``ENGINES``        4        engines in the block
``DEPTH``          512      history bytes per context, 8 x floor(256/CONTEXTS)
``BEATS``          3        input buffer slots per context in an engine
``SCAN_CHAINS``    8        top-level scan chains
=================  =======  =============================================

2. Top-level ports
==================

Every port is synchronous to ``clk`` unless the table says otherwise.

==================  =====  ======  ===========================================
Port                Dir    Width   Function
==================  =====  ======  ===========================================
``clk``             in     1       core clock, 900 MHz
``rst_n``           in     1       core reset, active low, asynchronous assert
``in_tdata``        in     128     ingress data, byte 0 in bits 7:0
``in_tkeep``        in     16      ingress byte enables
``in_tlast``        in     1       last beat of a packet
``in_tuser``        in     8       flow ID, read on the first beat of a packet
``in_tvalid``       in     1       ingress beat valid
``in_tready``       out    1       ingress beat accepted when high with valid
``res_data``        out    64      result word
``res_last``        out    1       last word of a match record
``res_valid``       out    1       result word valid
``res_ready``       in     1       result word accepted when high with valid
``apb_pclk``        in     1       APB clock, 100 MHz, asynchronous to clk
``apb_presetn``     in     1       APB reset, active low, asynchronous assert
``apb_psel``        in     1       APB select (pclk)
``apb_penable``     in     1       APB enable (pclk)
``apb_pwrite``      in     1       APB write (pclk)
``apb_paddr``       in     12      APB byte address (pclk)
``apb_pwdata``      in     32      APB write data (pclk)
``apb_prdata``      out    32      APB read data (pclk)
``apb_pready``      out    1       APB ready (pclk)
``apb_pslverr``     out    1       APB error response (pclk)
``scan_en``         in     1       scan shift enable
``scan_mode``       in     1       scan mode, bypasses the reset synchronizers
``scan_in``         in     8       scan chain inputs
``scan_out``        out    8       scan chain outputs
==================  =====  ======  ===========================================

``scan_en`` and ``scan_mode`` are held low in functional operation.

3. Ingress
==========

3.1 Beats and packets
---------------------

A beat is transferred in a cycle in which ``in_tvalid`` and ``in_tready``
are both high. ``in_tkeep`` must be packed from byte 0: it holds ``2^n - 1``
for a beat of ``n`` bytes, ``n`` from 0 to 16. A beat with ``in_tkeep`` all
zero is legal and carries no byte. Any beat of a packet may be partial.
The flow ID is taken from ``in_tuser`` on the first beat of a packet and
ignored on the others.

The flow ID maps to an engine and a context as shown in the table below.

==============  ============================================
Flow ID bits    Meaning
==============  ============================================
``[1:0]``       engine
``[5:2]``       context in that engine
``[7:6]``       must be zero
==============  ============================================

A flow ID is invalid when bits 7:6 are not zero or the context is not
below ``CONTEXTS``. With ``CONTEXTS`` at 4 the valid flow IDs are 0 to 15.

3.2 Dropped packets
-------------------

A packet with an invalid flow ID is dropped whole and counted once in the
``drops`` counter of the engine named by bits 1:0 of its flow ID, and in
no other counter, whatever its keep pattern.

A beat whose ``in_tkeep`` is not packed from byte 0 is a keep error. That
beat and every later beat up to and including ``in_tlast`` are dropped.
The bytes of the packet before the bad beat are scanned as usual. Once
they are scanned, the context is cleared in order with its data (section
6.4), so the first byte of the next packet of that flow has stream offset
0. The packet is counted once in ``errors``, and not in ``packets``.

Every accepted beat that is not dropped adds its bytes to ``bytes``. A
packet that ends without a drop adds 1 to ``packets``.

3.3 Ordering and throughput
---------------------------

Packets of one flow are scanned in arrival order, so their bytes form one
stream. Packets of different flows in one engine can be scanned out of
arrival order, because the distributor skips a packet whose context has
no input buffer credit.

Each engine scans one byte per cycle when it has bytes. The block holds
3.6 GB/s (4 bytes per cycle at 900 MHz) on match-free traffic of packets
of 64 bytes or more when the four engines receive equal byte totals,
within what each engine's staging holds (section 7.2). Traffic that
sends more bytes to one engine than to the others fills that engine's
staging, ``in_tready`` then falls for every flow, and the rate drops to
what the busiest engine scans.

``in_tready`` is low while ``rst_n`` is low and until the first cycle in
which the core logic is out of reset.

4. Results
==========

4.1 Handshake
-------------

A result word is transferred in a cycle in which ``res_valid`` and
``res_ready`` are both high. The words of one record are sent
back to back in the order below, and ``res_last`` is high on the last
one. ``res_valid`` can fall between the words of a record.
``res_valid`` is low while ``rst_n`` is low.

Records of one flow come out in the order of their end offsets. Records
of different flows have no defined order.

With a backlog in the result queue, its writes and reads take turns on
its single port, so while records keep arriving the port gives about one
word every two cycles.

4.2 Match record
----------------

A record has two words, or four when it carries capture tags. The tables
below give the fields of each word.

Word 0, header:

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
63:56      ``flow``        flow ID
55:51      reserved        zero
50         ``captures``    1 when words 2 and 3 follow
49         ``truncated``   the start search ran out of history (section 6.3)
48         ``found``       an accepting start position was found
47:40      ``tag_mask``    bit k is set when tag k was written
39:32      reserved        zero
31:0       ``end``         stream offset of the last byte of the match
=========  ==============  ===================================================

Word 1:

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
63:32      reserved        zero
31:0       ``start``       stream offset of the first byte of the match
=========  ==============  ===================================================

Words 2 and 3, present when ``captures`` is 1: tag k is at word
``2 + k / 4``, bits ``16 * (k % 4) + 15`` to ``16 * (k % 4)``. It holds the
stream offset of the byte whose transition wrote tag k, less ``start``,
modulo 65,536. A tag that was not written reads zero and has its
``tag_mask`` bit clear.

Stream offsets count the bytes of a flow from 0, starting at the last
reset or clear of its context, and wrap at 2^32.

5. Registers
============

5.1 Access
----------

The register file is on ``apb_pclk``. A master must wait for
``apb_pready`` on every transfer. Writes to ``LOAD_GO`` and ``SNAPSHOT``
wait for the core clock domain (section 5.4), and every other transfer
completes with at most one wait state. A transfer whose setup phase
falls within two ``apb_pclk`` cycles after ``apb_presetn`` rises can
take two wait states more, because the register file leaves reset through
a synchronizer. An address that the
map does not list, a write to a read-only register and a read of a
write-only register complete with ``apb_pslverr`` high, read zero and
change nothing. ``apb_pready`` is low while ``apb_presetn`` is low.

5.2 Register map
----------------

The map below uses byte addresses. Every register is 32 bits wide.

============  ==============  ======  ============  ==========================
Address       Name            Access  Reset         Function
============  ==============  ======  ============  ==========================
0x000         ``ID``          RO      0x52584531    block identifier
0x004         ``CTRL``        RW      0x00000000    control
0x008         ``STATUS``      RO      see below     status
0x010         ``LOAD_DATA0``  RW      0x00000000    load word bits 31:0
0x014         ``LOAD_DATA1``  RW      0x00000000    load word bits 63:32
0x018         ``LOAD_DATA2``  RW      0x00000000    load word bits 95:64
0x01C         ``LOAD_DATA3``  RW      0x00000000    load word bits 127:96
0x020         ``LOAD_ADDR``   RW      0x00000000    load word kind and address
0x024         ``LOAD_GO``     WO      --            sends the load word
0x030         ``SNAPSHOT``    WO      --            copies every counter
0x100-0x17C   ``COUNT``       RO      0x00000000    counter snapshots
============  ==============  ======  ============  ==========================

``CTRL`` fields:

=====  =========  ==========================================================
Bits   Field      Meaning
=====  =========  ==========================================================
0      ``pause``  stop sending data to the engines
31:1   reserved   write zero, read zero
=====  =========  ==========================================================

``STATUS`` fields (read-only, reset value 0 except ``core_reset``):

=====  ===============  ====================================================
Bits   Field            Meaning
=====  ===============  ====================================================
0      ``paused``       the core has seen ``pause`` and sends no data beat
1      ``idle``         ``paused`` and every engine is idle
2      ``core_reset``   the core clock domain is in reset
31:3   reserved         zero
=====  ===============  ====================================================

An engine is idle when it holds no data beat, no context is parked and
every result word has left it. ``STATUS`` bits 0 to 2 are synchronized
from the core domain and lag it by up to four ``apb_pclk`` cycles.

``LOAD_ADDR`` fields:

=======  ========  =========================================================
Bits     Field     Meaning
=======  ========  =========================================================
9:0      ``addr``  table or configuration address (section 6.5)
15:10    reserved  write zero, read zero
17:16    ``kind``  2 for a table word, 3 for a configuration word
31:18    reserved  write zero, read zero
=======  ========  =========================================================

``COUNT`` holds the snapshot of counter ``k`` of engine ``e`` at address
``0x100 + 0x20 * e + 4 * k``. The counters are, by ``k``: 0 ``packets``,
1 ``bytes``, 2 ``matches`` (records taken from the engine by the hub),
3 ``drops``, 4 ``errors``,
5 ``scanned`` (bytes scanned by the forward pass). Addresses with ``k``
of 6 and 7 read zero without error. The counters
run on the core clock, count every event, wrap at 2^32 and are cleared
by the core reset. The snapshot registers are cleared by the core reset
too, and a ``COUNT`` read from the fall of ``rst_n`` until
``STATUS.core_reset`` reads 0 again returns an undefined value.

5.3 Table loads
---------------

Tables, the byte-class map and the start states are changed only while
the scan is paused. Software sets ``CTRL.pause``, waits for
``STATUS.idle``, and then writes ``LOAD_DATA0`` to ``LOAD_DATA3``,
``LOAD_ADDR`` and ``LOAD_GO`` for each word. A ``LOAD_GO`` write is sent
to every engine only when the core domain finds ``pause`` set and every
engine idle at the time the request arrives. Otherwise it completes with
``apb_pslverr`` high and nothing changes. It also completes with
``apb_pslverr`` for a ``kind`` other than 2 or 3, and for a configuration
address above 9. Software clears the contexts whose streams the new
tables would misread, and then clears ``CTRL.pause``.

5.4 Transfers between the clocks
--------------------------------

``LOAD_GO`` and ``SNAPSHOT`` writes hold ``apb_pready`` low while the
request crosses to the core clock domain and its answer comes back. This
takes at most 4 ``clk`` cycles and 6 ``apb_pclk`` cycles. A ``SNAPSHOT``
write copies all twenty-four counters in one core cycle, so the snapshot is
consistent. A ``SNAPSHOT`` write fails only while ``STATUS.core_reset``
is 1 or when a core reset begins before it completes, so it never fails
from four ``apb_pclk`` cycles after ``rst_n`` rises until the next core
reset. If the core domain is in reset when either write arrives, or
enters reset before it answers, the write completes with
``apb_pslverr`` high within 8 ``apb_pclk`` cycles of the later of its
access phase and the fall of ``rst_n``. A write that the core answered
before the reset can complete with either response.

6. Engine behaviour
===================

6.1 Automata and the transition entry
-------------------------------------

Each engine holds the same tables. Every byte is first mapped by the
byte-class map to one of 16 classes. A transition entry is 16 bits wide:

=======  ==============  ====================================================
Bits     Field           Meaning
=======  ==============  ====================================================
7:0      ``next``        next state
8        ``accept``      the next state accepts
9        ``dead``        no accepting state can be reached from the next state
10       ``tag_valid``   this transition writes a capture tag
13:11    ``tag_slot``    the tag written, 0 to 7
15:14    reserved        zero
=======  ==============  ====================================================

The forward banks hold two automata in one 256-state space: the
unanchored forward automaton and the anchored tagged automaton. The
reverse banks hold the reverse automaton. Entry ``(state, class)`` is in
bank ``class[3]``, row ``state``, lane ``class[2:0]``.

6.2 Forward pass
----------------

A context starts in the forward start state. For every byte of its
stream, the forward pass takes the entry of the current state and the
byte's class. When ``accept`` is set, the byte ends a match at its stream
offset ``end``. The context is then parked: the forward pass leaves its
later bytes until the record for this match has been formed, and scans
other contexts meanwhile.

6.3 Reverse pass
----------------

The reverse pass starts in the reverse start state at byte ``end`` and
walks backward through the history of the context, taking one reverse
entry per byte. Each entry with ``accept`` set marks the byte it consumed
as a start candidate, and the last candidate is the reported ``start``.
The walk stops after an entry with ``dead`` set, or after the oldest byte
held.

Let ``n`` be the number of bytes of the context's stream up to and
including byte ``end`` since the context was last cleared, counted
without wrap and saturating above ``DEPTH``. The history holds the newest
``min(n, DEPTH)`` of them, and the walk consumes at most that many bytes.
The flags are set as follows.

* ``found`` is 1 when some entry had ``accept`` set.
* ``truncated`` is 1 when the walk stopped at the oldest byte held with
  ``dead`` clear on its last entry, and the stream had bytes before that
  byte (``n > DEPTH``).
* When ``found`` is 0, ``start`` is the offset of the oldest byte that the
  walk consumed.

6.4 Capture pass and context clears
-----------------------------------

When the configuration enables captures and ``found`` is 1, the capture
pass starts in the anchored start state at byte ``start`` and takes one
forward-bank entry per byte up to and including byte ``end``. Every entry
with ``tag_valid`` set writes the offset of the byte it consumed to tag
``tag_slot``, replacing an earlier value. The record then has four words.
Otherwise the record has two words, with ``captures`` and ``tag_mask``
zero.

A context is cleared by the core reset, by a configuration clear word,
and by a keep error in its stream. A keep error clears it in order with
its data: after every byte accepted before the bad beat has been scanned
and every record of those bytes has been formed. A cleared context
restarts at offset 0 with an empty history, and takes the forward start
state in force when its first byte is scanned.

6.5 Load words
--------------

A table word (``kind`` 2) writes 128 bits, eight entries, into one bank
row of every engine:

==========  ===============================================
``addr``    Meaning
==========  ===============================================
9:8         bank: 0 forward 0, 1 forward 1, 2 reverse 0, 3 reverse 1
7:0         row, which is the state
==========  ===============================================

Lane ``l`` of the row, bits ``16 * l + 15`` to ``16 * l``, is the entry for
class ``8 * bank[0] + l``.

A configuration word (``kind`` 3) has these addresses:

==========  ===================================================================
``addr``    Content
==========  ===================================================================
0 to 7      byte-class map: the class of byte ``v`` is in word ``v / 32``,
            bits ``4 * (v % 32) + 3`` to ``4 * (v % 32)``
8           bits 7:0 forward start state, 15:8 anchored start state,
            23:16 reverse start state, 24 capture enable
9           context clear: bit ``c`` of bits 15:0 clears context ``c`` of
            every engine
==========  ===================================================================

Other bits of words 8 and 9 are ignored.

The core reset clears the class map (every byte in class 0), the start
states (state 0) and capture enable. It does not clear the banks, whose
contents are then undefined until software loads them again.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a
synchronizer on ``clk``. It must be held low for at least 16 ``clk``
cycles and 4 ``apb_pclk`` cycles, which covers the synchronizers of both
directions and the engines' registered reset.

A core reset alone clears all core-domain state: staging, the contexts,
the counters and snapshots, the result queue, the class map and the
start states. Beats and result words in flight are lost. ``in_tready``
and ``res_valid`` are low from the cycle in which ``rst_n`` falls until
the core logic is out of reset. The APB registers keep their values, so
``CTRL.pause`` still applies after the reset. A ``LOAD_GO`` or
``SNAPSHOT`` write in progress completes as section 5.4 states, and
``STATUS.core_reset`` reads 1 until the reset has ended.

7.2 APB reset
-------------

``apb_presetn`` is asserted asynchronously and released through a
synchronizer on ``apb_pclk``. It must be held low for at least 4
``apb_pclk`` cycles and 4 ``clk`` cycles.

An APB reset alone clears the registers of section 5 to their reset
values, so ``CTRL.pause`` becomes 0 and the core resumes sending data.
The core domain, the counters, their ``COUNT`` snapshots and the tables
are not affected. A load word or snapshot already accepted by the core
domain completes there. ``apb_pready`` is low while ``apb_presetn`` is
low.

Staging accepts beats while ``pause`` is set, until it is full. An
engine's staging is full when it holds 120 rows of 32 bytes (3,840
bytes: 4 KB less eight rows kept back) or 60 packets, whichever comes
first. Each packet takes whole rows, so a 65-byte packet takes three
rows (96 bytes), and packets of 64 bytes or more fill the rows no later
than the packet limit. ``in_tready`` falls once an engine holds more than
that, and the beats taken in the four cycles before staging sees them
are still stored. With ``CTRL.pause`` set, one engine therefore takes at
least 120 rows of such packets (3,840 bytes when their lengths are
multiples of 32) before ``in_tready`` falls, and at most five beats
more.

8. Shared resources
===================

Where requests can meet on one resource, the outcome is as shown in the
table below.

===================  =====================================  ==============================================
Resource             Requests                               Outcome
===================  =====================================  ==============================================
forward bank port    forward pass, capture pass, table      Table writes only reach idle engines. The
                     write                                  capture pass wins over the forward pass, which
                                                            holds its state in that cycle.
reverse bank port    reverse pass, table write              Table writes only reach idle engines.
history port         forward write, reverse read, capture   Order is free to the user. Each pass keeps one
                     read                                   byte per cycle, because a word holds 8 bytes.
staging memory       ingress write, distributor read        Order is free to the user. Beats of one flow
                                                            leave in arrival order.
feed bus             data beats of four engines, load       A load word goes first. Data beats go to the
                     words                                  oldest packet with words to send in each
                                                            engine. A younger packet of another context,
                                                            any that staging holds for the engine, is
                                                            sent only while the oldest has no credit and
                                                            the engine has scanned nothing for 16 cycles.
result merge         records of four engines                Records are never interleaved. Engines are
                                                            served in turn.
APB against core     register access while core runs        Loads are refused unless paused and idle.
                                                            ``pause`` never cuts a packet's bytes short:
                                                            every staged byte is scanned later.
===================  =====================================  ==============================================

9. Engine partition pins
========================

``rxe_engine`` has the pins below. Every input is registered next to its
pin and every output comes from a register.

=========================  =====  =====  ===========================================
Pin                        Dir    Width  Function
=========================  =====  =====  ===========================================
``clk``                    in     1      core clock
``rst_n``                  in     1      synchronous reset, active low
``feed_valid``             in     1      feed word valid for this engine
``feed_kind``              in     2      0 data, 1 context clear, 2 table, 3 configuration
``feed_context``           in     4      context of a data or clear word
``feed_count``             in     5      bytes in a data word, 1 to 16
``feed_addr``              in     10     address of a table or configuration word
``feed_data``              in     128    data bytes, byte 0 first, or load word
``stat_credit_valid``      out    1      one input buffer slot was freed
``stat_credit_context``    out    4      context of the freed slot
``stat_idle``              out    1      engine idle (section 5.2)
``stat_scanned``           out    1      the forward pass scanned one byte
``match_valid``            out    1      record word valid
``match_last``             out    1      last word of a record
``match_data``             out    64     record word; flow bits 57:56 are zero
``match_ready``            in     1      hub can take record words
``scan_en``                in     1      scan shift enable
``scan_in``                in     4      scan chain inputs
``scan_out``               out    4      scan chain outputs
=========================  =====  =====  ===========================================

Feed words:

* A data word (kind 0) carries ``feed_count`` bytes of one context in
  ``feed_data``, byte 0 first. It takes one input buffer slot of that
  context. Each context has ``BEATS`` slots (3) and the hub holds one
  credit for each.
* A clear word (kind 1) carries no bytes and takes one slot of its
  context. It clears the context once every earlier word of that context
  has been scanned and every record of those bytes has been formed.
* Table (kind 2) and configuration (kind 3) words need no credit. They are
  sent only while the engine is idle, and the engine applies them within
  one cycle.

The engine pulses ``stat_credit_valid`` for one cycle each time it frees a
slot, and at most once a cycle. After reset the hub holds ``BEATS``
credits for every context, and sends no feed word before the second
cycle in which ``rst_n`` is high at the pin.

The engine sends record words with ``match_valid`` only in cycles that
follow a cycle in which its registered copy of ``match_ready`` was high.
The hub must accept every word sent. Its receive buffer for each engine
therefore holds every word that can arrive after it lowers
``match_ready``, which is one word for each register on the round trip
between the hub's buffer and the engine's output register.
The engine fills bits 57:56 of the header with zero, and the hub
replaces them with the engine number.
