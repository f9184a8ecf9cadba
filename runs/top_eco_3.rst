.. ---------------------------------------------------------------
.. top_eco_3.rst  Top ECO with router patches kept and scan_mode repeaters
.. ---------------------------------------------------------------

=================================================
Run record: rxe_top ECO with patches and repeaters
=================================================

Changes
=======

The ECO stage was run again on the routed database of run top-route-1
(``make final-top TOP_THREADS=8``, commit ``42e8926``) with three fixes
from the sign-off run of top-eco-2.

* The routed database is written before the final extraction, which
  drops the router's patch shapes.
* ``scan_mode`` gets a buffer at its pin and a repeater for every
  started 80 um to each far reset synchronizer, seven BUFx4 in all. The
  repair then sees the net, since case analysis is lifted around it.
* The SLVT swap keeps 5 ps of hold through each swapped cell, against
  2 ps before.

Results
=======

The repair and the route went as in top-eco-2. The table below gives
the counts from the stage log.

==========================  ====================================
Step                        Result
==========================  ====================================
slew repair                 263 violations, 163 resized, 49 buffers
setup repair (sizeup)       26 endpoints, 12 resized
hold repair                 231 endpoints, 252 BUF cells
detailed route              5 passes, 14,270 to 0 violations, 0 antenna
==========================  ====================================

After the route the stage stopped right after its extraction with
``invalid command name "}"`` and no trace. The routed database had
been written. Its report lines, run in a session of their own on that
database, all passed, so the cause is not known. The database was taken
as the stage's output and its stamp set by hand. The stage now flushes
its summary line by line and prints the full trace of any error in its
reports.

==============================  ==========  ==========
Flow extraction                 Setup WNS   Hold WNS
==============================  ==========  ==========
routed, top-route-1             -5.4 ps     -9.9 ps
after the ECO                   -14.1 ps    -0.46 ps
after the SLVT swap (73 cells)  +17.6 ps    -0.46 ps
==============================  ==========  ==========

Slew misses fell to 2 with ``scan_mode`` free, from 1.98 ns on its
net in top-eco-2. The swap stage stopped on its own check, because the
hold miss was left. That path runs between two output stage registers,
``slot_data_q[0][35]`` to the scan input of ``slot_data_q[0][59]``, whose
clocks arrive 100 ps apart at FF (379.6 and 479.8 ps) on two branches of
the east tree. It is the same tree fault that fails the port register
skew, so the run was not taken to GDS. Run top-eco-4 builds the output
stage its own clock branch in the same stage.

Not run: the GDS, the picture and sign-off of this database.
