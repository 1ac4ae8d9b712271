dcol sign-off on the frozen outline (PASS)
==========================================

Run R1: the partition's whole run with ``--record`` at commit ``3b834df``,
on the partition's layout of O8 in ``outline_closure.rst``. The partition's
layout did not change afterwards: its final DEF kept the hash
``978a9014d96a8c4c`` through the top's later rebuilds. Verdict::

  SIGNOFF PASS dcol: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check of an earlier, unrecorded run of the same build failed only
on the figures that the outline change moved on purpose::

  fail core_area_um2: 1.0532e+06, recorded as 1.1121e+06 (within 2.22e+04)
  fail die_area_um2: 1.0746e+06, recorded as 1.1342e+06 (within 2.27e+04)
  fail power_mw: 12.697, recorded as 13.375 (within 0.267)

.. list-table::
   :header-rows: 1

   * - figure
     - S6 (first pass)
     - R1
   * - die, core
     - 626.40 x 1,810.62 um, 616.80 x 1,803.06 um
     - 610.08 x 1,761.48 um (1,074,644 um2, goal 1,095,000), 600.48 x 1,753.92 um
   * - utilization after routing
     - 50.1%
     - 52.79% (sign-off), 52.79% (``make dcol-check-floorplan-routed``)
   * - setup slack at slow, func and shift
     - +0.529 ns, +4.521 ns
     - +0.550 ns, +4.493 ns
   * - hold slack at fast
     - +0.095 ns
     - +0.108 ns
   * - recovery at slow, removal at fast (func)
     - not read
     - +1.366 ns, +0.141 ns
   * - clock insertion at slow, skew, port skew
     - not read
     - 1.422 ns, 0.145 ns, 0.090 ns
   * - DRC, LVS, antennas
     - 0, pass, clean
     - 0, pass, clean
   * - IR drop, VDD and VSS
     - 0.044%
     - 0.046%, 0.041%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - power on the workload (typical)
     - 13.37 mW
     - 12.70 mW
   * - placed cells, cell area
     - 20,812, 365,075 um2
     - 20,898, 363,426 um2

Worst paths
-----------

From the sign-off report and ``make dcol-timing-summary`` on the same build.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - start point
     - end point
     - slack
     - main terms
   * - func, slow, setup
     - ``u_queue.u_bank1.u_macro/B_DOUT[1]``
     - ``u_queue.capture_data1[1]``
     - +0.550 ns
     - launch clock 1.70, SRAM read 5.96, capture clock 1.35, setup 0.32, uncertainty 0.22 ns
   * - shift, slow, setup
     - ``disc_i[97]``
     - ``g_group[6].u_group/g_cell[0].u_cell.u_sync.meta[1]``
     - +4.493 ns
     - port buffer 0.47 ns under the 5.5 ns bound to a synchroniser
   * - func and shift, fast, hold
     - ``trig_ts_i[2]``
     - ``u_end.match_ts[2]``
     - +0.108 ns
     - input delay 0 against the registers' mean arrival
   * - func, slow, recovery
     - ``rst_core_n``
     - ``g_group[2].u_group/g_cell[2].u_cell.slot_side[1]``
     - +1.366 ns
     - 1.5 ns input budget and the partition's own reset buffers

The flow's own timer (``dcol-timing-summary``) reads the func setup path at
+0.477 ns and the worst hold at +0.088 ns (``cfg_enable_i`` to
``g_group[7].u_group/enable_copy``), because its parasitics are the layout
tool's rather than the sign-off command's.

Grant-and-clear loop (func, slow), from ``g_group[0].u_group/any`` through the
priority and the grant:

.. list-table::
   :header-rows: 1

   * - back to
     - end point
     - slack
     - loop time
   * - the match bits
     - ``g_group[7].u_group/g_cell[6].u_cell.slot_match[0]``
     - +2.083 ns
     - 4.816 ns
   * - the any flags
     - ``g_group[6].u_group/any``
     - +1.416 ns
     - 5.437 ns

The specification's estimate was 5.1 to 5.3 ns. The loop passes 1 mm up the
partition and back, and the routed wire added about 0.35 ns.

ECO stage
---------

The ECO stage found nothing to repair on this layout and wrote the routed
database unchanged (``reports/eco.rpt``: setup, hold, slew, capacitance,
fanout, antennas, DRC and trunk runs all "no change", 1.5 s after loading).

Own checks on the same build
----------------------------

``make -k own-checks`` (O9) passed for the partition::

  PASS clock slew slow func: worst 0.335 ns at clkbuf_1_0_0_g_group_2__u_group__0001_/A, limit 0.400 ns
  PASS clock slew fast func: worst 0.127 ns at clkbuf_1_0_0_g_group_2__u_group__0001_/A, limit 0.400 ns
  PASS trunk: every trunk wire away from pins is on Metal5 or TopMetal1 at twice the minimum width
  scan flush: all 2 dcol chains passed
  utilization: 52.79% of a 600.48 x 1753.92 um core (555959 um2), routed, band 52.5% to 53.5%

The worst clock-tree slew rose from 0.198 ns to 0.335 ns at the input of group
2's gated tree, which is still inside the 0.4 ns limit.
