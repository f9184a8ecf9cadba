.. ---------------------------------------------------------------
.. top_place.rst  Top placement and the output stage
.. ---------------------------------------------------------------

============================================
Run record: rxe_top placement
============================================

The top was placed with the partition's placed abstract and 4 threads.
The first run read -149.6 ps and -31.9 ns over 267 endpoints, 266 of
them from ``res_ready`` into the result merge: the placer had left the
east output stage beside the merge in the hub. The output stage's 268
registers are now set out in the east 40 um of the spine and held there
during global placement (a fence region made global placement diverge,
GPL-0304).

The second run read -118.3 ps on one path::

  Startpoint: u_reset_ctrl/u_core_sync/second
  Endpoint:   res_valid (output port, 556 ps budget)

``res_valid`` was gated by the hub's core reset synchronizer, about
390 um from the results pins. The output stage now has a reset
synchronizer of its own beside it.

The third run read -83.4 ps and -13.98 ns, on paths from the staging
descriptors through the distributor's pick into the staging read
pointers (about 18 cells)::

  u_staging/... XOR2 OR4 OR4 AND2 -> u_distributor/... AO22 OR4 OR4
  -> AO22 AO221 INV -> u_staging/... NOR2 AND3 NAND2 OAI21 OA21
  -> u_staging/read_q[2][54]   arrival 1,143.7, required 1,060.3

This path came with the change that sends the picked entry's next read
pointer back to all 64 descriptor entries. The pick is now registered
and the entry is updated a cycle later, with the picked engine skipped
for two cycles so that no candidate is built from a descriptor that has
not moved yet. The credit loop's worst refill on the short-packet run
went from 12 to 15 cycles, inside the 17 that the engines allow, and
both rate runs still read 3,600 MB/s.

That run read -138.5 ps on three ``scan_out`` ports fed from the far
partitions, whose views by then came from the routed partition with its
clock insertion delay (about 430 to 500 ps to ``scan_out``), while the
top's clocks are still ideal. ``scan_out`` carries no data in the
functional mode, so its functional output delay is now 10% of the core
period, and shift mode times it at 40% of 10 ns. The fourth run met
setup in the functional mode.

==================  =========  =========  =========  =========
Figure              Run 1      Run 2      Run 3      Run 4
==================  =========  =========  =========  =========
WNS at SS           -149.6 ps  -118.3 ps  -83.4 ps   +14.9 ps
TNS at SS           -31.9 ns   -0.47 ns   -13.98 ns  0
Failing endpoints   267        45         --         0
==================  =========  =========  =========  =========

With the flow's own SDC, which leaves ``scan_en`` free at the core
period so that shift paths get hold repair later, run 4 reads -440.7 ps
on the ``scan_en`` tree and -8.9 ps of hold. Both are for the clock-tree
stage, which the top has not reached. The shift mode reads +1,229.9 ps.

The top's own logic has 39,273 placed cells, RVT 83.1%, LVT 16.9% and
no SLVT. The die is the L-shaped polygon (0,0) (518.4,0) (518.4,196.56)
(259.2,196.56) (259.2,393.12) (0,393.12), and the channels between the
partitions are 10.15 um.
