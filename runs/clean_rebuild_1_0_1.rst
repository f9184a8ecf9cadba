.. ---------------------------------------------------------------
.. clean_rebuild_1_0_1.rst  Rebuild of release 1.0.1 from a clean checkout
.. ---------------------------------------------------------------

=========================================================
Run record: clean-1.0.1, release 1.0.1 from a clean clone
=========================================================

Setup
=====

A fresh clone of the repository, with ``build/`` linked to an empty
folder, outside the working checkout, on this machine, started on
2026-12-26 at 22:30 at commit ``15e707e`` (release 1.0) and brought to
commit ``7135f41`` before its top's clock tree stage, with the thread
counts pinned in the makefile. The stages that ran before the pull have
the same inputs at both commits, which their content hashes show. The
whole ``make signoff`` chain takes longer than a session, so the rebuild
goes stage by stage; a later ``make signoff`` in the same clone resumes
at the first stage whose inputs changed.

Progress
========

- ``make final-engine engine-views`` (8 threads), 22:30 to 23:19: the
  partition's final netlist, final DEF, abstract and three Liberty views
  are identical byte for byte to those of release 1.0's clean clone.
- ``make place-top`` (3 threads), to 23:38: the placed top's DEF is
  identical to that of release 1.0's clean clone.
- ``make groute-top`` at commit ``7135f41`` (3 threads), 23:45 to 00:44:
  the clock tree stage in its two sessions gave a database whose DEF is
  identical to those of runs G and H of record cts_repeat; global route
  after repair read setup -32.57 ps and hold -20.90 ps (the frozen build
  of release 1.0 read -32.6 and -20.9 ps).
- ``make kit-eco eco-engine eco-engine-views`` (3 threads), from 23:25,
  beside the top's stages.
