Trigger port of the partition in a core reset
=============================================

The partition ``dcol`` takes triggers from the top on a valid/ready handshake
(``trig_valid_i``, ``trig_ts_i``, ``trig_skip_i`` and ``trig_ready_o``). The
Ptarmigan-DCB specification, section "Column end and queue", and the
interface, section "Partition interface (dcol)", hold ``trig_ready_o`` low
while ``rst_core_n`` is low and in the first cycle after its release. It rises
at the first ``clk_core`` edge after the release and falls at the edge that
takes a trigger. Counting that edge as edge 1, the end-of-event entry of an
empty or skipped trigger reaches ``q_end_valid_o`` at edge 6.

Our rule for every port is that it never accepts a transfer while the logic
behind it is in reset. Each reset is tested alone, in mid-traffic, and with an
access in the first cycle after it ends. The block's bench covers the block's
ports, but the partition is signed off on its own and needs its own test at
its boundary.

Test
----

``tests/partition/dcol_reset_tb.sv`` runs ``dcol`` alone with ``clk_core`` at
7.272 ns. Inputs change 1 ns after an edge, as from a flop of the top, and
outputs are sampled in the middle of the cycle. A trigger offered while
``trig_ready_o`` is high is the exception. It is raised right after the sample
that shows ready high and withdrawn 1 ns after the edge that takes it. The
column is enabled with no pixel masked and no discriminator pulse.
``bx_count_i`` ticks every fourth cycle, the expiry, block and flush inputs
stay low, ``q_pop_i`` stays at ``2'b00`` and ``q_end_ready_i`` stays high.

Each case idles for six cycles with ``trig_ready_o`` high, holds
``rst_core_n`` low for four cycles and releases it. Cycle 0 is the first
cycle of the reset and cycle 4 is the first cycle after the release. The
offsets in ``tests/cases/trigger_in_reset.txt`` say in which cycle
``trig_valid_i`` is raised for one cycle. After the release, a trigger is
offered at the first edge where ``trig_ready_o`` is high, and a second one at
the first edge where it is high again. One of the two is skipped.

.. list-table::
   :header-rows: 1

   * - cases
     - what happens before the release
   * - offsets 0 to 4, each with the skipped trigger first and with it second (10)
     - a trigger is offered in that cycle of the reset, or in the first cycle after it
   * - in service, skipped trigger first and second (2)
     - a trigger is taken at the end of the idle cycles, and the reset falls after its edge 3, before its end-of-event entry is due

A failing check prints a line that names the case and the cycle, and ends
the case. The checks are:

- ``trig_ready_o`` is low in every cycle of the reset and in the first cycle
  after the release, and high after the first edge after the release.
- No end-of-event entry appears in the reset, in the first cycle after it, or
  anywhere but at edge 6 of a trigger offered after the release.
- Each trigger offered after the release lowers ``trig_ready_o`` at the taking
  edge and keeps it low up to edge 5. It gives exactly one entry, at edge 6,
  with count 0 and no overflow bit, and ``trig_ready_o`` rises again after it.
- ``q_valid_o`` stays low throughout.
- Six idle cycles after the second trigger show no late entry.

A failed case is followed by a reset that is not judged, so that the next case
starts clean. The run ends in ``$fatal`` with the number of failed cases, or
with ``PARTITION RESET PASS: N cases`` as its last line.

``make partition-reset`` runs the test in the four-state simulator and fails
unless the log ends with that line. ``make partition-reset-fails`` copies the
column end with ``trig_ready``'s reset value set back to 1 and must fail on
the first check. It stops at once if the reset branch's line is not found
exactly once.

Before the correction
---------------------

On the RTL of commit ``9070c6a``, before the correction, the column end
still reset ``trig_ready`` to 1. Every
case failed on its first cycle of reset (12 lines of this kind):

.. code-block:: text

   ERROR: tests/partition/dcol_reset_tb.sv:78: partition reset: case offset 0, skip 1 first, cycle 0: trig_ready_o is 1 in the core reset
   ERROR: tests/partition/dcol_reset_tb.sv:78: partition reset: case in service, skip 0 first, cycle 0: trig_ready_o is 1 in the core reset
   FATAL: tests/partition/dcol_reset_tb.sv:291: PARTITION RESET FAIL: 12 of 12 cases failed

To see what the port did after that, we ran a scratch copy of the test once
with the ready check in the reset turned off. For offsets 0 to 3 the port
showed ready while ``trig_valid_i`` was high and no entry followed, so the
handshake completed and the trigger was lost. For offset 4 the trigger was
taken at the first edge after the release, and both of those cases then
failed with ``trig_ready_o is 0 after the first edge after the release``.

The correction (commit ``3396761``) resets ``trig_ready`` to 0 and adds a flop
that is cleared by the reset and set at every edge, so that ready rises at the
first edge after the release.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before the correction
     - after it
   * - ``make partition-reset`` (four-state simulator)
     - fail, 12 of 12 cases
     - ``PARTITION RESET PASS: 12 cases``
   * - Verilator (``--binary --timing -j 4``)
     - fail, the same 12 lines
     - ``PARTITION RESET PASS: 12 cases``
   * - ``make partition-reset-fails``
     - stops, the reset branch has no ``trig_ready <= 1'b0``
     - passes, first line ``case offset 0, skip 1 first, cycle 0: trig_ready_o is 1 in the core reset``

Both simulators print the same check lines. Verilator stops at the first
``$error`` unless it is given ``+verilator+error+limit+100``, and after the
pass line it prints its own ``$finish`` and report lines. In both runs after
the correction, ``trig_ready_o`` rose at edge 6, the edge at which the entry
reached ``q_end_valid_o``. The documents do not give that edge, so the test
accepts any edge from 6 on.

The test was also seen to fail on three scratch faults that are not kept: an
entry edge of 5 or 7 in the test (12 cases each), the column end accepting
``trig_valid_i`` without ``trig_ready``, which the offset 4 cases catch, and
the column end's three-stage trigger pipeline left without its reset, which
only the cases in service catch.

Not covered
-----------

- Triggers with hits. Every trigger in the test is empty or skipped.
- ``q_end_ready_i`` low, and a full status queue, which also hold
  ``trig_ready_o`` low.
- Resets of other lengths, and a reset that falls at another point of the
  cycle than 1 ns after an edge.
- The targets run among the own checks of ``make signoff``, not in ``make ci``.
