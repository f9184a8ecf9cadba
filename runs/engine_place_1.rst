.. ---------------------------------------------------------------
.. engine_place_1.rst  Scan enable chained by repair
.. ---------------------------------------------------------------

============================================
Run record: engine placement, scan enable
============================================

The first placement of ``rxe_engine`` at ``CONTEXTS`` 4 read a worst
setup slack of -1,022 ps at SS with ideal clocks. Every failing path
started at ``scan_en``, which the flow's SDC leaves free with an input
delay of 40% of the period so that shift paths get hold repair:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_context_store/g_context[1].partial_q[40]$_DFFE_PP_
        444.40  444.40 v input external delay
         63.90  516.85 v input5311/Y (BUFx2_ASAP7_75t_R)
         58.35  576.96 v load_slew2442/Y (BUFx16f_ASAP7_75t_R)
         45.58  626.64 v load_slew2441/Y (BUFx16f_ASAP7_75t_R)
         ...
         50.85 2050.10 v load_slew2329/Y (BUFx16f_ASAP7_75t_R)

The input ports were buffered after global placement, and
``repair_design`` then met the slew limit on the 5,802 scan-enable
pins by stringing buffers in series instead of building a tree. The
fix was to buffer the input ports before global placement, so that the
placer sees the port buffer and ``repair_design`` builds a fan-out tree.

==================  ==========  ==========
Figure              Run 1       Run 2
==================  ==========  ==========
WNS at SS           -1,022 ps   +104 ps
TNS at SS           -1.998 us   0
Worst hold at FF    -9.4 ps     -9.1 ps
Forward loop slack  +319 ps     +322 ps
==================  ==========  ==========

The worst path of run 2 is still on ``scan_en``, now within the period.
In the functional SDC, where ``scan_en`` is held at 0, the worst path is
``u_capture_pass/token_valid`` through the class map to
``u_forward_pass/loop_class[2]``, at +118 ps. Hold was not repaired at
this stage. Clock skew is not in these figures, because the clocks are
ideal before the tree.
