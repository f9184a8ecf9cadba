.. ---------------------------------------------------------------
.. top_cts_2.rst  Second top clock tree and global route
.. ---------------------------------------------------------------

=============================================
Run record: rxe_top clock tree, global route
=============================================

The top was rebuilt from synthesis with ``scan_en`` bounded in the
flow's SDC by 40% of the shift period, since no sign-off mode times a
path from it (it is held at 0 in func and at 1 in shift). The tree and
global route ran with 8 threads. The ``scan_en`` paths, which had set
the slack of run top-cts-1, then met with 2 ns to spare.

==============================  ==========  ========
Stage                           Setup ps    Hold ps
==============================  ==========  ========
tree, before repair             -276.1      -102.0
tree, after repair              -180.5      +5.9
global route, before repair     -206.7      -2.2
global route, after repair      -211.6      +1.0
==============================  ==========  ========

Global route had no overflow (M2 15.2%, M3 11.1%, M4 12.7%, M7 0.25%).
The tree has 1,305 LVT buffers and 178 inverters, and hold repair added
6,091 BUF cells at the tree and 250 more at global route, which brings
the top to 46,930 cells after the tree (38,784 RVT, 8,146 LVT, 6,628
scan flops).

Two groups of paths were left, both visible in the reports:

::

    scan_in[4]   u_table_load/request_kind_q[1]/SI (pclk)   -211.6  max_delay 1111
    res_ready    u_result_merge/slot_data_q[0][14]/D          -161.0

The first group is five chains that start on pclk registers of the APB
corner. ``scan_in`` is timed against clk, so these paths fell under the
one-cycle crossing bound, with the input budget and 726 ps of mean
clock arrival already spent at the port. They carry no data in the func
mode, so the func SDC now bounds them like an APB input (4.5 ns).

The second is ``res_ready``, which steers the output register and its
three slots through five levels of logic. Hold repair put eight
buffers (185 ps at SS) on the port's stem, because the credit return is
a short path from the same pin. The stem is now kept out of hold repair
(``hold_input_stems`` in the top's session setup), so that the buffers
go on the short branch.

Both fixes go into run top-cts-3. Detailed routing was not started from
this run.
