Supply feed points and repeatable GDS
=====================================

Runs R10 (``dcol``) and R11 (``dcb``) are whole sign-off runs with
``--record`` at commit ``4754ea8``, on the layouts of runs R3 and R4. Nothing
in the layouts changed. Two things in the flow did.

Feed points for IR drop
-----------------------

Until now both configurations gave no ``power.sources``, so the sign-off
command held every supply pin at the ideal supply along its whole length. For
the top that meant every TopMetal2 strap from end to end, which shows almost
nothing of the block's own grid (0.057%).

The feed points are now written by ``flow/power_sources.py`` from the routed
top and committed in ``signoff/dcb.sources.toml`` and
``signoff/dcol.sources.toml``:

* ``dcb``: the chip's grid meets the TopMetal2 straps at the block's west and
  east edges, since the blocks stand in a row. Each strap is fed 2 um inside
  each end. The four ``VSS`` and three ``VDD`` straps that stop at the
  keep-out are fed from the west alone. That gives 69 points for ``VDD`` and
  70 for ``VSS``.
* ``dcol``: the partition is fed where the top's TopVia2 arrays land on its
  TopMetal1 straps, 377 points for ``VDD`` and 390 for ``VSS``. The script
  fails unless all four copies see the same landings.

``make dcb-power-sources`` regenerates both files from the current layouts
and fails on any difference, and it is one of the own checks of
``make signoff``. On a copy of the top's DEF without TopVia2 it fails as
intended::

  power sources: no TopVia2 of VDD lands on dcol

.. list-table:: Static IR drop
   :header-rows: 1

   * - level, rail
     - every pin fed (R3, R4)
     - feed points (R10, R11)
     - worst place
   * - ``dcb`` ``VDD``
     - 0.0570%
     - 0.2743% (3.29 mV)
     - strip cell at (1,278.2, 105.5) um
   * - ``dcb`` ``VSS``
     - 0.0571%
     - 0.2856% (3.43 mV)
     - ``clk_core_root`` at (1,239.6, 11.0) um
   * - ``dcol`` ``VDD``
     - 0.0456%
     - 0.0467% (0.561 mV)
     - ``clk_core_root`` at (301.2, 7.1) um
   * - ``dcol`` ``VSS``
     - 0.0411%
     - 0.0415% (0.498 mV)
     - ``clk_core_tap4`` at (301.4, 1,175.3) um

The top's drop is now five times larger. Its worst point lies in the south
strip between the two output-buffer macros (x = 789 to 1,374 um), near the
clock root, over 1,200 um from the west edge. The TopMetal2 straps there stop
at the keep-out and are fed from the west alone. The drop is still far inside
the specification's 1.5% per level. The
partition's figure hardly moved, because a TopMetal2 strap of each supply
crosses every TopMetal1 strap of the partition every 60 um.

Repeatable GDS
--------------

The GDS writer put the time of writing into each file, so a partition
streamed again from the same DEF had another hash, and the top's ``levels``
check then asked for the partition's sign-off again. Both stream scripts now
write GDS without time stamps. Two streams of the partition's DEF gave the
same file (``8111826a...``), and R10 judged that file, which R11's ``levels``
check accepted.

Results
-------

::

  SIGNOFF PASS dcol: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every other figure equals runs R3 and R4 (setup +0.550 and +0.507 ns, hold
+0.108 and +0.111 ns, power 12.70 and 68.28 mW, DRC 0, LVS clean), and
``runs/signoff.csv`` was rewritten with the same values. The mutant check at
the top still draws 25 of 30 (record of the survivors, run 4 there). The
longest checks were DRC (717 s in the partition, 1,046 s at the top) and the
top's mutants (923 s).

``make own-checks`` on the same build passed every check, each with its
broken input failing, and the power-sources check with it.
