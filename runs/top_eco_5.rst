.. ---------------------------------------------------------------
.. top_eco_5.rst  Top rebuilt from synthesis, ECO with hold stage
.. ---------------------------------------------------------------

====================================================
Run record: rxe_top from synthesis to GDS, top-eco-5
====================================================

Changes
=======

The top was rebuilt from synthesis (run top-route-2) with the two
fixes for the ``rtl`` and ``equiv`` misses of top-eco-2. Synthesis maps
register arrays to flops before Yosys reshapes them, and in each scan
chain the top's flops now follow the partition chains, so every
partition scan input keeps its RTL driver. The routed database then
went through the ECO stage with the output stage's own clock branch,
whose trials now give the branch nets pi models and Elmore delays
(run top-eco-5, ``make final-top``, 10 to 12 threads).

Route
=====

The table below gives the stage figures of top-route-2 from the flow's
own reports (setup at SS, hold at FF).

==================  ==========  ===========  ==========  =================
Stage               Setup WNS   Setup TNS    Hold WNS    Note
==================  ==========  ===========  ==========  =================
placed              -109.8 ps   -1,809.8 ps  -9.6 ps     ideal clocks
clock tree          +2.3 ps     0            -16.4 ps    after repair
global route        -32.6 ps    -421.1 ps    -20.9 ps    no overflow
detailed route      --          --           --          0 violations
==================  ==========  ===========  ==========  =================

Hold repair had placed 7,546 buffers by global route. Detailed routing
took 82 minutes on 8 threads (22.9 GB peak) and ended with no
violation and no antenna.

ECO
===

The trials chose ``clknet_1_1_1_clk_regs`` as the branch's tap, with
the stage mean 25.2 ps after the mean of all registers at SS. The ECO
report gives the figures below.

=================================  ==========  ==========  ==========
Flow extraction                    Setup WNS   Setup TNS   Hold WNS
=================================  ==========  ==========  ==========
routed, top-route-2                -19.4 ps    -144.5 ps   -28.0 ps
after the ECO's full reroute       -6.6 ps     -10.1 ps    -74.3 ps
after the hold stage               -7.0 ps     -11.9 ps    +6.4 ps
after the SLVT swap                +6.8 ps     0           +6.4 ps
=================================  ==========  ==========  ==========

The ECO resized 299 cells, added 425 buffers (388 for hold), removed
390 hold buffers whose cones ended on the stage, and took 59 minutes to
route all 48,517 signal nets again (12,599 violations in the first pass,
0 after the sixth). Extracted, the stage's 276 clock pins arrive 42 ps
after the mean of all registers at SS (627.4 against 585.4 ps) and 40
ps after it at FF, against 25 ps in the trials.

Hold at FF then missed by 74.3 ps on the ``res_ready`` paths into the
output stage. The ECO's hold repair had read +10.0 ps, because
OpenSTA keeps a pi model for the first corner only, so the branch nets
were timed at FF as bare pins. A hold stage of its own
(``flow/rxe_top/eco_hold.tcl``) now repairs hold on the ECO's
extraction at both corners and routes only what it changes: 152
buffers, 320 nets, 36 minutes, 294 violations in the first pass and 0
after the fifth.

The threshold swap moved 40 cells on the last setup paths to SLVT, and
then the drivers of the 11 pins that exceeded the 320 ps slew limit
after the reroute (by up to 63 ps on spine and feed nets), which left no
slew violation.

Sign-off
========

The GDS streamed with no joined wire end, and a whole sign-off run was
recorded at commit ``23571d0`` (``make signoff-top
SIGNOFF_RECORD=--record``, 11 jobs, 108 minutes). Two earlier starts of
that run were stopped: the first found the new crossings, and both
found ``equiv``, ``rtl`` and ``lvs`` passing under pending rows that were
then removed. The run gave SIGNOFF FAIL with 27 checks passed and two
failed:

.. code-block:: text

   FAIL  slack        36 of 39 items passed
         fail output_hold/shift/SS: -0.1957 ns (at least 0),
         u_apb_regs/ready_q$_SDFF_PP0_/QN to scan_out[3]; 3 of 107 endpoints miss
   FAIL  constrained  18 of 19 items passed
         fail port_hold: 2 ports are timed against a clock for setup, with
         hold cut: scan_out[4], scan_out[5]
   SIGNOFF FAIL rxe_top (not signed off): 27 passed; failed: slack, constrained

Both come from the new stitch. Five chains now end on pclk flops, whose
scan outputs the shift SDC still counted from the clk tree, about 0.4 ns
later at SS, and the hold cut of the APB crossings reached the two chains
that end on ``load_data``. The shift SDC now counts those five scan
outputs from the pclk tree (commit ``7a9d702``). Every check that top-eco-2
left open passed, as the table below shows.

============  ===========================  ===============================
Check         top-eco-2                    top-eco-5
============  ===========================  ===============================
equiv         8 of 1,248 macro inputs      pass
rtl           339 differ, 1,096 unpaired   pass (12 of 21,376 points on
                                           20,000 random cycles)
lvs           10 M2 pieces missing         pass
drc           V1.M2.EN.2 and others        pass, 0 violations
routing       Min_Area, Corner_Spacing     pass
electrical    scan_mode slew 1.98 ns       pass
clocks        port skew 90.6 ps            pass, port skew 47.2 ps
slack         hold -1.0 ps at FF           func: setup +8.9 ps SS, hold
                                           +6.4 ps FF; shift hold -195.7 ps
crossings     pass                         pass, with the chain tails listed
============  ===========================  ===============================

After the SDC change, the sign-off command's timing checks were run alone
on the same database (``--only timing``, commit ``7a9d702``). They passed
``electrical``, ``parasitics``, ``slack`` (39 of 39 items, shift hold now
met) and ``corners``, ``exceptions``, ``constrained`` (19 of 19), ``clocks`` and
``sdc``, all 8 timing checks. The whole run has not been repeated, so the
top is not signed off.

Flat timing on the sign-off outputs (``make flat-timing``) failed with 12
items: setup -73.8 ps at SS on ``scan_in[6]`` into a ``u_engine3`` scan
input in the functional mode, and hold at FF -3.6 ps inside
``u_engine3`` and -3.0 ps from ``u_engine1`` into the merge (19
endpoints, -28.6 ps in all). The DFA loop of ``u_engine3`` has +319.5 ps
at SS. The check of banned cells counts 3,803 ``FILLERxp5`` in the final
database, which the kit update ECO is to remove.

The scan shift simulation of the top on this netlist was started after
sign-off, because the failing banned-cell check stopped ``make
checks-top`` before it, and it had not finished when this part of the
record was written.

Sign-off after the shift SDC fix
================================

The whole run was started three times more on the same database
(``make signoff-top SIGNOFF_RECORD=--record``):

- at commit ``06342eb``, 7 jobs, with the top's kit ECO routing beside
  it: 28 checks passed, ``slack`` (39 of 39 items) and ``constrained``
  (19 of 19) among them, with func setup +8.9 ps at SS and hold +6.4 ps
  at FF in both modes. ``routing`` ended with an error, because the
  kernel's out-of-memory killer stopped the OpenROAD of one routing tile
  (12.7 GB). Run alone in a folder of its own (``--only routing``,
  2 jobs), ``routing`` passed 6 of 6 items;
- at commit ``c9b187d``, 3 jobs, again beside the kit ECO: the
  out-of-memory killer stopped the sign-off command itself after
  ``power``;
- at commit ``087e619``, 11 jobs, alone but for the partition ECO's
  release run and the top's hand-off extraction: **SIGNOFF PASS**, 29
  checks passed in 90 minutes, recorded in ``runs/signoff.csv``:

  .. code-block:: text

     PASS  routing      6 of 6 items passed, 5367 s
     PASS  slack        39 of 39 items passed, 3885 s
     PASS  constrained  19 of 19 items passed, 4494 s
     PASS  clocks       16 of 16 items passed, 4494 s
     SIGNOFF PASS rxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff-top`` now runs every project check with ``make -k``, so
that the expected banned-cell failure no longer stops the scan
simulation. The scan shift simulation of this netlist (``make
check-scan-top``, with the netlist now written without fill, tap and
decap cells: 197,902 leaf instances in place of 2.9 million) passed all
8 chains of 3,723 to 3,731 flops in 7,479 shift cycles. Its first start
was stopped by the out-of-memory killer. The frozen hand-off set of the
top was built from this database (``make handoff-frozen``). Flat timing
on the outputs of the passing run (``make flat-timing``) gave the same
12 failing items as above, with the DFA loop of ``u_engine3`` at +319.5
ps.
