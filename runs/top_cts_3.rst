.. ---------------------------------------------------------------
.. top_cts_3.rst  Third top clock tree and global route
.. ---------------------------------------------------------------

=============================================
Run record: rxe_top clock tree, global route
=============================================

The top was rebuilt from synthesis with the two fixes of run top-cts-2:
``scan_in`` to the pclk chains bounded like an APB input, and the
``res_ready`` stem kept out of hold repair. The tree and global route
ran with 8 threads, and setup met after the tree.

==============================  ==========  ========
Stage                           Setup ps    Hold ps
==============================  ==========  ========
placed, ideal clock             -69.7       -9.8
tree, before repair             -99.4       -102.0
tree, after repair              +3.6        +5.9
global route, before repair     -77.9       -1.1
global route, after repair      -14.0       +4.5
==============================  ==========  ========

Global route had no overflow (M2 15.3%, M3 11.1%, M4 12.5%, M7 0.25%).
After the tree the top holds 47,062 cells (38,916 RVT, 8,146 LVT), of
which 6,222 are hold buffers and 1,483 clock tree cells, and global
route brought the hold buffers to 6,529.

The worst paths after global route are ``res_ready`` into the output
register (-14.0 ps) and staging into the distributor's stall counter
(-12.4 ps). The ``res_ready`` paths still pass four hold buffers, now
behind the first gates instead of on the stem. The mean clock arrival
at the top's registers is about 725 ps at SS, and the partitions' pins
see 321 ps, which their internal 181 ps brings to within 30 ps of the
top's registers.

Setup was within 14 ps (1.3% of the period) and nothing overflowed, so
detailed routing was started from this run, with the last misses left
to the ECO stage on the routed database.

The scan shift simulation (``make check-scan-top`` on this run's global
route database and the final engine netlist) gave SCAN PASS: eight
chains of 3,725 to 3,731 flops, four of them with one lockup latch.
