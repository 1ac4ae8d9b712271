Clock gates taken out of the partition
======================================

The partition still lies over its utilization band after every change that
costs no power. The trial layouts gave 53.95% before the strobe enables
(Clock gate enables from the strobes) and about 53.7% is expected with them,
against at most 53.5%. The clock gate ranking note ranks the partition's 65
gates by the power that each saves on the workload per um2 of gate, enable
and gated tree, on release 1.3.1's routed layout. We took out the poorest
gates in the ranking's order. Every register keeps its name, reset value,
clock domain and scan chain, and now loads at every edge of the unit's
plain clock.

Control and stamp gates
-----------------------

Once the strobe gates have no compare left, the poorest gates are the two
kinds that still open on a compare of a register's input with its output:

.. list-table::
   :header-rows: 1

   * - gate
     - unit
     - enable
     - registers
     - in each partition
     - saving, ranking
     - gate and enable um2, ranking
   * - ``u_stamp_gate``
     - ``dcol_end``
     - ``bx_delay != bx_stamp``
     - ``bx_stamp`` (8)
     - 1
     - 36.0 uW
     - 176.0
   * - ``u_control_gate``
     - ``dcol_group``
     - four compares
     - ``trig_ts_copy``, ``match_copy``, ``flush_copy``, ``enable_copy`` (11)
     - 8
     - 96.0 to 105.6 uW each, 805.3 uW together
     - 1,879.8 together

A register behind a gate that opens whenever its input differs from it
already holds its input of the cycle before in every cycle. On the plain
clock it holds the same value, so no register and no port changes in any
cycle. The compares (``control_change`` and the stamp compare) went with the
gates. The group's stamp gate and the column end's count, delay, trigger,
word, lost and status gates stay, as do the strobe gates. Each partition
keeps 56 gates.

The registers load in the same ``always_ff`` blocks as before, with only the
clock changed, because ``make bench-faults`` edits the enable copy's lines as
they are written.

Proofs
------

``make enable-proof`` compares release 1.3.1's units (``6513df8``) with the
current ones at every output and register. It passed unchanged in
structure: the released control copies and stamp stage load only when the
input differs, the current ones at every edge, and the k-induction closes on
the register equalities that it already asserts.

.. list-table::
   :header-rows: 1

   * - task
     - result
     - time
   * - ``group_proof``, ``group_zero``
     - successful proof by k-induction
     - 6 s, 6 s
   * - ``end_proof``, ``end_zero``
     - successful proof by k-induction
     - under 1 s each
   * - ``drive_proof``, ``drive_zero``
     - successful proof by k-induction
     - 1 s each

The bad input on the stamp gate's enable (second count stage on the tick)
no longer applies. It is replaced by a stage that loads only at every other
edge, from a flop that toggles at each, and the group gains the same kind of
bad input on its trigger timestamp copy. ``make enable-proof-fails`` runs
nine bad inputs, and each ends in a counterexample on its own assertion:

.. list-table::
   :header-rows: 1

   * - task
     - bad input
     - failing assertion
     - step
   * - ``group_count_late``
     - count gate on ``bx_tick_copy``
     - ``bx_count_copy_equal``
     - 3
   * - ``group_expiry_flush``
     - expiry gate on ``exp_step`` alone
     - ``exp_ts_copy_equal``
     - 3
   * - ``group_trigger_alternate`` (new)
     - ``trig_ts_copy`` loads at every other edge
     - ``trig_ts_copy_equal``
     - 3
   * - ``end_delay_late``
     - first count stage on the tick of the cycle before
     - ``bx_delay_equal``
     - 3
   * - ``end_stamp_alternate`` (new)
     - ``bx_stamp`` loads at every other edge
     - ``bx_stamp_equal``
     - 7
   * - ``group_free``, ``end_free``
     - the units without the assumed relations
     - ``bx_count_copy_equal``, ``bx_delay_equal``
     - 3
   * - ``drive_flush_early``, ``drive_tick_late``
     - flush lowered early, tick a cycle late
     - the relations, at all 32 groups (and 4 column ends)
     - 17, 7

The other proofs and checks on the changed units all passed, the ``-fails``
targets by failing as they should:

* ``make stamp-clock-proof`` (7 s and 14 s) and ``stamp-clock-proof-fails``
  (``any_equal`` at steps 7 and 11).
* ``make mutant-proof`` and ``mutant-proof-fails`` (``block_masked`` at step
  5, ``overflow_equal`` at step 7).
* ``make partition-reset`` (12 cases) and ``partition-reset-fails`` (cycle
  0).
* ``make xcheck`` and ``xcheck-fails``.
* ``make equiv-dcol``: the new netlist is equivalent to the RTL.

Function at the pins
--------------------

* The bench of ``design.json`` (``signoff run signoff/dcb.toml --only
  bench``): 17 of 17 items, 1,896 hits per 1,000 cycles and 14 cycles from
  trigger to hit, as before. The runs took 41 s with synthesis and the
  proofs running beside them.
* ``make bench-faults``, on a scratch clone of this step's commit: the RTL
  passes all twelve runs and all fourteen fault copies fail the run meant
  for them (27 min beside the mutant runs). The eight enable copies stuck at
  1 fail ``masks`` on an unexpected hit, the two ignored masks fail
  ``masks``, and the four columns kept ready fail ``latency``.
* Mutants and coverage of the partition (``signoff run signoff/dcol.toml
  --only mutants,coverage``): 29 of 30 (one more proved equivalent) and 18
  of 20 in control logic (two proved equivalent), against 29 of 30 and 19 of
  20 before, and bars of 26 and 14. Lines 100%, branches 95.9%. The new
  survivor is ``match_copy`` never reset in a second group (Surviving
  mutants, section "Release 1.4").

Area and power
--------------

``make synth-dcol``, same settings as the commit before:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area um2
     - gates
     - registers
   * - before (``be443a1``)
     - 17,735
     - 486,394.6
     - 65
     - 3,089
   * - control and stamp gates out
     - 17,702
     - 484,384.1
     - 56
     - 3,089

The groups lose 79 to 400 um2 each, 1,803.2 um2 together, and the flattened
rest (column end, queue, arbiter) 207.3 um2. The 2,010.5 um2 is 0.19 points
of the partition's core before layout, against 2,055.8 um2 of gates and
enables at the routed layout's sizes in the ranking. Synthesis estimates
the clock met with 0.17 ns to spare (0.008 ns at ``be443a1``). The
registers keep their clock tree, whose area stays.

No power run was made. By the ranking's figures the nine gates saved
841.3 uW of the partition's 8.773 mW on the workload, so the partition would
use about 9.61 mW (goal 10.7 mW) and the block about 55.66 mW (52.30 mW with
each partition four times 0.841 mW higher, goal 58.0 mW).

Left out
--------

* No layout was made, so the routed utilization is unmeasured.
* The ranking's savings are release 1.3.1's, with the compares' own power
  counted against them. The flip-flops' clock pin energy in it is fitted
  (that note, section "Estimated figures").
* ``flow/dcol/cts.tcl`` still describes each band as seven gates on a
  gating buffer. The script hangs whatever gates it finds.
