.. ---------------------------------------------------------------
.. rebuild_1_0.rst  Rebuild of release 1.0 from its commit
.. ---------------------------------------------------------------

====================================================
Run record: rebuild-1.0, release 1.0 from its commit
====================================================

Setup
=====

``make signoff`` in a fresh clone of the release commit ``15e707e``, with
``build/`` linked to an empty folder and the pinned thread counts, on
another machine of the same kind. The figures below are those reported
from that machine; its build folder is not on this one, so its logs and
databases were not read here.

Outcome
=======

- ``rxe_engine``: SIGNOFF PASS, 29 checks passed, the record compared
  and passed, with figures equal to clean-engine.
- ``rxe_engine_eco``: SIGNOFF PASS, 30 checks passed (built with ``make
  kit-eco eco-engine eco-engine-views`` beside the top's detailed
  route).
- ``rxe_top``: stopped in the threshold swap stage, so
  ``build/rxe_top/final.odb`` was never written; the top's sign-off and
  project checks and the whole top ECO failed, and make exited 2:

  .. code-block:: text

     Round 0: 61 cells swapped, setup WNS 6.530665, hold WNS -1.695061
     Error: eco_vt.tcl, 331 the swap left a hold miss of -1.695061 ps

So the top of release 1.0 does not rebuild from its commit.

Stage figures
=============

Setup at SS and hold at FF, in ps, against the recorded clean rebuild of
the release (record clean_rebuild):

=======================================  ===============  ===========================
Stage of ``rxe_top``                     this rebuild     clean rebuild of release 1.0
=======================================  ===============  ===========================
global route, after repair               -32.5 / -20.9    -32.8 / -18.4 (frozen build
                                                          -32.6 / -20.9)
detailed route, extracted                -20.8 / -27.4    -15.9 / -28.8
ECO stage, extracted                     -9.9 / -71.4     -0.4 / -86.6
hold stage, in session after repair      -9.9 / +10.0     not recorded / +10.0
hold stage, extracted after reroute      -10.3 / -2.4     -14.8 / +4.0
threshold swap                           +6.5 / -1.7,     +7.7 / +3.8
                                         error
=======================================  ===============  ===========================

Causes
======

- The flow swings by 5 to 15 ps between two builds of one commit from the
  ECO stage on, while release 1.0 closed on 7.7 ps of setup, 6.7 ps of
  hold at FF and 1.1 ps of port register clock arrival at FF.
- The hold stage repaired to +10.0 ps on estimated wires for its new
  buffers and was not judged again after its reroute: its extraction
  read 12.4 ps less in this rebuild (-2.4 ps) and 6.0 ps less in the
  clean rebuild (+4.0 ps). The threshold swap cannot add hold, and its
  check stopped the stage.
- The first stage that differed between builds is the clock tree stage:
  its mirroring step does not repeat in the session that ran the repairs
  before it (record cts_repeat).
- The kit ECO's hold stage also added a second BUFx4 on the
  ``scan_in[6]`` wire in release 1.0 (record clean_rebuild), since it
  looked for the frozen repeater by a name without the number that
  buffer insertion appends.

The fixes of release 1.0.1 are the mirroring in a session of its own,
the hold loop that judges each pass on its extraction, the margins of the
design specification, section 6.6, and the repeater found by its
connection.
