.. ---------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ---------------------------------------------------------------

==========================
Bukavu-RXE run table
==========================

1. Runs
=======

Each row is one run of the committed flow, in order. Slacks are at SS
for setup and at FF for hold, with 5% OCV, 10% on the typical-only SRAM
views and 27 ps of setup uncertainty. Before the clock tree the clocks
are ideal, so those figures leave out skew. Figures that rest on the
typical-only SRAM views are estimates. The table below gives the stage
reached and the main figures of each run.

================  ==========  ============  =========  ==========  =========  ========  =====  ==============
Run               Level       Stage         WNS ps     TNS ps      Hold ps    Overflow  DRC    Area
================  ==========  ============  =========  ==========  =========  ========  =====  ==============
engine-synth      rxe_engine  synthesis     --         --          --         --        --     10,400 um2 [1]
engine-place-1    rxe_engine  placed        -1,022     -1,997,662  -9.4       --        --     20,392 um2 [2]
engine-place-2    rxe_engine  placed        +104       0           -9.1       --        --     20,392 um2 [2]
engine-route-1    rxe_engine  GDS           +50.5      0           +5.3       0         0      20,392 um2 [2]
top-place-1       rxe_top     placed        -149.6     -31,900     --         --        --     L, 152,900 um2
top-place-2       rxe_top     placed        -118.3     -469.9      -10.1      --        --     L, 152,900 um2
top-place-3       rxe_top     placed        -83.4      -13,982     --         --        --     L, 152,900 um2
top-place-4       rxe_top     placed        +14.9      0           -8.9 [3]   --        --     L, 152,900 um2
top-cts-1         rxe_top     global route  -435.4     -755,000    +6.9       0         --     L, 152,900 um2
top-cts-2         rxe_top     global route  -211.6     -31,513     +1.0       0         --     L, 152,900 um2
top-cts-3         rxe_top     global route  -14.0      -333        +4.5       0         --     L, 152,900 um2
top-route-1       rxe_top     routed        -5.4       -15.4       -9.9       0         0      L, 152,900 um2
top-eco-2         rxe_top     GDS           +21.1      0           -1.0 [4]   0         0 [5]  L, 152,900 um2
top-eco-3         rxe_top     routed        -14.1      -57.6       -0.5       0         0      L, 152,900 um2
top-eco-4         rxe_top     routed        +0.4       0           -84.4      0         0      L, 152,900 um2
top-route-2       rxe_top     routed        -19.4      -144.5      -28.0      0         0      L, 152,900 um2
top-eco-5         rxe_top     GDS           +6.8 [6]   0           +6.4 [6]   0         0      L, 152,900 um2
top-kit-eco-1     rxe_top     stopped [7]   --         --          --         --        --     L, 152,900 um2
top-kit-eco-2     rxe_top     stopped [8]   -1.1 [9]   -1.1 [9]    +10 [9]    --        --     L, 152,900 um2
top-kit-eco-3     rxe_top     stopped [10]  --         --          --         --        --     L, 152,900 um2
top-kit-eco-4     rxe_top     stopped [11]  --         --          --         --        --     L, 152,900 um2
top-kit-eco-5     rxe_top     GDS [12]      +3.3       0           +6.2       0         0      L, 152,900 um2
top-kit-eco-6     rxe_top     GDS [16]      +3.3 [17]  0           +6.3 [17]  0         0      L, 152,900 um2
top-kit-eco-7     rxe_top     GDS [18]      +3.3 [17]  0           +7.2 [17]  0         0      L, 152,900 um2
top-kit-eco-8     rxe_top     stopped [19]  --         --          --         --        --     L, 152,900 um2
top-kit-eco-9     rxe_top     GDS [20]      +3.3 [17]  0           +7.1 [17]  0         0      L, 152,900 um2
clean-engine      rxe_engine  GDS [14]      +50.5      0           +5.3       0         0      20,392 um2 [2]
clean-top         rxe_top     GDS [15]      +7.7 [21]  0           +6.7 [21]  0         0      L, 152,900 um2
top-eco-6         rxe_top     stopped [22]  --         --          +10 [9]    --        --     L, 152,900 um2
clean-engine-eco  rxe_engine  GDS [23]      --         --          --         0         0      20,392 um2 [2]
clean-top-eco     rxe_top     GDS [24]      +3.5 [17]  0           +8.0 [17]  0         0      L, 152,900 um2
rebuild-1.0       rxe_top     stopped [25]  +6.5       --          -1.7       0         0      L, 152,900 um2
cts-repeat        rxe_top     clock tree    --         --          --         --        --     L, 152,900 um2 [26]
vt-1              rxe_top     swap [27]     +14.8      0           +8.6       0         0      L, 152,900 um2
vt-2              rxe_top     swap [27]     +14.2      0           +8.0       0         0      L, 152,900 um2
hold-1            rxe_top     stopped [28]  -14.8      -72.6       +4.0       0         0      L, 152,900 um2
clean-1.0.1       rxe_top     routed [29]   -19.4      -144.5      -28.0      0         0      L, 152,900 um2
clean-1.0.1-A     rxe_top     GDS [30]      +34.1      0           +8.7       0         0      L, 152,900 um2
clean-staging-e   rxe_engine  GDS [31]      --         --          --         0         0      20,392 um2 [2]
staging-1         rxe_top     groute [32]   -30.8      -2,143      -5.6       0         --     L, 152,900 um2
staging-2         rxe_top     groute [33]   -215.5     -774        +5.1       0         --     L, 152,900 um2
================  ==========  ============  =========  ==========  =========  ========  =====  ==============

[1] cell and macro area of the synthesized netlist at ``CONTEXTS`` 4.
[2] core area, 119.88 x 170.10 um, 52.0% starting utilization.
[3] the flow's SDC with ``scan_en`` free, before hold repair.
[4] sign-off figures, whole run; the flow's extraction gave +18.9 and +0.7 ps.
[5] the router's count; sign-off finds the router's patches missing (record top-eco-2).
[6] the flow's extraction after the hold stage and the SLVT swap; sign-off figures are in ``runs/signoff.csv``.
[7] the late kit update ECO; the kernel's out-of-memory killer stopped it in the first detailed pass.
[8] detailed route stopped twice with DRT-1231 in its third pass, then by hand.
[9] in the ECO's session after its repair, at the new capacitance, before the reroute.
[10] segmentation fault in setup repair with no incremental route open.
[11] stopped by hand at 50% of the first detailed pass (5,044 violations) to free the machine for sign-off.
[12] sign-off's electrical check alone read one pin over the slew limit (0.3212 ns), so no whole run; the hold stage was changed.
[14] rebuilt from a clean clone with ``build/`` empty: the same outputs as engine-route-1 (record clean_rebuild).
[15] the same clean clone, to global route on 2026-12-25 (-32.8 ps, -425 ps, hold -18.4 ps; the frozen build read -32.6, -421 and -20.9 there) and to GDS on 2026-12-26 with the hold stage of commit ``e3b4f83`` (record clean_rebuild).
[16] whole sign-off run: SIGNOFF FAIL on ``clocks`` alone (port register clock arrival 57.5 ps at SS against 55.5).
[17] sign-off figures of that run.
[18] whole sign-off run: SIGNOFF PASS, 30 checks passed, no banned instance.
[19] the hold stage with clock repeaters at the far partitions' clock pins; the kernel's out-of-memory killer stopped it in detailed routing beside a release run.
[20] whole sign-off run: SIGNOFF PASS, 30 checks passed, no banned instance; flat timing on its outputs passes.
[21] sign-off figures of the whole sign-off run that ``make signoff`` made on it in the clean clone: SIGNOFF PASS, 28 checks passed, recorded at commit ``6450e0d``, and SIGNOFF PASS with ``--release``; flat timing on its sign-off outputs passes in both modes (setup +7.7 ps SS, hold +5.5 ps FF). The GDS before the port register clock step of commit ``f3727aa`` failed ``clocks`` at 62.7 ps in the timing checks alone (record clean_rebuild).
[22] the frozen hold stage with the flat timing fixes, tried on top-eco-5's ECO database; the kernel's out-of-memory killer stopped it in detailed routing, as it was set up to be stopped first.
[23] the partition ECO rebuilt in the clean clone: netlist, DEF, LEF and Liberty views identical to those recorded as ``rxe_engine_eco``.
[24] the top's kit ECO rebuilt by the clean clone's ``make signoff`` on the clean-top database: 3,813 ``FILLERxp5`` removed, 5,467 cells shifted, 48,837 nets routed again (setup -8.4 ps and hold +4.6 ps at the new capacitance before the hold stage); whole sign-off run: SIGNOFF PASS, 29 checks passed, no banned instance, recorded at commit ``0c0cb7d``, and SIGNOFF PASS with ``--release`` (30 checks passed, record compared and passed; record clean_rebuild).
[25] ``make signoff`` in a fresh clone of release 1.0 (commit ``15e707e``) on another machine of the same kind: both partition builds signed off, the top stopped in its threshold swap on a hold miss of -1.7 ps at FF (record rebuild_1_0; figures as reported from that machine).
[26] the top's clock tree stage run eight times from the clean clone's placed database: mirroring in the session of the repairs differs in 1 to 6 cells from run to run; in a session of its own, three runs gave identical databases (record cts_repeat).
[27] the threshold swap of release 1.0.1 on the hold database of clean-top (vt-1) and of clean-top-eco (vt-2), the flow's extraction; the latest port register 47.3 ps at FF on vt-1 and 40.4 ps on vt-2 (record closure_trials).
[28] the hold loop of release 1.0.1 on clean-top's ECO database; figures of its first pass's extraction, under the +7 ps target; the kernel's out-of-memory killer stopped its second pass in detailed routing, beside other runs (record closure_trials).
[29] two clean clones of commit ``c8bad5e`` (second start of record clean_rebuild_1_0_1): the partition, the placed top, the clock tree, the global route and the detailed route identical between the clones (DEF compared); figures of the detailed route as the ECO stage reads them on its extraction, equal to top-route-2.
[30] clone A of record clean_rebuild_1_0_1 at commit ``ad97cfe``, frozen top through GDS: hold loop met in one pass (extracted +17.3 ps), threshold swap; figures of a sign-off run without ``--record`` (``make signoff-top``), SIGNOFF FAIL on the ``record`` check alone, since release 1.0's records differ (28 checks passed); port register 47.2 ps at worst (TT); 53,040 top cells.
[31] the partition and its kit ECO rebuilt from an empty folder at commit ``4593639``, with the RTL that changed only at the top; sign-off runs without ``--record``: ``rxe_engine`` SIGNOFF PASS (28 checks passed) and ``rxe_engine_eco`` SIGNOFF PASS (29), the records compared and passed (record staging_descriptors).
[32] the top with the staging of commit ``b1667bf`` on clean-staging-e, after the global route stage's repair; placed at +7.0 ps before repair; 12,867 hold buffers; its detailed route was stopped in its first iteration (record staging_descriptors).
[33] as staging-1 with the scan order of commit ``a68aeab`` that keeps each clock gate's flops together; 5,287 hold buffers; the worst path is the ``scan_in[6]`` wire into ``u_engine3``, on which the ECO stage of commit ``7b0d3a4`` puts a repeater (record staging_descriptors).

2. Records
==========

The runs that decided something have a record of their own, listed in
the table below.

====================  ==========================================================
Record                Decision
====================  ==========================================================
engine_contexts       ``CONTEXTS`` set to 4 from the first synthesis counts
engine_place_1        port buffers before global placement, so ``scan_en`` gets
                      a tree
engine_route_1        the partition taken to GDS, with hold repaired by BUF
                      cells only
top_throughput        the distributor feeds each engine from its oldest packet
top_place             the output stage held at the east edge, with a reset
                      synchronizer of its own
top_cts_1             detailed routing of the top held back: the flow's
                      ``scan_en`` budget and the tree's insertion delay
top_cts_2             ``scan_in`` to pclk chains bounded like an APB input,
                      and the ``res_ready`` stem kept out of hold repair
top_cts_3             detailed routing of the top started, with the last
                      setup misses left to the ECO stage
top_route_1           the top routed with no violation in seven passes; the
                      ECO's incremental route stopped as a full reroute
top_eco_2             shift-mode resets and crossings, the ECO's full reroute,
                      the SLVT swap, and the top's first whole sign-off run
top_eco_3             router patches kept and ``scan_mode`` repeaters; the
                      output stage's clock skew left a hold miss, so no GDS
top_eco_4             a clock branch of its own for the output stage, tapped
                      100 ps late because its trial nets had no parasitics
top_eco_5             the top rebuilt from synthesis with the new stitch, a
                      hold stage on the ECO's extraction and the slew swap
top_kit_eco           the top's kit update ECO routes every signal wire
                      again; hold and threshold-swap stages follow it, the
                      hold stage sizes up the drivers of slew misses, and it
                      drives the far partitions' clock pins from a repeater
                      for the flat hold misses
clean_rebuild         a clean clone rebuilds the partition and its ECO with
                      the same outputs; the top's clock tree stage repeats
                      all but a few cell orientations; the frozen top's hold
                      stage takes the ECO's flat timing fixes, and the
                      rebuilt top passes flat timing; one ``make signoff``
                      signs off both levels of both builds, with the project
                      checks and flat timing; top sign-off runs go one
                      after another for memory
rebuild_1_0           release 1.0's top does not rebuild from its commit: the
                      flow swings by 5 to 15 ps between builds, and the hold
                      stage was not judged after its reroute
cts_repeat            the top's mirroring in a session of its own, after
                      which its clock tree stage repeats exactly
closure_trials        the threshold swap judged at SS, TT and FF with the
                      margins of the specification, section 6.6, and the
                      hold stage in passes judged on their extraction
clean_rebuild_1_0_1   release 1.0.1 from clean clones: two clones of one
                      commit build the same top through detailed route;
                      hold chains and a full signal reroute in the hold
                      pass close the frozen top
staging_descriptors   staging lists 64 packets per engine through an
                      eight-entry pick window and a gated backlog; the
                      top's scan order keeps each clock gate's flops
                      together; the ECO stage splits the scan_in[6] wire
staging_order         a sweep passes over the slots that the head left
                      since it started, and a context loading its next
                      packet keeps its age for the pick
====================  ==========================================================

The layout pictures are ``rxe_engine_placed.png`` (engine-place-2),
``rxe_engine_final.png`` and ``rxe_engine_floorplan.png``
(engine-route-1), ``rxe_top_placed.png`` (top-place-4), and
``rxe_top_final.png`` and ``rxe_top_floorplan.png`` (clean-top, drawn with
the commands of ``make build/rxe_top/reports/final.png`` and
``make build/rxe_top/reports/floorplan.png`` in the clean clone), and
``rxe_top_eco_floorplan.png`` (clean-top-eco, the same floorplan from the
ECO's GDS, the command of ``make build/eco/rxe_top/reports/floorplan.png``),
and ``rxe_top_1_0_1_final.png`` (clean-1.0.1-A, the routed metal of the
1.0.1 frozen top, written by ``make final-top`` in clone A as
``build/rxe_top/reports/final.png``).

The sign-off command was run whole on the partition again at commit
``de05427`` on the database of engine-route-1, with SIGNOFF PASS, and
its recorded figures were unchanged, the outline goal of 21,100 um2
included (21,022.6 um2).

The top's whole sign-off run on the database of top-eco-5 was repeated
after the shift SDC fix and gave SIGNOFF PASS at commit ``087e619``
(record top_eco_5). The sign-off command was also run with the release
bars (``--release``, folders of their own) on ``rxe_engine`` and
``rxe_engine_eco``, at commits ``48418d7`` and ``087e619``, with SIGNOFF
PASS on both, and on ``rxe_top`` (the database of top-eco-5) at commit
``bd4e2c1``, with SIGNOFF PASS, 30 checks passed and its recorded
figures matched, and on ``rxe_top_eco`` (the database of top-kit-eco-9)
at commit ``40a3c7a``, with SIGNOFF PASS and 31 checks passed (record
top_kit_eco, section Release runs).
