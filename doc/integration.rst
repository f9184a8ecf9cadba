.. ---------------------------------------------------------------
.. integration.rst  Bukavu-RXE integration notes for the chip team
.. ---------------------------------------------------------------

==============================
Bukavu-RXE integration notes
==============================

1. Outline
==========

1.1 Top level
-------------

``rxe_top`` is an L-shaped hard block. Its die is a rectangle with the
northeast quarter removed, and that notch is left to the neighbouring
TCAM macro. The top database holds a routing obstruction on M1 to M9
over the notch. The figures below are read from the final database of
run top-eco-2.

=======================  ==========================================================
Item                     Value
=======================  ==========================================================
die corners (um)         (0, 0), (518.4, 0), (518.4, 196.56), (259.2, 196.56),
                         (259.2, 393.12), (0, 393.12)
notch                    259.2 x 196.56 um, above y = 196.56 um and east of
                         x = 259.2 um
bounding box             518.4 x 393.12 um, 203,793 um2 (goal 204,000 um2 at most)
area of the L            152,845 um2
core inset               1.08 um from each die edge
spine                    y = 176.31 to 196.56 um, across the full width
=======================  ==========================================================

The design specification, section 8.2, plans the die from a partition of
110 x 175 um. The die follows the hardened partition of section 1.3
instead, with 10.152 um channels between the partitions of a pair.

1.2 Partition placement
-----------------------

The four partitions are placed as the table below shows (run top-eco-2).
The pin edge of each faces the spine and stands 1.08 um from it.

=============  ====================  ===========  ==========
Instance       Origin (um)           Orientation  Pin edge
=============  ====================  ===========  ==========
``u_engine0``  (2.160, 197.640)      R0           south
``u_engine1``  (134.352, 197.640)    R0           south
``u_engine2``  (261.360, 2.970)      MX           north
``u_engine3``  (393.552, 2.970)      MX           north
=============  ====================  ===========  ==========

1.3 Partition outline
---------------------

``rxe_engine`` is a rectangle of 122.04 x 172.26 um (21,023 um2, goal
21,100 um2 at most), with a core of 119.88 x 170.10 um inset 1.08 um from
each side. Its abstract from run engine-route-1 blocks M1 to M6 from
x = 1.08 to 120.96 um and from y = 0 to 171.24 um.

2. Pins
=======

2.1 Top level
-------------

Each signal port is one pin on the die edge, 0.48 um deep and 0.024 um
wide. Pins are on M4 along the west and east edges and on M5 along the
south edge. Buses are placed bit 0 first, from south to north on the
west and east edges and from west to east on the south edge. No pin is
on a north edge or on the edges of the notch. Positions are pin centres
along the edge in the final database of run top-eco-2.

The west edge (x = 0, M4) carries the ingress, with pins 1.008 um apart.

=====================  =====  ===  ======================
Group                  Pins   Dir  y (um)
=====================  =====  ===  ======================
``in_tvalid``          1      in   10.044
``in_tready``          1      out  11.052
``in_tlast``           1      in   12.060
``in_tuser[7:0]``      8      in   13.068 to 20.124
``in_tkeep[15:0]``     16     in   21.132 to 36.252
``in_tdata[127:0]``    128    in   37.260 to 165.276
=====================  =====  ===  ======================

The east edge (x = 518.4 um, M4) carries the results below the notch,
level with the spine, with pins 0.288 um apart.

=====================  =====  ===  ======================
Group                  Pins   Dir  y (um)
=====================  =====  ===  ======================
``res_valid``          1      out  176.844
``res_ready``          1      in   177.132
``res_last``           1      out  177.420
``res_data[63:0]``     64     out  177.708 to 195.852
=====================  =====  ===  ======================

The south edge (y = 0, M5) carries APB, clocks, resets and scan. APB pins
are 1.296 um apart and scan pins 5.136 um apart.

===============================================  =====  ===  ======================
Group                                            Pins   Dir  x (um)
===============================================  =====  ===  ======================
``apb_presetn``                                  1      in   10.044
``apb_psel``, ``apb_penable``, ``apb_pwrite``    3      in   11.340 to 13.932
``apb_paddr[11:0]``                              12     in   15.228 to 29.484
``apb_pwdata[31:0]``                             32     in   30.780 to 70.956
``apb_pclk``                                     1      in   72.252
``apb_prdata[31:0]``                             32     out  73.548 to 113.724
``apb_pready``, ``apb_pslverr``                  2      out  115.020 to 116.316
``rst_n``                                        1      in   127.644
``clk``                                          1      in   131.580
``scan_mode``                                    1      in   141.612
``scan_en``                                      1      in   146.748
``scan_in[7:0]``                                 8      in   151.884 to 187.836
``scan_out[7:0]``                                8      out  192.972 to 228.924
===============================================  =====  ===  ======================

2.2 Partition
-------------

The 235 signal pins of ``rxe_engine`` are on the south edge of its
outline, on M5, 0.48 um apart, bit 0 first from west to east (abstract of
run engine-route-1). ``u_engine2`` and ``u_engine3`` are mirrored about
x, which puts the pins on their north edge in the same west-to-east
order. The groups are given below with x measured from the partition
origin.

===============================================  =====  ===  ======================
Group                                            Pins   Dir  x (um)
===============================================  =====  ===  ======================
``scan_in[3:0]``                                 4      in   3.852 to 5.292
``scan_en``, ``rst_n``                           2      in   5.772 to 6.252
``feed_valid``, ``feed_kind[1:0]``,              22     in   6.732 to 16.812
``feed_context[3:0]``, ``feed_count[4:0]``,
``feed_addr[9:0]``
``feed_data[127:0]``                             128    in   17.292 to 78.252
``clk``                                          1      in   78.732
``match_ready``                                  1      in   79.212
``match_valid``, ``match_last``                  2      out  79.692 to 80.172
``match_data[63:0]``                             64     out  80.652 to 110.892
``stat_credit_valid``,                           7      out  111.372 to 114.252
``stat_credit_context[3:0]``, ``stat_idle``,
``stat_scanned``
``scan_out[3:0]``                                4      out  114.732 to 116.172
===============================================  =====  ===  ======================

``stat_credit_context[3:2]`` are tied to zero inside the partition at
``CONTEXTS`` 4 and have no timing arc in its Liberty views.

3. Routing layers
=================

The layers of each level are given below. M1 is used for pin access
only at both levels.

==============  ===========  ==========  ===================================  ======================
Level           Signals      Clock       Power                                Pins
==============  ===========  ==========  ===================================  ======================
``rxe_engine``  M2 to M6     M4 to M6    M1 and M2 rails, M5 and M6 straps    M5 signal, M6 supply
``rxe_top``     M2 to M7     M4 to M7    as the partition, and M7, M8 and     M4 and M5 signal,
                                         M9 straps                            M9 supply
==============  ===========  ==========  ===================================  ======================

Over a partition the top routes signals on M7 only, because the
partition abstract blocks M1 to M6. Its M7, M8 and M9 supply straps run
over the partitions too. M8 and M9 carry supply only and cover the whole
L, and no routing channel over ``rxe_top`` is given for the chip.

4. Power
========

4.1 Grid
--------

The block has one supply domain (``VDD``, ``VSS``). The partition grid
ends in M6 straps, which are its supply pins, and the top grid joins them
from M7 with vias at each crossing. The straps are listed below.

=======  ========  ==========  ======  =========================================
Layer    Width     Pitch       Level   Use
=======  ========  ==========  ======  =========================================
M1, M2   0.018 um  row         both    rails along the rows
M5       0.120 um  5.4 um      both    straps, vias to the SRAM M4 supply pins
M6       0.288 um  5.4 um      both    straps, supply pins of ``rxe_engine``
M7       0.544 um  10.8 um     top     straps joining the partition pins
M8       1.6 um    10 um pair  top     pairs, VDD on multiples of 10 um
M9       1.6 um    10 um pair  top     as M8, supply pins of ``rxe_top``
=======  ========  ==========  ======  =========================================

The supply pins of ``rxe_top`` are 51 M9 straps per rail, with ``VDD``
centred at x = 10 to 510 um and ``VSS`` at x = 15 to 515 um (run
top-eco-2).

4.2 Bumps
---------

The IR analysis of the top is fed from a regular bump array, in which
the bumps of each rail are 50 um apart in x and y and the ``VSS`` array
sits half a pitch off the ``VDD`` array. Each bump is given as the four
M9 strap points under its 16 um pad, so that the current is not
concentrated at one point. The array is shown below, and the IR figures
of section 4.3 hold for it.

======  =====================  ==========  =====  ============
Rail    First bump centre      Pitch       Bumps  IR points
======  =====================  ==========  =====  ============
VDD     (25, 25) um            50 um       60     240
VSS     (50, 50) um            50 um       50     200
======  =====================  ==========  =====  ============

4.3 IR drop
-----------

The static drop limit is 3% per rail, shared between the levels because
their drops add. The table below gives the shares and the measured drops
at TT (0.70 V). The engine figures come from the sign-off run on the
database of engine-route-1 and the top figures from run top-eco-2.

=====================  =====  ======  ===================  ===================
Level                  Share  Limit   VDD                  VSS
=====================  =====  ======  ===================  ===================
``rxe_engine``         1%     7 mV    0.42% (2.9 mV)       0.37% (2.6 mV)
``rxe_top``            2%     14 mV   1.72% (12.0 mV)      1.88% (13.2 mV)
sum                    3%     21 mV   2.14%                2.25%
=====================  =====  ======  ===================  ===================

The partition analysis is fed at its 32 M6 pin straps per rail, and the
top analysis at the bump points of section 4.2. The worst top points are
in ``u_engine3`` on ``VDD`` and in ``u_engine2`` on ``VSS``. The SRAM
currents rest on assigned powers (section 9).

5. Clocks and resets
====================

5.1 Clocks
----------

The block has the two clocks below. Both enter on the south edge of the
hub.

=========  ============  ===================  ==============  =====================================
Clock      Port          Period, func         Period, shift   Relation
=========  ============  ===================  ==============  =====================================
``clk``    ``clk``       1.111 ns (900 MHz)   10 ns           core clock
``pclk``   ``apb_pclk``  10 ns (100 MHz)      10 ns           asynchronous to ``clk`` in func, in
                                                              phase with it in shift
=========  ============  ===================  ==============  =====================================

The top tree drives the top registers, the three top SRAMs, the spine
registers and the four partition clock pins. It is balanced to the
insertion delay of each partition, taken from its timing view. Each
partition builds its own tree from its ``clk`` pin. ``apb_pclk`` drives a
small tree in the APB corner of the hub.

The partition is timed alone with its ``clk`` port driven by a BUFx4 and
no input slew, which gives its first two clock buffers 38 to 47 ps of
slew at FF. Its internal hold margin rests on that edge: driven through
the top's 260 ps edge, ``u_engine3`` missed hold inside by 2.5 ps in flat
timing (record of the top's kit ECO, section Flat hold: causes). In the
ECO build the top drives the ``clk`` pins of ``u_engine0`` and
``u_engine3`` from a BUFx12f two microns from the pin. The frozen
database of run top-eco-5 does not; the frozen top that ``make`` builds
since commit ``e3b4f83`` does (run clean-top). An integrator who places ``rxe_engine`` elsewhere should drive
its ``clk`` pin with an edge under 60 ps from a buffer next to the pin.

Signals between the clocks cross through two-stage ``rxe_sync`` cells or
as buses held under a synchronized request. The held buses get a
datapath-only bound of 1,111 ps in both directions and no hold check
(design specification, section 6.4).

5.2 Resets
----------

Each clock domain has a reset pin, asserted asynchronously and released
through a two-stage ``rxe_reset_sync``. The minimum lengths below are
those of the interface specification, section 7.

=================  ========  ===========================================
Reset              Domain    Minimum low time
=================  ========  ===========================================
``rst_n``          ``clk``   16 ``clk`` cycles and 4 ``apb_pclk`` cycles
``apb_presetn``    ``pclk``  4 ``apb_pclk`` cycles and 4 ``clk`` cycles
=================  ========  ===========================================

Both clocks must run while either reset is low, because each minimum
counts cycles of both. Either reset can be applied alone, and the
specifications set no order between them. ``in_tready`` and
``res_valid`` are low while ``rst_n`` is low and until the core logic is
out of reset, and ``apb_pready`` is low while ``apb_presetn`` is low. The
core reset does not clear the DFA banks, so the tables must be loaded
again after it (interface specification, section 6.5).

The reset synchronizers are listed below. ``scan_mode`` high bypasses
all three, and their flops are on no scan chain.

=================================  ===============  ========  ==================================
Instance                           Reset pin        Clock     Drives
=================================  ===============  ========  ==================================
``u_reset_ctrl/u_core_sync``       ``rst_n``        ``clk``   hub core domain and partitions
``u_reset_ctrl/u_apb_sync``        ``apb_presetn``  ``pclk``  APB register file
``u_result_merge/out_reset_sync``  ``rst_n``        ``clk``   ``res_valid`` at the east edge
=================================  ===============  ========  ==================================

The core reset reaches each partition through a hub register, a spine
register for the far engines and the engine pin register.

``rst_n`` is bounded by 1,111 ps to the synchronizers and to the gating of
``in_tready`` and ``res_valid``. ``apb_presetn`` is bounded by 4.5 ns.
Neither has a removal check, because the synchronizers settle a release
near the clock edge.

6. Modes and constraints
========================

6.1 Modes and files
-------------------

The block is timed in the func and shift modes of the design
specification, section 5. Each level has one SDC file per mode and a
flow file, as listed below.

===========  =====  ==================================  ================================================
Level        Mode   File                                Settings
===========  =====  ==================================  ================================================
rxe_top      func   constraints/rxe_top_func.sdc        clocks at rate, ``scan_en``, ``scan_mode`` at 0
rxe_top      shift  constraints/rxe_top_shift.sdc       clocks at 10 ns, scan pins and resets at 1
rxe_top      flow   constraints/rxe_top_flow.sdc        func with ``scan_en`` free and bounded by 4 ns
rxe_engine   func   constraints/rxe_engine_func.sdc     ``clk`` at 1.111 ns, ``scan_en`` at 0
rxe_engine   shift  constraints/rxe_engine_shift.sdc    ``clk`` at 10 ns, ``scan_en`` at 1
rxe_engine   flow   constraints/rxe_engine_flow.sdc     ``clk`` at 1.111 ns, ``scan_en`` free
===========  =====  ==================================  ================================================

The flow files serve synthesis and layout only. They leave ``scan_en``
free so that repair sees the functional and the shift paths in one
session, and they are neither signed off nor delivered. Both engine
mode files read their port budgets from ``rxe_engine_ports.sdc`` in the
same folder. Every mode file counts port delays from the mean clock
arrival at the registers of its level, through the procedure
``at_mean_arrival`` of the sign-off tools (``/opt/signoff/sdc.tcl``).
The delivered files of section 8.3 carry the result of each call
instead, so a receiving flow does not need the procedure.

All files apply 5% on-chip variation to cells and nets and 10% to the
cell delays of the fakeram macros. Setup uncertainty is 27 ps and hold
uncertainty 8 ps. Setup and hold are signed off at SS (0.63 V, 100 C),
hold also at FF (0.77 V, 0 C), and power and static IR drop at TT
(0.70 V, 25 C).

6.2 Top port budgets
--------------------

Each port assumes a neighbour driven by ``BUFx4_ASAP7_75t_R`` and a 4 fF
load. The budgets below are the delays outside the block, and every
minimum is 0.

============================================  ======  ===========  =================================
Ports                                         Mode    Max delay    Reference
============================================  ======  ===========  =================================
``in_*`` (in), ``in_tready`` (out)            func    445 ps       ``clk``
``res_*`` (out), ``res_ready`` (in)           func    555 ps       ``clk``
``apb_*`` except ``apb_presetn``              func    4.5 ns       ``pclk``
``scan_en``, ``scan_in``                      func    444 ps       ``clk``
``scan_out``                                  func    111 ps       ``clk``, and 4.5 ns from the
                                                                   ``pclk`` flops
all others but clocks and held pins           shift   4.0 ns       port clock, 40% of 10 ns
============================================  ======  ===========  =================================

6.3 Partition pin budgets
-------------------------

Every partition pin is registered next to it, so the top carries most of
the pin path along the spine. The partition files give the delays
outside the pin as the table below shows, with every minimum at 0. The
timing views carry no driving cell.

================================================  ====================  ====================
Pins                                              func (1.111 ns)       shift (10 ns)
================================================  ====================  ====================
``feed_*``, ``rst_n``, ``match_ready``,           60%, 667 ps           60%, 6.0 ns
``stat_*``, ``match_valid``, ``match_last``,
``match_data``
``scan_en``, ``scan_in``, ``scan_out``            40%, 444 ps           40%, 4.0 ns
================================================  ====================  ====================

7. Scan
=======

Scan is full scan with mux-D scan flops. The top has 8 chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, and each partition has 4 on its
``scan_in[3:0]`` and ``scan_out[3:0]`` pins. ``scan_en`` selects the scan
input of each flop and opens the clock gates through their test enables.
``scan_mode`` exists at the top only and bypasses the reset
synchronizers. Both are held low in functional operation.

During shift the tester pulses both clocks in phase at 100 MHz and holds
``scan_en``, ``scan_mode``, ``rst_n`` and ``apb_presetn`` high. Top chain
``2e`` runs through chains 0 and 1 of ``u_engine<e>``, and top chain
``2e + 1`` through its chains 2 and 3. Each top chain then passes the
segments below in order.

=====  ===========================================================  ==========
Order  Segment                                                      Clock
=====  ===========================================================  ==========
1      port ``scan_in[k]``
2      first engine chain, from engine ``scan_in[0]`` or ``[2]``    ``clk``
3      second engine chain, to engine ``scan_out[1]`` or ``[3]``    ``clk``
4      top flops on ``clk``                                         ``clk``
5      lockup latch ``scan_lockup_<k>``                             ``clk``
6      top flops on ``pclk``                                        ``pclk``
7      port ``scan_out[k]``
=====  ===========================================================  ==========

The top flops follow the engine chains so that each engine scan input
keeps its RTL driver. They are cut into eight strips of equal count from
west to east, and each strip joins the chain whose engine tail pin is
next in the same order. Within a strip the chain snakes through 10 um
bands from north to south and ends near the scan ports. The last flop of
a chain is not the first stage of a synchronizer and drives no other
port.

The lockup latch is a ``DLLx1_ASAP7_75t_L`` on the clock of the last
``clk`` flop and is open while ``clk`` is low. Only chains that hold
``pclk`` flops have one. The joins from the engine chains to the top
``clk`` flops need no latch, because the top tree is balanced to the
engine insertion delay and shift hold is checked at FF. Each engine
chain holds 1,449 to 1,451 flops (run engine-place-2).

The databases of run top-eco-2 were stitched in an earlier order, with
the top flops ahead of the engine chains and the lockup latches on
``pclk``. The scan shift check passed all eight chains in that order on
the global route database of top-cts-3, with 3,725 to 3,731 flops each.
The order above has not yet been through a recorded run.

8. Delivered views
==================

8.1 Hand-off sets
-----------------

``make handoff`` builds two hand-off sets under ``build/handoff``. The
``frozen`` set is made from the final databases of the main flow of both
levels and the ``eco`` set from those of the late kit update ECO
(section 10). ``make handoff-frozen`` and ``make handoff-eco`` build one
set each. Each set holds a folder per level with the files below, and a
``manifest.sha256`` of every file of the set in the format that
``sha256sum -c`` reads.

==================================  =========  ================================================
File                                Level      Content
==================================  =========  ================================================
``<level>.gds``                     both       layout, with the partition GDS merged at the top
``<level>.v``                       both       final netlist
``<level>_{SS,TT,FF}.spef``         both       parasitics per corner (section 8.2)
``<level>_{func,shift}.sdc``        both       constraints per mode (section 8.3)
``<level>_pins.csv``                both       pin order (section 8.4)
``<level>.limits.toml``             both       limits of the partition hand-off specification
``rxe_engine.lef``                  partition  abstract
``rxe_engine_{SS,TT,FF}.lib``       partition  timing view per corner
==================================  =========  ================================================

The rules read the databases and views of each build as plain inputs,
so they never start a flow stage. A missing database or sign-off
configuration stops them with its name. The ``eco`` set is made with the
Liberty copies and extraction rules of the kit update and with the
partition views of the ECO. The top has no abstract or timing view.

8.2 Parasitics
--------------

The SPEF files are those of the sign-off extraction, from a run of its
``parasitics`` check alone in a folder of its own under
``build/handoff/work``. That check also confirms that every loaded net is
annotated at each corner. ASAP7 has one extraction rule set, so the three
files of a build hold the same values, and each corner is still read
from its own file. The SPEF divider is ``|``, because instance names
hold ``/``.

8.3 Constraints
---------------

The SDC files are generated by ``flow/common/handoff_sdc.tcl`` from the
mode files of section 6.1. Each mode file is read on the database that
sign-off extracted, with the SPEF files of section 8.2, with SS, TT and
FF loaded and with the clocks propagated. The source line of the
sign-off helper and each ``at_mean_arrival`` call are then replaced by
the words that the call returned, which are ``-clock`` and a
``-reference_pin`` on a register clock pin. ``rxe_engine_ports.sdc`` is
inlined into the partition files, so every file stands alone. The header
of each file names its sources, the script and the database.

Each file is then read back in sta on the delivered netlist, without the
helper, and must give the same constraints as the mode file gave on the
database. A call that returned no reference pin, because the tree was
not built, and a call that is not written as ``[at_mean_arrival clk]``
in the text stop the script, as does a missing database.

With three corners loaded, the helper picks the register nearest the
mean arrival at every corner. Sign-off times each corner alone and picks
the register nearest that corner's mean, so the two choices differ. On
the frozen partition (run engine-route-1), the reference pin of the func
file is within 0.2 ps of the mean at SS, TT and FF. Read in sta from the
delivered files alone, that set gives the sign-off slacks of the func
mode at SS, +103.3 ps for setup and +22.0 ps for hold.

The files are in the units of the ASAP7 Liberty files (ps, fF) and must
be timed with propagated clocks. ``::rxe_timing_views`` is left unset,
so the partition files keep their driving cell, as sign-off reads them.

8.4 Pin order
-------------

``<level>_pins.csv`` is written by ``flow/common/pin_order.py`` from the
final database, with a row for every signal pin and the columns below.
Supply pins are left out.

===============  ==============================================================
Column           Content
===============  ==============================================================
``pin``          port name
``direction``    ``input`` or ``output``
``edge``         die edge of the pin: ``south``, ``east``, ``north`` or ``west``
``edge_um``      x of a west or east edge, y of a south or north edge
``layer``        pin layer
``position_um``  pin centre along the edge, from the die origin
``order``        place along the edge, from west to east or from south to north
``bus``          bus name, or the port name of a single pin
``bit``          bit index, empty for a single pin
===============  ==============================================================

8.5 State
---------

The state of each part of the two sets is given below.

=====================  ================================================================
Part                   State
=====================  ================================================================
frozen ``rxe_engine``  built by ``make handoff`` in the clean clone of the whole ``make
                       signoff`` run (run clean-engine, the same outputs as
                       engine-route-1), with both SDC files read back (720 constraints
                       each)
frozen ``rxe_top``     built by ``make handoff`` in the same clone from the database of run
                       clean-top, parasitics from a sign-off run of its own that passed,
                       with both SDC files read back in sta on the delivered netlist
                       (1,007 func and 1,137 shift constraints as on the database)
eco ``rxe_engine``     built by ``make handoff`` in the same clone from the partition ECO
                       database (section 10), with both SDC files read back (720
                       constraints each)
eco ``rxe_top``        built by ``make handoff`` in the same clone from the database of run
                       clean-top-eco, parasitics from a sign-off run of its own that passed,
                       with both SDC files read back in sta on the delivered netlist
                       (1,007 func and 1,137 shift constraints as on the database)
=====================  ================================================================

9. Typical-only SRAM views
==========================

The 23 SRAM macros are ASAP7 fakeram with a typical view only, which
stands in at every corner (218 ps access, 50 ps setup and 50 ps hold).
Their cell delays carry 10% on-chip variation instead of 5%, and their
power is the assigned figure of the design specification, section 10.
The figures below cover paths to and from these macros or their power,
so they are estimates.

============================================  ==========================  ==========================
Figure                                        Value                       Run
============================================  ==========================  ==========================
DFA loop slack at SS, forward and reverse     +319.5 ps, +348.7 ps        engine-route-1
partition worst setup at SS and hold at FF    +103 ps, +5.3 ps            sign-off on engine-route-1
top worst setup at SS                         +7.7 ps                     sign-off on clean-top
partition power at TT                         40.41 mW                    sign-off on engine-route-1
block power at TT, each engine at 40.41 mW    197.9 mW                    sign-off on clean-top
static IR drop                                section 4.3                 section 4.3
============================================  ==========================  ==========================

The timing views of ``rxe_engine`` do not rest on the SRAM views, because
their arcs start and end at the registers next to the pins.

10. Late kit update ECO
=======================

The kit update of the design specification, section 14, bans every
sub-x1 drive (xp33, xp5, xp67), which includes ``FILLERxp5`` and the hold
cells ``HB1xp67`` to ``HB4xp67``. It raises wire capacitance by 10% on M1
to M3 and by 6% on M4 to M7, and leaves resistance and M8 and M9 as they
are. The ECO rules keep the outlines, the partition pins and their
order, the ports and the logic, so sections 1 to 3 stand. It changes the layouts,
the netlists, the SPEF files and the partition timing views.

The ECO build's parts stand as shown below.

==============================  ===================================================================
Part                            State
==============================  ===================================================================
kit copies (``make kit-eco``)   built, with 486 banned cell entries taken out of the Liberty copies,
                                and the capacitance raised in the extraction rules and RC settings
partition ECO                   ``make eco-engine``: removed 2,857 ``FILLERxp5``, moved 3,499 cells
(``build/eco/rxe_engine``)      into one-site gaps, added 63 BUFx2 for hold and rerouted 8,829
                                nets, with no routing or antenna violation
partition ECO timing            at the new capacitance, setup +38.6 ps at SS, hold +26.7 ps at
                                SS and +8.6 ps at FF, with the flow's extraction
partition GDS, views, sign-off  built; sign-off gives SIGNOFF PASS with no banned instance, setup
                                +89.7 ps at SS and hold +8.55 ps at FF (recorded as
                                ``rxe_engine_eco``)
top ECO (``make eco-kit-top``)  three stages on the frozen top of run clean-top, made by the
                                whole ``make signoff`` run in a clean clone (run clean-top-eco;
                                the same stages on top-eco-5 were runs top-kit-eco-5 to 9). The
                                ECO stage removes the 3,813 ``FILLERxp5``, closes their gaps by
                                shifting 5,467 cells a site, resizes 3 cells, adds 16 BUFx2 for
                                hold and routes all 48,837 signal nets again from a new global
                                route. The hold stage sizes up 17 drivers of slew misses, adds
                                22 BUFx2 for hold and a second BUFx4 on the ``scan_in[6]`` wire
                                beside the frozen top's (its test for that repeater looked for
                                the name without the suffix that buffer insertion appends; the
                                flow of release 1.0.1 finds it by its connection), and
                                reroutes the 79 nets that it changes; the frozen top already
                                drives the far partitions' ``clk`` pins from clock repeaters, so
                                none is added. The threshold stage moves 66 cells on setup paths
                                to SLVT; the latest port register is 40.4 ps after the mean, so
                                no clock buffer is swapped. No routing or antenna violation; no
                                banned instance in the netlist or the database.
top ECO timing                  the flow's extraction at the new capacitance: setup +3.5 ps at
                                SS, hold +8.0 ps at FF (clean-top-eco)
top ECO sign-off                clean-top-eco: SIGNOFF PASS, 29 checks passed, setup +3.5 ps at
                                SS, hold +8.0 ps at FF, port registers within 40.4 ps of the
                                mean clock arrival (recorded at commit ``0c0cb7d``). The same
                                stages on top-eco-5 gave SIGNOFF PASS on top-kit-eco-9; before
                                the leaf clock swap ``clocks`` failed there at 57.5 ps against
                                55.5 ps (top-kit-eco-6).
flat timing, scan shift         on the ECO outputs of clean-top-eco: setup and hold pass in both
                                modes at SS and FF, +8.6 ps of hold at FF inside each partition;
                                the scan shift simulation passes all 8 chains of the ECO
                                netlists
==============================  ===================================================================

The frozen partition held no banned drive other than its fill (run
engine-route-1), so the partition ECO resized no cell. Both levels'
ECO databases give SIGNOFF PASS (section 11).

11. Sign-off state
==================

One ``make signoff`` run in a clean clone of the repository, with
``build/`` linked to a folder that was empty when the clone's rebuild
began, built and judged both levels of both builds (run record of the
clean rebuild, section Whole make signoff):

- ``rxe_engine``: SIGNOFF PASS (run clean-engine, the same outputs as
  engine-route-1), also with the release bars (``--release``);
- ``rxe_top``: SIGNOFF PASS on the database of run clean-top (recorded
  at commit ``6450e0d``), also with the release bars; flat timing across its
  hierarchy passes in both modes at SS and FF, and the scan shift
  simulation passes all 8 chains;
- ``rxe_engine_eco``: SIGNOFF PASS with no banned instance, also with the
  release bars;
- ``rxe_top_eco``: SIGNOFF PASS with no banned instance on the database
  of run clean-top-eco (recorded at commit ``0c0cb7d``), also with the
  release bars (30 checks passed, at commit ``d96ca2d``);
  flat timing across the ECO build's hierarchy passes in both modes at
  SS and FF, and the scan shift simulation passes all 8 chains.

The frozen databases hold ``FILLERxp5`` fill (2,857 in the partition,
3,813 in the top), which the kit update bans; the ECO databases hold
none. Earlier sign-off runs of the frozen top (run top-eco-5, commit
``087e619``) and the top ECO (run top-kit-eco-9, commit ``40a3c7a``)
also gave SIGNOFF PASS; ``make`` no longer builds those databases.

Release 1.0 was declared on these databases: each of the four sign-off
configurations gives SIGNOFF PASS with the release bars, with its
recorded figures compared and passed. The hand-off sets of section 8
come from the same databases.

Release 1.0 does not rebuild from its commit: ``make signoff`` in a
fresh clone of it, on another machine of the same kind, signed off both
partition builds and stopped in the top's threshold swap on a hold miss
(run record rebuild-1.0). Its databases exist only in the build cache
where they were made, so its hand-off sets cannot be made again from the
repository. Release 1.0.1 replaces it, with the flow changes of the
design specification, sections 6.6 and 9; until its clean rebuild is
signed off, no hand-off set of release 1.0.1 exists, and an integration
team should not take release 1.0's sets as rebuildable.
