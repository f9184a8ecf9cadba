.. ---------------------------------------------------------------
.. engine_contexts.rst  First synthesis and the CONTEXTS choice
.. ---------------------------------------------------------------

=============================================
Run record: first synthesis of the engine
=============================================

The first synthesis of ``rxe_engine`` (ORFS synthesis, ASAP7, CORNER WC,
1,111 ps, hierarchical, commit ``87bf174`` RTL) was repeated with only
``CONTEXTS`` changed, to set the sizing parameter from the cell count.
The counts below are the design hierarchy totals of ``synth_stat.txt``.

==========  ===========  ===================
CONTEXTS    Cells        Cell and macro area
==========  ===========  ===================
4           33,814       10,400 um2
8           45,886       11,945 um2
16          71,181       15,100 um2
==========  ===========  ===================

The planned count is 24,000 instances per engine, and 4 is the value in
the accepted range nearest to it, so ``CONTEXTS`` was set to 4. The
count at 8 is dominated by the input buffers of ``rxe_feed_rx`` (18,448
cells), which scale with the contexts. About 11,000 cells do not scale:
the class map with its two 256-entry read multiplexers (7,436) and the
result formatter (4,350).

The engine stays 41% above the planned count at 4 contexts. No function
was cut to close the gap. The top level's first synthesis gave 50,279
cells at 8 contexts and 49,251 at 4 (43,538 without buffers), above its
size ceiling of 42,000 counted cells. Removing an APB-side copy of the
counter snapshots, a duplicate row register in staging, per-descriptor
pointer adders and the result queue's side flags brought it to 38,723
cells (35,273 without buffers).
