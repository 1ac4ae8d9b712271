Closure on the frozen outline
=============================

Runs O1 to O11 took both levels from the first pass's outline to the one fixed
at RTL freeze, up to the recorded sign-off runs R1 and R3 (``dcol``) and R4
(``dcb``). The layout stages ran with eight threads from the committed
scripts, except the route trials of O6 and O7, which ran four or six threads
from scratch copies of the route stage on a saved clock-tree database. Each fix
below names the class of fault that it answered.

Outline
-------

The first pass sized both cores with a fixed 15% for the clock tree and
repair, and its layouts grew less. Its routed DEFs, checked with the
tightened utilization rule, fail::

  utilization: 49.31% of a 2534.40 x 2203.74 um core (2754151 um2), routed, band 51.5% to 52.5%
  FAIL utilization: 49.31% lies outside 51.5% to 52.5% for a routed layout
  utilization: 50.14% of a 616.80 x 1803.06 um core (557609 um2), routed, band 52.5% to 53.5%
  FAIL utilization: 50.14% lies outside 52.5% to 53.5% for a routed layout

From those DEFs the partition's cells grew by 9.1% from the scan netlist to the
routed layout (334,633 to 365,076 um2) and the top's by 20.8% (279,252 to
337,355 um2). The floorplan scripts now use these growths. The partition is
planned at 53%, because the channels, the north band and the keep-out hold
about 164,000 um2 of the block's core and no cells, and the block at 52.2%,
inside both the half-point band and the die-area goal of 5.34 mm2 (which
allows no less than about 51.95%).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (S6, F1)
     - frozen outline (R1, R2)
   * - ``dcol`` core
     - 616.80 x 1,803.06 um
     - 600.48 x 1,753.92 um
   * - ``dcol`` die
     - 626.40 x 1,810.62 um, 1,134,172 um2
     - 610.08 x 1,761.48 um, 1,074,644 um2 (goal 1,095,000)
   * - ``dcol`` utilization, routed
     - 50.14%
     - 52.79%
   * - block core
     - 2,534.40 x 2,203.74 um
     - 2,469.12 x 2,135.70 um
   * - block die
     - 2,544.00 x 2,211.30 um, 5,625,547 um2
     - 2,478.72 x 2,143.26 um, 5,312,541 um2 (goal 5,340,000)
   * - block utilization, routed
     - 49.31%
     - 52.09%
   * - strip under the partitions
     - 374.22 um
     - 355.32 um
   * - block aspect
     - 1.15 by 1
     - 1.16 by 1

Runs
----

O1, ``dcol``. The first partition on the new outline routed with +0.458 ns
of setup at slow and +0.066 ns of hold at fast, at 52.78%, but the trunk
report failed on 16 wires (trunk rule)::

  clk_core_spine    TopMetal1   326.100 1038.260 327.740 1047.880   1.640  FAIL narrow
  clk_core_spine    Metal5      313.820 1046.960 327.020 1047.160   0.200  FAIL narrow
  g_group\[6\].u_group/_0001_  Metal4  310.360 839.800 310.760 841.460  0.400  FAIL layer

The spine's buffers stood at the clock pin's x, which on this outline lies on
a TopMetal1 strap, so the spine wandered over four tracks of two strap gaps
and reached the buffers through long jogs at the plain width. The buffers are
now fixed in the middle of the nearest strap gap, and the route stage runs the
same trunk rounds as the top. O2 then passed the trunk report (one round, two
nets) at +0.486 ns and +0.067 ns.

O3, ``dcb``, to global route. The grid stage stopped twice (power grid): the
north band had room for a TopMetal2 strap of each supply only if the first
stood at the band's lower end, and the grid takes a strap only where its offset
plus its width stays in the core. Legalization then failed on the four reset
copies (placement), whose 12 um boxes were narrower than a scan flop. With
both fixed, global routing overflowed (congestion)::

  GRT-9010 2455 gcell edges exceed the adjusted capacity by 6135 tracks
  Tightest area (1857.6, 2088.0) (1886.4, 2116.8) um: 123% of what detailed routing can fill

The picture and the placed DEF showed 274 of the strip's cells (mostly
``u_cfg_active`` and ``u_cfg_ring`` registers) in the north band, with their
nets running up the channels. The band is now blocked until the clock tree
stage places the port buffers there, and the overflow fell to 4 tracks on 4
edges, all with free tracks, at +0.674 ns of setup.

O4, ``dcb``, routed: +0.471 ns, +0.089 ns, 52.11%, but one narrow trunk run
was left after thirteen rounds. Blocking each run with a margin of one row
instead, up to twenty rounds, settled that database in nine rounds. O5 added
the keep-out rows' halo and the ring pins at equal heights on both edges
(floorplan), and with the same one-row blockages left 46 runs off the trunk's
layers on two nets after 21 rounds. A trial with signals held to Metal2 to
Metal5 was worse (151 runs on 19 nets after the first detailed route) and was
dropped.

O6, ``dcb``. Three route trials on O5's clock-tree database changed the
signals' layers, the Metal5 adjustment and the blockage round a returning run:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - after the last round
   * - A
     - signals up to TopMetal2, blockage of 1 dbu round a run
     - 2 nets after 21 rounds
   * - B
     - as A, blockage of one row (3.78 um) round every run
     - 46 runs on 2 nets after 21 rounds, up to 244 runs on 75 nets on the way
   * - C
     - as A, Metal5 adjustment 0.4
     - 1 net after 21 rounds

None settled, and the runs left in A and C were narrow TopMetal1 pieces at x
623.38 to 625.02 um, beside the TopMetal1 strap that the grid adds up the
first channel for the north band. In the strip that strap stands off the
regular pattern and leaves no trunk track on either side (trunk rule). It now
stops at the partitions' south edge, since the TopMetal2 straps that cross the
channel join it to the grid, and 179 shapes below the partitions were taken
out. On that grid the first detailed route left 9 runs on 7 nets instead of
25 to 151, and one Metal4 jog of 1.24 um remained after 13 rounds.

O7, two more trials on O6's clock-tree database:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - after the last round
   * - D
     - blockage of 1 dbu, 30 rounds
     - 1 net after 23 rounds
   * - E
     - blockage 0.5 um wider each time the same net returns
     - none after 6 rounds

O8, ``dcb``, with E in the route stage: the rounds ended at round 6 with no
run left, the ECO stage found nothing to repair, the trunk reports of all
three clocks pass, and the block routed to 52.09%. Route stage figures:
+0.506 ns of setup at slow and +0.076 ns of hold at fast.

O9, both levels. The project's own checks passed on the O8 build (``make -k
own-checks``, 6 minutes), and the partition's whole run R1 ended in SIGNOFF
PASS. The top's first whole run on O8 failed LVS (power grid)::

  FAIL  lvs          10 of 11 items passed
        fail macro/dcol: 567 faults at the macro's edge: a wire touches its inner TopMetal1 at (928.57, 434.70), ...

The strip's regular TopMetal1 straps ran over the partitions, 83 of them from
the strip to the north band, and touched the partitions' clock spines. The
grid had clipped them at the partitions' halo in the first pass, and no longer
did on this outline, and the grid check passed because those straps also
joined the TopMetal2 straps over the partitions to the strip. The grid stage
now cuts the strip's straps back at the partitions' halo by script, and gives
every channel a strap of its own (VSS, VDD, VSS from west to east), placed
clear of the regular straps that reach into it and ending at the first
TopMetal2 strap of its supply below the partitions, which joins the upper
straps to the strip's grid. That run was stopped once LVS had failed.

O10, ``dcb``, rebuilt from the grid stage with that fix. The grid check
passed with the channel straps alone joining the upper straps to the strip.
The trunk rounds left two nets after 21 rounds, and the route stage left hold
at +0.037 ns at fast against its 0.05 ns margin. The ECO stage closed hold
(257 cells added, hold class) and rerouted four trunk nets (trunk class), but
one narrow TopMetal1 run of ``clk_bx`` was left along the keep-out's upper
edge, 1.7 um from the blockage, where the trunk's spacing did not fit.

O11, ``dcb``: the keep-out's blockage on Metal5 and TopMetal1 got a margin of
the trunk's spacing, and the ECO stage's trunk rounds took the route stage's
growing blockages. The rounds ended at round 12 with no run left, the ECO
stage found nothing to repair, route stage figures +0.471 ns of setup and
+0.082 ns of hold, and the block routed to 52.16%. The own checks passed on
this build, and the whole runs R2 to R4 judged it. The records of the whole
runs are ``dcol_signoff_5.rst`` and ``dcb_signoff_5.rst``.

Core reset into the partitions
------------------------------

The first pass's thinnest flat path was the core reset's recovery into group 7
of ``u_dcol1``: the synchroniser's output crossed the strip through six repair
buffers and arrived at the partition's pin 2.6 ns after the clock, where the
partition's constraints allow 1.5 ns. The RTL now registers the released reset
once more, in one flop for each partition and one for the top's own logic
(commit ``37f7324``), and the floorplan boxes each partition's flop under its
reset pin. The whole block still leaves reset at one edge, now the third after
``rst_core_n`` rises.

.. list-table:: Flat timing of the block (``make dcb-flat-timing``), ns
   :header-rows: 1

   * - mode, corner
     - first pass (F1 build): setup, hold
     - O8 build: setup, hold
     - O11 build, judged by R4: setup, hold
   * - func, slow
     - +0.085 (reset recovery into ``u_dcol1``), +0.150
     - +0.226 (``u_evt_merge.q_pop[4]`` to ``u_dcol2/u_queue.stored[9]``), +0.102
     - +0.472 (``u_out_buf.g_bank[0].u_sram.u_macro`` to ``u_out_buf.capture[0][59]``), +0.127
   * - shift, slow
     - +0.356, +0.150
     - +0.478, +0.102
     - +1.462, +0.127
   * - func, fast
     - +2.541, +0.071
     - +2.556, +0.072
     - +2.525, +0.081
   * - shift, fast
     - +4.564, +0.071
     - +4.678, +0.072
     - +4.980, +0.081

On the final layout the reset's recovery into the partitions has
+1.385 ns at slow, from ``u_rst_sync.column_copy[2]`` to
``u_dcol2/g_group[2].u_group/block_copy``. Inside the partition the reset
still reaches the groups through the buffers that repair inserts, about
3.6 ns of them, but that part is timed by the partition's own run against its
1.5 ns input budget, which the top now keeps. On the O8 layout the thinnest
flat path was a queue pop: the merge's pop register drives ``q_pop_i`` of a
partition 1 to 1.2 mm away through three buffers, and the queue's fill count
inside takes 4 ns more. On the final layout the pop paths are not among
the twenty thinnest of ``clk_core`` (+0.472 to +0.521 ns), which start with
the SRAM reads.
