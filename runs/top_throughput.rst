.. ---------------------------------------------------------------
.. top_throughput.rst  Workload rate and the distributor rule
.. ---------------------------------------------------------------

============================================
Run record: workload rate of the top bench
============================================

The first run of the top bench on the complete RTL read 3,570 MB/s on
the workload, against the bar of 3,600::

  BENCH FAIL workload: scan_mbytes_per_s is 3570 MB/s, below 3600
  FIGURE scan_mbytes_per_s 3570

Engines 0 and 1 scanned in every cycle of the window. Engines 2 and 3
lost 232 and 296 of 15,869 cycles, all between cycles 10,922 and
11,278, and in almost all of them their staging was empty. Engine 0's
staging was pinned at its limit of 120 rows, so ``in_tready`` was low
for about 1,650 cycles and the other engines drained. Engine 0 scanned
in every cycle, yet its oldest packet took about 1,700 cycles to be read
out: under the rule "oldest packet with credit" the oldest packet's
context was out of credit most of the time (the credit loop of 11 to 12
cycles is shorter than the 16 cycles a word takes to scan), so the
distributor fed younger packets, and staging, which frees space only
behind the oldest packet, stayed full.

The distributor now waits for the oldest packet's credit, and feeds a
younger packet only after the engine has scanned nothing for 16 cycles
(a parked context, for example).

==================================  ========  ========
Figure (top bench)                  Before    After
==================================  ========  ========
workload, MB/s (bar 3,600)          3,570     3,600
short_packets, MB/s (bar 3,600)     3,600     3,600
random_order, MB/s (no bar)         2,925     3,053
unbalanced, MB/s (no bar)           1,055     1,308
runs passing                        10 of 11  11 of 11
==================================  ========  ========

The window edges of the measurement can be off by one or two cycles,
which is below the rounding of the figure. The rate was checked with
one set of workload vectors only.
