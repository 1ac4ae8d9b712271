Stamp clock proof
=================

Each group's stamp gate (``u_stamp_gate`` in ``dcol_group``) clocks the slot
timestamps of its eight cells through ``stamp_clk``. Its enable is the OR of
the cells' ``take``, and a slot's stamp loads the group's count copy when its
``take`` bit is set. The sign-off command draws at the top the mutant that
inverts the clock at the gate cell's CLK pin in group 4 of ``u_dcol2``, and
its proof of that mutant reads a network without registers, so the mutant
counts as a survivor (Surviving mutants, section "Release 1.3").

With the inverted clock the kit's gate is transparent while the clock is
high and pulses ``stamp_clk`` at the falling edge, so the stamps load half a
cycle early. The count copy comes from a register, and ``take`` comes from
registers (synchronised discriminators, edge flip-flops, slot valid bits,
enable, flush and block copies) and from the mask, which enters the group
without a register. As long as the mask holds between rising edges, the
falling edge writes exactly the slots and values that the next rising edge
would. Until that rising edge the early stamp sits in a slot that is still
free, and match and expiry both require the slot to be closed. The stamp
pairs therefore differ only while the slot is free, not while it is open. A
scratch run from reset with the match reading every valid slot, open or
closed, still proved equal and was not kept.

In the partition the groups take ``cfg_mask_i`` straight from the top's
active configuration registers, which run on the gated core clock and are
cleared by the core reset, asserted together with the column's reset. The
mask therefore changes only at a rising edge or while the group is held in
reset, and the proof assumes that and nothing more of it.

Model
-----

``make stamp-clock-proof`` builds a miter of ``dcol_group`` and a copy that
is made from the RTL at run time, with the stamp gate's clock inverted.
``tests/formal/mutate_group.py`` fails if the gate's clock connection is not
found exactly once. The clock is a free input that the solver toggles
(``multiclock on``), the kit's gate is modelled by a latch and an AND, and
every input other than the mask may change in any step. ``any``,
``hit_valid``, ``hit_data`` and ``overflow``, the group's only outputs, are
compared in every step. Two lemmas are proved with them and close the
induction:

.. list-table::
   :header-rows: 1

   * - lemma
     - registers
   * - equal pairs
     - count, tick, expiry, step, block, flush, enable, trigger and match
       copies, both synchroniser stages, edge flip-flops, slot valid, open,
       side, match and ToT
   * - early stamp
     - while the clock is low, a stamp whose slot has ``take`` set holds the
       count copy in the mutated copy; every other stamp pair is equal

Runs
----

Both runs use smtbmc with yices, k-induction of depth 8, two jobs and a limit
of 300 s, and the times are sby's elapsed clock times over four runs each.
The induction also closed at depth 2.

.. list-table::
   :header-rows: 1

   * - task
     - start
     - result
     - time
   * - ``proof``
     - any state, reset low up to the first rising edge
     - pass
     - 7 s
   * - ``proof_zero``
     - all registers at zero, no assumption on the reset
     - pass
     - 8 to 11 s

The target passes only on these lines in both logs::

  summary: successful proof by k-induction.
  DONE (PASS, rc=0)

Seen to fail
------------

``make stamp-clock-proof-fails`` runs the miter on two bad inputs, without
the lemmas, from reset, as a bounded check of 24 steps. It passes only when
sby returns FAIL on an output assertion and writes a trace.

.. list-table::
   :header-rows: 1

   * - task
     - bad input
     - failing assertion
     - step
     - time
   * - ``open_match``
     - both copies take a cell (``tests/formal/mutate_cell.py``) whose match
       drops the closed term
     - ``any_equal``
     - 7
     - 4 s
   * - ``free_mask``
     - the mask may change in any step
     - ``any_equal``
     - 11
     - 6 s

In ``open_match`` row 7 takes both slots at the rising edge of step 7. The
mutated copy wrote the count copy (0x80) into them at the falling edge of
step 6, while the reference's free slots still held 0. That equals the
trigger copy, so only the reference sets the match bits, and ``any`` differs
at step 7. In ``free_mask`` the mask changes at the falling edge of step 6,
so the copy stamps other slots than the rising edge takes. Row 0 then opens
with a stale stamp in the copy, and ``any`` differs at step 11. The traces
are ``build/formal/stamp_open_match/engine_0/trace.vcd`` and
``build/formal/stamp_free_mask/engine_0/trace.vcd``.

Left out
--------

- The proof is a zero-delay model with both edges. In a netlist the mutant
  turns the paths from ``take``, the mask and the count copy to the stamps
  into half-cycle paths, which only timing analysis or a timed simulation of
  the mutated netlist could judge.
- It covers one group with ``HIT_SLOTS`` of 2, and takes the mask's timing
  from the top's registers as stated above, not from a proof of the top.
- The sign-off command still counts the mutant as a survivor. The row
  ``dcb:mutants:all`` stays open, and this proof stands beside it as the
  block copy proof does.
- Both targets are part of ``make own-checks`` and ``make signoff``.
