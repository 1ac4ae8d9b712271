dcb sign-off on the frozen outline (OPEN)
=========================================

Run R4: the top's whole run with ``--record`` at commit ``6363746``, on the
layout of O11 in ``outline_closure.rst``, after the partition's run R3 on the
same build. Verdict::

  SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The one open item is the mutant bar, listed in ``signoff/pending`` as a fault
of the command (``runs/mutant_survivors.rst``)::

  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Run R2, the first whole run on this layout, failed two checks for one cause::

  FAIL  levels       0 of 1 items passed
        fail dcol: no run of its own has judged this GDS; see 'signoff help levels'
  ERROR lvs          11 of 12 items passed
        inside/dcol error nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's GDS had been streamed again when the top was rebuilt. Its
layout was the same (the final DEF kept its hash), but the GDS carries the
time of streaming, so the partition's passing run R1 no longer matched it. R3
ran the partition's sign-off on that GDS, and R4 followed. Every other check of
R2 passed, with the same figures as R4, except the power, which counted no
power for the partitions while no run of their own had judged their GDS
(17.49 mW, against 68.28 mW in R4).

.. list-table::
   :header-rows: 1

   * - figure
     - F1 (first pass)
     - R4
   * - die, core
     - 2,544.00 x 2,211.30 um (5,625,547 um2), 2,534.40 x 2,203.74 um
     - 2,478.72 x 2,143.26 um (5,312,541 um2, goal 5,340,000), 2,469.12 x 2,135.70 um
   * - block utilization after routing (``make dcb-check-floorplan``)
     - 49.31%
     - 52.16%
   * - setup slack at slow, func and shift
     - +0.448 ns, +1.843 ns
     - +0.507 ns, +2.532 ns
   * - hold slack at fast, func and shift
     - +0.073 ns
     - +0.111 ns, +0.111 ns
   * - recovery at slow, removal at fast (func)
     - not read
     - +2.504 ns, +0.250 ns
   * - clock insertion at slow, skew, port skew (``clk_core``)
     - 2.259 ns, 0.119 ns, 0.038 ns
     - 2.486 ns, 0.178 ns, 0.044 ns
   * - DRC, LVS, antennas
     - 0, pass, clean
     - 0, pass, clean
   * - IR drop, VDD and VSS
     - 0.064%
     - 0.057%, 0.057%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 25 of 30 (open), 20 of 20
   * - line and branch coverage
     - 100%, 98.6%
     - 100%, 98.3%
   * - bench: hits per 1,000 cycles, trigger to first hit, run time
     - 1,896, 14 cycles, 5.2 s
     - 1,896, 14 cycles, 14.4 s
   * - logic cells over all levels
     - 77,789
     - 77,841
   * - power on the workload (typical)
     - 70.82 mW (all five layouts)
     - 68.28 mW (all five layouts, each partition at its own run's 12.7 mW)

Worst paths
-----------

From the sign-off report and ``make dcb-timing-summary`` on the same build.
The partitions enter the top's timing as their routed models.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - start point
     - end point
     - slack
     - main terms
   * - func, slow, setup
     - ``u_out_buf.g_bank[0].u_sram.u_macro/A_DOUT[60]``
     - ``u_out_buf.capture[0][60]``
     - +0.507 ns
     - launch clock 2.82, SRAM read 5.87, capture clock 2.35, setup 0.33, uncertainty 0.22 ns
   * - shift, slow, setup
     - ``u_trig_fifo.storage[3][9]``
     - ``u_trig_ctrl.exp_ts[1]``
     - +2.532 ns
     - 4.3 ns of logic under the 7.0 ns bound of the crossing into ``clk_core``
   * - func and shift, fast, hold
     - ``u_cfg_active.latency[1]``
     - ``u_trig_ctrl.latency[0]`` (scan input)
     - +0.111 ns
     - scan path through hold buffers, launch and capture clock 0.91 and 1.11 ns
   * - func, slow, recovery
     - ``u_rst_sync.core_copy``
     - ``u_cfg_active.mask[400]``
     - +2.504 ns
     - the top's own release register

Clock trees at slow (func), from the summary: ``clk_core`` 2.311 to
2.622 ns over its 1,994 sinks (the four partitions' clock pins among them,
with their own trees from the models), ``clk_bx`` 1.477 to 1.555 ns,
``clk_ring`` 1.783 to 1.859 ns.

Flat timing of the top with the four partitions' netlists and parasitics
(``make dcb-flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (end point)
     - hold
   * - func, slow
     - +0.472 ns (``u_out_buf.capture[0][60]``)
     - +0.127 ns
   * - shift, slow
     - +1.462 ns (recovery, ``u_dcol0/g_group[2].u_group/block_copy``)
     - +0.127 ns
   * - func, fast
     - +2.525 ns
     - +0.081 ns (``u_trig_ctrl.trig_valid``)
   * - shift, fast
     - +4.980 ns
     - +0.081 ns

ECO stage
---------

On this layout the ECO stage found nothing to repair and wrote the routed
database unchanged (``reports/eco.rpt``). On the layout before it (O10 in
``outline_closure.rst``) it was the stage that closed hold, which the
route stage had left at +0.037 ns at fast against its 0.05 ns margin: it added
257 hold cells (252 ``sg13g2_buf_1``, three delay cells and two
``sg13g2_buf_2``), resized nine and routed 500 nets again, to +0.101 ns (hold
class), and routed four trunk nets again (trunk class), which left one.

Own checks on the same build
----------------------------

``make -k own-checks`` passed (6 minutes)::

  scan flush: all 11 dcb chains passed
  xcheck: no unknown control output after reset
  flat timing func slow: setup 0.472 ns (tns 0.000), hold 0.127 ns (tns 0.000)
  PASS clock slew slow func: worst 0.188 ns at clkbuf_0__00363_/A, limit 0.400 ns
  PASS trunk: every trunk wire away from pins is on Metal5 or TopMetal1 at twice the minimum width
  PASS tm2 spacing: no line wider than 5.0 um has a neighbour within 5.0 um over more than 50.0 um
  utilization: 52.16% of a 2469.12 x 2135.70 um core (2750544 um2), routed, band 51.5% to 52.5%
  floorplan check of dcb: pass

The trunk reports of all three clocks pass, and each own check failed on its
broken input as before. ``make mutant-proof`` passed in about 8 s and
``make mutant-proof-fails`` failed its stuck-at-1 copy at step 7.
