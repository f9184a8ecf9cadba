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
pointer back to all 64 descriptor entries, and is being retimed in the
RTL.

==================  =========  =========  =========
Figure              Run 1      Run 2      Run 3
==================  =========  =========  =========
WNS at SS           -149.6 ps  -118.3 ps  -83.4 ps
TNS at SS           -31.9 ns   -0.47 ns   -13.98 ns
Failing endpoints   267        45         --
==================  =========  =========  =========

The top's own logic has 39,113 placed cells, RVT 83.1%, LVT 16.9% and
no SLVT. The die is the L-shaped polygon (0,0) (518.4,0) (518.4,196.56)
(259.2,196.56) (259.2,393.12) (0,393.12), and the channels between the
partitions are 10.15 um.
