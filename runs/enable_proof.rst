Clock gate enables from the strobes
===================================

Release 1.3 gave the partition 65 clock gates. Five kinds of them
opened on a compare of a register's input with its own output, one XOR per
bit and an OR tree, because no load condition had been taken from the unit's
control. The area budget (Area budget, section "What the points consist
of") counts that logic in the partition's +4,551 um2 of logic, one cause of
the partition lying over its utilization band. For release 1.4 we went
through the five kinds and replaced the compare wherever the unit already
receives a strobe that is high in every cycle in which the compared input
can move. No register, reset value, clock domain, gate instance or port of
the partition changed.

What changed
------------

.. list-table::
   :header-rows: 1

   * - gate
     - unit
     - release 1.3.1 opens on
     - release 1.4 opens on
     - in each partition
   * - ``u_count_gate``
     - ``dcol_group``
     - ``bx_count != bx_count_copy``
     - ``bx_tick``
     - 8
   * - ``u_expiry_gate``
     - ``dcol_group``
     - ``exp_ts != exp_ts_copy``
     - ``exp_step | flush``
     - 8
   * - ``u_delay_gate``
     - ``dcol_end``
     - ``bx_count != bx_delay``
     - ``bx_tick``
     - 1
   * - ``u_control_gate``
     - ``dcol_group``
     - four compares
     - unchanged
     - 8
   * - ``u_stamp_gate``
     - ``dcol_end``
     - ``bx_delay != bx_stamp``
     - unchanged
     - 1

``bx_track`` registers the count and raises ``bx_tick`` from the same
comparison, so the tick is high in exactly the cycles in which
``bx_count_i`` differs from the cycle before. ``trig_ctrl`` moves the expiry
timestamp either with a step, which drives ``exp_step_i`` high in the cycle
that shows the new timestamp, or at the end of a restart, in a cycle in
which ``flush_i`` is still high. ``dcol_end`` had no tick, so ``dcol`` now passes ``bx_tick_i`` to it
as well. The partition's ports are unchanged.

Two kinds keep their compares:

* The control gate clocks the trigger timestamp, match strobe, flush and
  column enable copies. The column end moves its trigger timestamp on every
  accepted trigger, also on a skipped one, for which ``match_strobe`` stays
  low, so the group sees no strobe in that cycle. A configuration load
  reaches the partition as a new ``cfg_enable_i`` with no strobe either. The
  other three terms are one-bit compares, which a strobe would not make
  smaller.
* The column end's second count stage needs the tick one cycle late. Nothing
  in the column end holds it, and a flop for it would add a register to the
  scan chains, so the stage still loads when its input differs from it.

Proofs
------

``make enable-proof`` runs three proofs with sby, each by k-induction of
depth 8 with smtbmc and yices, two jobs, a limit of 300 s, both clock edges
modelled (``multiclock on``, the kit's gate as a latch and an AND) and every
input free to change in any step unless stated.

* Group: release 1.3.1's ``dcol_group``, read from ``6513df8`` with ``git
  show`` and renamed at run time by ``tests/formal/enable_copy.py`` (which
  stops unless the module line is found exactly once), against the current
  one. The four outputs and every register (nine copies, and in each cell
  both synchroniser stages, edge flip-flops, slot valid, open, side, match,
  timestamp and ToT) are compared in every step, 85 assertions.
* Column end: release 1.3.1's ``dcol_end`` against the current one. The seven
  outputs and every register are compared in every step, 20 assertions.
* Drive: the real ``dcb``, ``dcol``, ``rst_sync``, ``bx_track`` and
  ``trig_ctrl``, with every other unit replaced by a stand-in whose outputs
  are free. At the pins of all 32 groups and 4 column ends it asserts the
  two relations that the group and column end proofs assume.

The relations come from outside the units, so the unit proofs assume them
and the drive proof asserts them, both through the same monitors
(``tests/formal/enable_relation.sv``). A monitor is a register that loads its
input at every edge and is cleared by the unit's own reset:

.. list-table::
   :header-rows: 1

   * - relation
     - assumed by
     - made by
     - proved by
   * - ``bx_count`` equals its monitor or ``bx_tick`` is high
     - group, column end
     - ``bx_track`` and the column reset copies of ``rst_sync``
     - drive tasks
   * - ``exp_ts`` equals its monitor or ``exp_step`` or ``flush`` is high
     - group
     - ``trig_ctrl`` and the column reset copies of ``rst_sync``
     - drive tasks

Lemmas close the inductions, because the solver may hold the clock still for
the whole depth: the released copies equal the monitors (group and column
end), and each column's reset copy equals the top's own (drive). They are
proved with the rest. Without them all three inductions fail.

.. list-table::
   :header-rows: 1

   * - task
     - start
     - time
   * - ``group_proof``
     - any state, reset low up to the first rising edge
     - 5 to 6 s
   * - ``group_zero``
     - all registers at zero, no assumption on the reset
     - 6 to 7 s
   * - ``end_proof``
     - reset low up to the first rising edge
     - under 1 s
   * - ``end_zero``
     - all registers at zero
     - under 1 s
   * - ``drive_proof``
     - reset low up to the first rising edge
     - 1 s
   * - ``drive_zero``
     - all registers at zero
     - 1 s

The times are sby's elapsed clock times over two runs, and the whole target
takes about 20 s. It passes only on these lines in each of the six logs::

  summary: successful proof by k-induction.
  DONE (PASS, rc=0)

Seen to fail
------------

``make enable-proof-fails`` runs bad inputs, each made at run time from the
RTL by ``tests/formal/enable_copy.py``, as bounded checks of 40 steps from
reset. A task passes only when sby returns 2 with a trace and the failed
assertion is the one named for it.

.. list-table::
   :header-rows: 1

   * - task
     - bad input
     - failing assertion
     - step
   * - ``group_count_late``
     - count gate on ``bx_tick_copy``, a cycle late
     - ``bx_count_copy_equal``
     - 3
   * - ``group_expiry_flush``
     - expiry gate on ``exp_step`` alone
     - ``exp_ts_copy_equal``
     - 3
   * - ``end_delay_late``
     - first count stage on the tick of the cycle before
     - ``bx_delay_equal``
     - 3
   * - ``end_stamp_tick``
     - second count stage on the tick as well
     - ``bx_stamp_equal``
     - 5
   * - ``group_free``
     - the group without the assumed relations
     - ``bx_count_copy_equal``
     - 3
   * - ``end_free``
     - the column end without the assumed relation
     - ``bx_delay_equal``
     - 3
   * - ``drive_flush_early``
     - ``trig_ctrl`` lowers ``flush`` in the cycle that sets the expiry at a
       restart's end
     - ``expiry_moves_on_step_or_flush``, all 32 groups
     - 17
   * - ``drive_tick_late``
     - ``bx_track`` raises the tick one cycle late
     - ``count_moves_on_tick``, all 32 groups and 4 column ends
     - 7

Each task takes under 4 s. The drive tasks have no outputs or registers of
their own to compare, so their bad inputs fail the relation assertion that
the unit proofs rely on.

Function at the pins
--------------------

Everything below ran on the RTL of this release, on this machine, with
``THREADS=4``:

* The bench of ``design.json`` (``signoff run signoff/dcb.toml --only
  bench``): 17 of 17 items, 1,896 hits per 1,000 cycles and 14 cycles from
  trigger to hit, as in release 1.3.1. The runs took 45 s with the fault
  copies building beside them.
* ``make bench-faults``: the RTL passes all twelve runs and all fourteen
  fault copies fail the run meant for them (26 min, beside the mutant run).
* ``make partition-reset partition-reset-fails``: 12 cases pass, and the copy
  with ``trig_ready`` reset to 1 fails at cycle 0.
* ``make xcheck xcheck-fails``, ``make mutant-proof mutant-proof-fails`` and
  ``make stamp-clock-proof stamp-clock-proof-fails`` pass on the changed
  group.
* Mutants and coverage of the partition (``signoff run signoff/dcol.toml
  --only mutants,coverage``): the same mutants as release 1.3.1's run, 29 of
  30 (one more proved equivalent) and 19 of 20 in control logic, 100% of
  lines and 95.9% of branches. The two survivors are release 1.3.1's. The reason for
  ``bx_count_copy`` never reset changes with its gate and is read again in
  Surviving mutants, section "Release 1.4".
* The top's mutants (``signoff run signoff/dcb.toml --only
  lock,design,mutants``): 25 of 30 and 20 of 20 in control logic, with
  release 1.3.1's five survivors, open on the row ``dcb:mutants:all`` as
  before.

Area
----

``make synth-dcol`` against release 1.3.1's synthesis of the partition, and
against 6513df8's partition RTL synthesized in this build with the same
settings and file order:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area um2
     - registers
   * - release 1.3.1's build
     - 17,954
     - 488,772.6
     - 3,089
   * - 6513df8 in this build
     - 17,912
     - 488,772.1
     - 3,089
   * - release 1.4
     - 17,735
     - 486,394.6
     - 3,089

``make equiv-dcol`` finds the new netlist equal to the RTL. The groups keep
their hierarchy. Against the same-settings run they lose 5 to
30 cells and 110 to 441 um2 each, 165 cells and 2,185 um2 together, and the
flattened rest (column end, queue and arbiter) 12 cells and 192 um2. Each
unit synthesized alone, with a 7.272 ns clock on its own pins:

.. list-table::
   :header-rows: 1

   * - unit
     - cells 1.3.1
     - cells 1.4
     - um2 1.3.1
     - um2 1.4
   * - ``dcol_group``
     - 2,008
     - 1,985
     - 33,305.1
     - 33,024.7
   * - ``dcol_end``
     - 458
     - 448
     - 9,021.5
     - 8,890.9

The 2,378 um2 is 0.23 points of the partition's core before layout. Release
1.3 had added 6,652 um2 in synthesis, gates and a flip-flop included, and
4,551 um2 of logic in layout. The 65 gates and all registers stay.

Gate activity
-------------

Since every register holds the same value in every cycle, the change moves
no register's power. A gate may open in more cycles than before, which
costs its latch and its tree. We counted the cycles in which each gate's old
and new enable is high, out of reset, over the bench's twelve runs, from a
module bound into ``dcol_group`` and ``dcol_end`` and built with the
bench's file list (not kept). Column 0, group 0 and the column end:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - count, compare and tick
     - expiry, compare
     - expiry, step or flush
     - first count stage, compare and tick
   * - ``workload``
     - 2,590
     - 752
     - 748
     - 768
     - 752
   * - ``reset_bx``
     - 9,957
     - 2,820
     - 2,746
     - 3,105
     - 2,820
   * - ``reset_xfer``
     - 26,307
     - 7,600
     - 7,121
     - 7,716
     - 7,600
   * - ``masks``
     - 102,721
     - 29,878
     - 29,784
     - 29,804
     - 29,878

The count gates and the first count stage open in exactly the cycles they
opened in before, in every group and column end of all twelve runs (29.0% on
the workload). The expiry gates open in the same cycles in every group. The expiry
gates also open during a flush, 20 cycles more in a run with only the
restart after reset (29.7% against 28.9% on the workload) and up to 13% more
in the runs with crossing-domain resets. No power run was made.

Left out
--------

* No layout was made. The routed utilization and the timing of the new
  paths from ``bx_tick_i``, ``exp_step_i`` and ``flush_i`` to the 17 gate
  enables are unmeasured. Before repair,
  synthesis estimates the clock met with 0.008 ns to spare (release 1.3.1's
  build 0.02 ns, 6513df8 in this build 0.01 ns), on the queue's path from
  ``q_pop_i``, which did not change. The worst ideal slack in ``paths.rpt``
  on that path moved from -0.39 ns (6513df8 in this build) to -1.25 ns, as
  synthesis restructured the unchanged queue.
* The drive proof replaces the trigger FIFO, capture, merge, formatter,
  output buffer, ring, active configuration, crossing counter, queue and the
  groups and column ends themselves by stand-ins with free outputs, which
  only widens what the top may do. The wiring inside ``dcb`` and ``dcol`` is
  the real RTL.
* The proofs take ``HIT_SLOTS`` at 2.
* The interface does not yet state the two rules that the partition's
  strobes must keep. The specification does, in section "Power".
* The partition's own reset test drives ``bx_count_i`` across the
  partition's reset, which the top never does. No hit is stored there, so
  the test does not depend on the count copy.
