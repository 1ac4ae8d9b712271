Release 1.0 build
=================

The release build is a clean clone with an empty ``build/``, made from the
repository at commit ``6777769`` with a copy of the locked limits beside it,
and ``make signoff THREADS=8`` run once, end to end (run R5). Two fixes that
it made necessary, commits ``6363746`` and ``14d14f9``, touch only make rules,
so the clone was brought to them and to ``4e514e9`` (records) without a layout
stage being redone, and the remaining runs were made on the same build.

R5: make signoff from a clean clone
-----------------------------------

Wall time 32 min 26 s, exit code 2.

.. list-table::
   :header-rows: 1

   * - part
     - verdict
   * - ``dcol`` sign-off
     - ``SIGNOFF PASS dcol: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``dcb`` sign-off
     - ``SIGNOFF FAIL dcb (not signed off): 12 passed; failed: gatesim, size, equiv, rtl, structure, crossings, macros, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; open: mutants``
   * - own checks
     - all pass: scan flush of 2 and 11 chains, four-state reset check, flat timing in both modes at slow and fast, clock-tree slew at every corner and mode, trunk reports of both levels, TopMetal2 spacing, floorplan checks of both levels, and each check's broken input failing

The top's run stopped 17 checks on one missing file::

  error run: corner typ_1p20V_25C: there is no file build/dcol/views/final/dcol_typ.lib

The top's sign-off reads the partition's routed model at the typical corner
too, but make built only the slow and fast models for the top's flow. The
working build had the typical one from an earlier ``make dcol-views-final``,
so no earlier run showed the gap. Commit ``6363746`` makes ``dcb-signoff``
build all three. The record check also failed, because the clone's
``runs/signoff.csv`` still held the first pass's figures for the top.

Every figure of the clean build equals the working build's that the README
quotes: the partition's sign-off figures (die 1.0746 mm2, 52.79%, 12.697 mW,
setup +0.550 ns, hold +0.108 ns), the block's routed utilization (52.16%), flat
timing (func slow +0.472 / +0.127 ns, shift slow +1.462 ns, fast +2.525 /
+0.081 ns), the worst clock-tree slew (0.335 ns in the partition, 0.188 ns at
the top) and the trunk and scan results.

R6: the top's sign-off on the release build
-------------------------------------------

``make dcb-signoff`` after the fix (18 min 18 s)::

  SIGNOFF FAIL dcb (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults

Every check passed but the record, whose figures differed from the first
pass's still in the clone (die 5.3125 against 5.6256 mm2, and the power and
wire length that follow it). They equal run R4's figures, which the
repository records since ``4e514e9``.

R7 and R8: the release bars
---------------------------

``signoff run signoff/dcol.toml --release`` on the release build (15 min
13 s), last lines::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dcol: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/dcb.toml --release`` on the release build after the
pull of ``4e514e9`` (9 min 52 s), last lines::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL dcb (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release no item may stay open, so the pending mutant row fails the top.
Every other check, the record included, passes.

R9: the top's sign-off again, and the hand-off views
----------------------------------------------------

R6's report still carried the record failure, and ``make handoff`` refuses a
level whose sign-off ends in FAIL, so the top's run was repeated on the same
build before ``make handoff``.

``make dcb-signoff`` (13 min 43 s)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN dcb (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

``make handoff`` then built every view of both levels (2 min)::

  PASS handoff: 50 files, summary in build/handoff/summary.rst

Its summary equals the working build's, from which ``doc/integration.rst``
takes its figures, apart from the order of two rows and the sign-off
reports' sizes.
