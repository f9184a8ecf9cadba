.. ---------------------------------------------------------------
.. engine_route_1.rst  Partition from placement to GDS
.. ---------------------------------------------------------------

=============================================
Run record: rxe_engine from placement to GDS
=============================================

The placed partition of engine-place-2 was taken through the clock
tree, hold repair, routing and fill with 8 threads. The figures below
come from the stage reports.

=========================  =========  ========
Stage                      Setup ps   Hold ps
=========================  =========  ========
placed, ideal clock        +104.0     -9.1
tree, before repair        -49.9      -42.6
tree, after repair         +20.6      +8.9
global route, after        +1.9       +7.0
final, extracted SPEF      +50.5      +5.3
=========================  =========  ========

The tree has 1,535 LVT cells (889 BUFx8, 239 BUFx12f, 201 BUFx4 and 206
inverters as dummy loads). Hold repair inserted 3,046 BUFx2 cells, 1,622
of them on scan SI pins, and none on the DFA loop from ``rd_out`` to
``addr_in``. No HB delay cell or sub-x1 drive was used. The engine then
counts 37,291 cells before the repair buffers of global route, against
the planned 24,000.

The DFA loop at SS with the sign-off derates::

  bank1 clk (late)            285.85
  rd_out[21]                  239.80  access (218 ps x 1.10)
  select logic to addr_in[5]  467.4
  bank0 clk (early)           247.80
  slack                       319.47  (reverse pass 348.70)

Global route had no overflow with adjustments of 0.50 on M2, 0.35 on M3
and 0.25 above (usage 32.3% on M2, 40.5% on M3). Detailed route took 44
minutes and seven iterations (8,719, 816, 369, 9, 1, 1, 0 violations),
with 224,816 um of wire and no antenna violation.

Fill used 2,857 FILLERxp5 cells for one-site gaps that the legalizer
left. FILLERxp5 is banned by the late kit update, so the ECO must
replace these, and the banned-cell check fails on this database until
it does.
