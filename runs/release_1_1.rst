Release 1.1 build
=================

Release 1.1 carries the supply feed points for IR drop, the repeatable GDS
and the partition timing models that count the grade's derates on their
setup and hold arcs, with the top laid out again on them (records
``supply_feed.rst`` and ``partition_models.rst``). Its build is a clean clone
with an empty ``build/``, made from commit ``caa2c77`` with a copy of the
locked limits beside it.

R13: make signoff from a clean clone
------------------------------------

``make signoff THREADS=8``, wall time 45 min 41 s, exit code 0.

.. list-table::
   :header-rows: 1

   * - part
     - verdict
   * - ``dcol`` sign-off
     - ``SIGNOFF PASS dcol: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``dcb`` sign-off
     - ``SIGNOFF OPEN dcb (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults``
   * - own checks
     - all pass, each with its broken input failing: scan flush of 2 and 11
       chains, four-state reset check, flat timing in both modes at slow and
       fast, clock-tree slew at every corner and mode, trunk reports of both
       levels, TopMetal2 spacing, floorplan checks of both levels, the mutant
       proof, the power sources and the model check

Both runs passed their record check against the figures of runs R10 and R12.
Every figure of both sign-off reports equals the working build's except the
bench's simulation time, and both GDS files are the same bytes as the working
build's (``dcol`` ``8111826a...``, ``dcb`` ``45fe1982...``), which the
streams without time stamps make possible.

R14 and R15: the release bars
-----------------------------

``signoff run signoff/dcol.toml --release`` on the release build (10 min
28 s)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dcol: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/dcb.toml --release`` on the release build (13 min
13 s)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL dcb (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

As at release 1.0, no item may stay open at a release, so the pending mutant
row fails the top, and every other check passes.

Hand-off views
--------------

``make handoff`` on the release build after R13 (2 min 22 s)::

  PASS handoff: 50 files, summary in build/handoff/summary.rst

Its summary equals the working build's, from which ``doc/integration.rst``
takes its figures, apart from the sign-off reports' sizes and the count of
checks that were not applicable (the working build's reports come from runs
with ``--record``, where the record check has nothing to compare).

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of ``caa2c77`` passed in
11 min 19 s, while R14 ran beside it. Its mutant check ends open on the same
row, and every other part passes.
