.. ---------------------------------------------------------------
.. top_cts_1.rst  First top clock tree and global route
.. ---------------------------------------------------------------

=============================================
Run record: rxe_top clock tree, global route
=============================================

The placed top of top-place-4 was taken through the clock tree and
global route with 8 threads, with the flow's SDC (``scan_en`` left free
so that shift paths get hold repair). Detailed routing was not started,
because setup stayed about 430 ps short.

==============================  ==========  ========
Stage                           Setup ps    Hold ps
==============================  ==========  ========
placed, ideal clock             -440.7      -8.9
tree, before repair             -866.8      -101.6
tree, after repair              -419.1      +7.2
global route, after repair      -435.4      +6.9
==============================  ==========  ========

Global route had no overflow (M2 14.9%, M3 11.0%, M7 0.25%). The tree
uses 1,274 LVT buffers and 180 dummy loads, and hold repair added 5,869
BUFx2 cells. The mean insertion delay to the top's registers is 709 ps
at SS and 476 ps at FF, and the four partitions' flops were balanced to
within 45 ps of them through their views.

Nearly all failing paths start at ``scan_en`` or ``scan_in``. Their
input delay counts from the mean clock arrival of about 700 ps, so the
444 ps budget of the flow's SDC leaves nothing for the tree of about
6,600 scan-enable pins, and the paths into the pclk registers fall under
the crossing bound. With ``scan_en`` held at 0 the worst functional path
was -61 ps, from ``res_ready`` through seven hold buffers that the zero
minimum input delay called for. The next run needs a shift-period budget
for ``scan_en`` in the flow's SDC, a shorter top tree, and the input
hold budget of ``res_ready`` and ``in_*`` taken from the partitions'
real arrival. These figures are from flow parasitics and typical-only
SRAM views, so they are estimates.
