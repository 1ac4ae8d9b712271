Release 1.5
===========

Release 1.5 mends two faults of the RTL and holds the interface's timestamp
window by a check. Both levels were laid out again from the new RTL on
release 1.1's outline, pins and abstract, and both sign-off runs were made
again.

Cell-overflow record through an overrun
---------------------------------------

The column end kept the eight-bit stamp of the newest cell overflow and
cleared its record when expiry stepped to that stamp. During an overrun the
count runs more than 240 crossings ahead of expiry, and with ``evt_ready_i``
held low long enough more than 256. A drop under the block at ``s + 255``
then wrote the stamp ``s - 1``, which lay between expiry and the timestamp
``s`` of a trigger accepted before the overrun. When the output moved again,
expiry stepped to ``s - 1`` before that trigger ended, the record cleared,
and the event of ``s`` went out without the cell-overflow bit of the column
that had dropped a hit in crossing ``s``.

Fix (``rtl/dcol_end.sv``): ``hit_block_i`` is delayed by two cycles, in step
with the drop flags. A drop while it is up sets the record and keeps the
stamp, and the record does not clear while it is up. Drops under the block
are covered by ``OV`` for the triggers captured during the overrun and by
the restart's cover for every crossing up to the restart count. The other
eight-bit stamps compared with expiry cannot be more than 256 crossings
ahead: the cells take no hit under the block, the triggers served normally
were captured within 240 crossings of expiry, and the restart's cover
starts two crossings plus the latency ahead of expiry.

Test: the ``backpressure`` run now ends with the case, 22 events of 96 hits
behind a stalled output, a pair of column 3 full at ``s`` with its third hit
dropped, the trigger of ``s`` waiting unmarked, an ``OV`` trigger at
``s + 243`` and a second drop at ``s + 255``. The bench's checker did not
require the bit, because it counted a stored hit as possibly freed by the
overrun's restart one crossing after its rise; it now counts it so only from
the first crossing at which the overrun may have begun. On the column end of
release 1.4 (``106507c``) the run fails::

  BENCH FAIL 52395.7 ns [backpressure] event 55 ts 16: cell overflow of column 3 missing

and with the second drop at ``s + 230`` (nine events) and ``s + 254``; at
``s + 256`` it passes, as the fault predicts. On the new RTL it passes. The
run takes about 0.3 s more.

Crossing counter and its flag
-----------------------------

The last stage of the ``clk_bx`` reset synchroniser cleared the crossing
counter and fed the core's crossing-state synchroniser at the same edge. The
Gray count jumped to zero in several bits while the flag fell, and both
crossed through separate two-flop synchronisers, so a core edge could take
the cleared count, or a mix of old and new bits, one edge before the flag.
Trigger control then ran normally for a cycle with that count.

Fix (``rtl/rst_sync.sv``, ``rtl/dcb.sv``): one ``clk_bx`` flop behind the
flag clears the counter one edge later, bypassed in test mode. At the
release the flag rises one edge before the counter leaves reset, so the core
sees the count at zero and then stepping by one. The specification's
sentence and its table of reset choices (nine) state this order. No other
multi-bit value is cleared at the edge of the flag that guards it: trigger
capture's number and refused count reach the core only through FIFO
entries, written behind ``flush_sync``, which the same reset holds, and the
FIFO's pointers follow the core reset, which holds the core while they
clear.

Test: the sign-off bench may not reach inside the design, so the order is
checked by a bench of its own (``make bx-clear-order``). It drives ten
crossing resets of 100 to 400 ns at random phases while triggers are served,
and four in test mode, and checks at every ``clk_bx`` edge that the counter
keeps counting at the edge at which the flag falls and is cleared at the
next, that it leaves reset one edge after the flag rises, and that in test
mode it follows ``rst_bx_n``. ``make bx-clear-order-fails`` builds a top
that clears the counter from the flag and sees::

  bx clear: reset 1, 3129.000 ns: counter cleared at the clk_bx edge at which the flag fell (count 118, then 0)

Timestamp window
----------------

The interface promised that a rising edge less than 6.5 ns after a ``clk_bx``
edge takes the previous count and one 15.5 ns or more after it the new one,
and nothing held either figure. ``make stamp-window`` now measures the
window on the routed layouts. In a flat timing session of both levels at
each corner it takes every ``disc_i`` path's early and late arrival at its
first synchroniser stage, the Gray count's at ``u_bx_track.u_gray_sync.meta``
(the ``clk_bx`` tree, the counter's clock to output and the wire), the
``clk_core`` arrivals at both stages and both stages' setup and hold, and
gives, for each discriminator, the last arrival that surely takes the
previous count and the first that surely takes the new one. It fails where
either passes the interface's figures. ``make stamp-window-fails`` makes
one discriminator 2 ns later and must see the early figure broken.

.. list-table::
   :header-rows: 1

   * - layout
     - slow: previous below, new from
     - fast: previous below, new from
   * - L12, release 1.4 rebuilt
     - 6.806 ns (``disc_i[357]``), 17.016 ns (``disc_i[157]``)
     - 7.193 ns, 15.407 ns
   * - L13, release 1.5, first
     - 6.955 ns (``disc_i[102]``), 17.298 ns (``disc_i[274]``)
     - 7.249 ns, 15.489 ns
   * - L15, release 1.5
     - 7.089 ns (``disc_i[486]``), 17.516 ns (``disc_i[146]``)
     - 7.301 ns, 15.572 ns

At slow the window is 10.2 to 10.4 ns wide, against the 9.0 ns that the
figures leave. One period is 7.27 ns, and both stages' setup and hold add
1.2 ns, which leaves 0.5 ns. Under the sign-off derates (5% early, 5% and
the grade's 7% late) every arrival of about 2 ns spreads by 0.35 to 0.5 ns
between its early and its late value, and four of them meet in the window:
the count's (0.5 ns in L15), the clock's at each stage (0.4 ns each) and the
discriminator's (up to 0.4 ns). No layout of this design closes 9.0 ns at
slow, so the late figure is stated as measured: 18.0 ns, which keeps about
0.5 ns for the layout, since the count's arrival moved by 0.3 ns between L13
and L15 with the top's clock tree. The early figure of 6.5 ns holds at both
corners and stays. The testbench keeps its own figures of 6.5 and 15.5 ns
for placing edges, which its simulation without delays (window 7.27 to
14.54 ns) meets.

Layouts
-------

L12 is release 1.4 (``106507c``) rebuilt on this machine, for the window's
first measure: both DEFs came out byte for byte as in run R49 (dcol
``9074ce40``, dcb ``62178647``).

L13 took the new RTL through release 1.4's flow. Synthesis gave the
partition 23.7 um2 more (two registers) and the top 535.7 um2 more (one
register and its bypass, and a different choice of cells). The partition
filled 53.25% of its core and closed at +0.300 ns in the ECO stage; the top
filled 52.36% and closed at +0.158 ns there, +0.144 ns in a sign-off run of
its slack, electrical and clock checks. Two things failed on L13:

* The partition's sign-off (R50) read 0.924 ns of slew, over 0.9 ns, at the
  input of a buf_1 in the northern group on the port net of
  ``cfg_mask_i[1]``, 1,682 um from its south pin, where the ECO stage read
  under three quarters of the limit. This is the error of run R46 at the
  top, on a net that no round cut. The partition's ECO stage now has the
  top's long-net round: every signal net over 1,600 um of routed wire is cut
  at 800 um with every other net held, and setup is repaired on the new
  buffers. It took 7 nets in L15.
* Flat timing of the assembled block read -0.065 ns at slow (func), from a
  partition's end-of-event entry into the merge, where the top's ECO stage
  read +0.158 ns. The ECO stage times nominal wires, while flat timing takes
  the capacitance 1.12 times at slow, as both levels' views do. In L14 the
  top's ECO stage repaired setup to 0.25 ns and flat timing still read
  -0.002 ns, on a path inside the top (``u_out_buf.write_head`` to
  ``spare_data[9]``, 8.818 ns flat against 8.514 ns in the stage). The
  margin is now 0.35 ns.

L15 is the release's layout. The partition's new views reached the top's
clock tree stage, so the top was built again from there; its trunk rounds
ended with one net off its rule, which the ECO stage mended.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (L6, L11)
     - L13
     - L15
   * - partition utilization
     - 53.36%
     - 53.25%
     - 53.27%
   * - block utilization
     - 52.43%
     - 52.36%
     - 52.31%
   * - partition ECO, setup / hold
     - n/a
     - +0.300 / +0.064 ns
     - +0.301 / +0.064 ns
   * - top ECO, setup / hold
     - +0.349 / +0.086 ns
     - +0.158 / +0.085 ns
     - +0.373 / +0.117 ns
   * - flat timing, func slow setup
     - +0.247 ns
     - -0.065 ns
     - +0.198 ns

L15's files: dcol DEF ``514716af``, GDS ``a0559072``; dcb DEF ``a6d1b2b6``,
GDS ``2da1f3d3`` (SHA-256 prefixes).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - figures
   * - R50, ``dcol --record``
     - L13
     - SIGNOFF FAIL dcol: 28 passed; failed: electrical
     - one pin at 0.924 ns of slew (above); 8.482 mW; setup +0.700 ns
       (func) and +0.363 ns (shift) at slow; hold +0.088 ns at fast;
       mutants 29 of 30, control 18 of 20
   * - R51, ``dcol --record``
     - L15
     - SIGNOFF PASS dcol: 29 passed
     - 8.483 mW; setup +0.415 ns (func) and +0.364 ns (shift) at slow; hold
       +0.088 ns at fast; mutants 29 of 30 (1 equivalent), control 18 of 20
       (2 equivalent); coverage 100% and 96.0%; IR 0.037%
   * - R52, ``dcb --record``
     - L15
     - SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants
     - 49.58 mW, 0.472 nJ per hit; setup +0.346 ns (func) and +2.183 ns
       (shift) at slow; hold +0.097 ns at fast; mutants 24 of 30, control
       20 of 20; coverage 100% and 96.6%; IR 0.269%
   * - R53, ``dcb --release``
     - L15
     - SIGNOFF FAIL dcb (not signed off): 30 passed; failed: mutants
     - mutants 24 of 30 against 26 (nothing may be open at a release),
       control 20 of 20; record 18 of 18

R52 drew the same six survivors as R47: the column end's third status entry,
the queue's full flag in the bypass, ``bx_track``'s count never reset, an
open slot counted as closed (release 1.1's four), the clock inverted at a
stamp gate's pin and ``block_copy`` never reset, which ``make
stamp-clock-proof`` and ``make mutant-proof`` answer. The row
``dcb:mutants:all`` stays a ``tool:`` row.

Every own check of ``make own-checks`` passed on the L15 build (both
utilization bands, the abstract check on all 617 pins, flat timing at +0.198
ns func and +1.669 ns shift at slow with hold +0.079 ns at slow and +0.075
ns at fast, the model check in both modes, clock slew, trunks, TopMetal2
spacing, supply feed points, scan flush through all 13 chains, the four-state
check, the mutant, stamp clock and enable proofs, the partition's reset
port, the crossing clear order and the stamp window), each with its bad
input failing.

The bench's twelve runs took 63.3 s in R51 and 60.5 s in R52, with other
runs on the machine; the new case in ``backpressure`` adds about 0.3 s.

Clean clone and CI
------------------

R54: ``make signoff`` in a clean clone of ``04336ea`` ran 91 min 25 s and
exited 0, with CI running beside it for its first 17 minutes. Both levels
came out byte for byte as in the working build (dcol DEF ``514716af``, GDS
``a0559072``; dcb DEF ``a6d1b2b6``, GDS ``2da1f3d3``). ``SIGNOFF PASS dcol:
30 passed``; ``SIGNOFF OPEN dcb (not signed off): 30 passed; open:
mutants``, with the figures of R51 and R52. Every own check passed, the
utilization bands, the abstract check (release 1.1 built from its commit),
the stamp window and the crossing clear order among them.

CI: ``.ci/run`` with an empty HOME on a clean clone of ``04336ea`` passed in
1,021 s, beside R54.

Open
----

* The top's mutant bar: 24 of 30 against 26 (row ``dcb:mutants:all``, a
  ``tool:`` row), so the block is not signed off at a release.
* The window's late figure moved from 15.5 to 18.0 ns. No constraint keeps
  the count's path or the clock trees where they are; the check in ``make
  signoff`` fails the layout that moves the window past the figures.
* The ECO stages time nominal wires, so both levels keep margins (0.35 ns
  of setup at the top, slew within 35% and 25% of its limits) for the
  sign-off's and flat timing's readings, and the long-net rounds for the
  nets whose slew the stages misread most.
* The bench's twelve runs are over their 40 s.
* The specification's 0.2 ns skew line for ``clk_core``, reported only, as
  in release 1.4: the partition reads 0.287 ns by the sign-off command's own
  figure (R51) and the top 0.122 ns (R52).
