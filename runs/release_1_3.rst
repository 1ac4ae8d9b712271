Release 1.3: power
==================

Release 1.3 cuts the block's power on the bench's workload at typical from
68.40 mW (release 1.2, run R24) to 52.96 mW (run R31), with release 1.2's
function, bench, clock, grade, outline and pins. Most of the cut comes from
clock gating inside the partition, which the block holds four times. Both
levels were laid out again from the sources, in which release 1.2's patches
are now folded.

Before the changes
------------------

Release 1.2's top was signed off with ``--release`` first (run R24,
``runs/release_1_2.rst``). The power budget (``runs/power_budget.rst``,
section "Release 1.2") was measured on that top and on the partition's last
whole run, before any RTL change: 74% of the block's power was in the four
partitions, and in each partition 1,039 of 3,087 flip-flops were clocked
every cycle, the groups' broadcast copies and the edge flip-flops among
them. Between bursts a partition still used 70% of its burst power and the
top 95%.

Changes and their lines
-----------------------

Each change names the budget line that it cuts. "Expected" is the estimate
made before the layout, from the per-flip-flop figures of the budget;
"measured" is the line in the partition's sign-off run R29 against release
1.2, from the instance table (mW per partition, four in the block).

.. list-table::
   :header-rows: 1

   * - change
     - line
     - release 1.2
     - expected
     - measured (R29)
   * - a gate per group for the slot timestamps, open when a cell takes a hit
     - cells: slot timestamps
     - 0.93
     - about 0.1
     - 0.09
   * - a gate per group for the edge flip-flops, open when a synchronised bit differs from its edge flip-flop
     - cells: edge flip-flops
     - 0.75
     - about 0.15
     - 0.02
   * - three gates per group for the broadcast copies, open when an input differs from its copy
     - groups: broadcast copies
     - 1.30
     - about 0.5
     - 0.48
   * - a gate per group for the drain data, open with the any flag
     - groups: cell and drain logic
     - 0.69
     - about 0.45
     - 0.45
   * - gates on the column end's registers by their load conditions
     - column end
     - 0.64
     - about 0.2
     - 0.19
   * - gates on the queue's buffer and capture registers
     - queue
     - 1.10
     - about 0.6
     - 0.57
   * - the same clock tree scheme with its gates (gating buffers, balance)
     - clock tree
     - 4.22
     - about 3.2
     - 3.73

The synchronisers (1.51 mW) stay clocked every cycle, since a discriminator
can change in any cycle, and nothing reads the first stage but the second.
The slot state and ToT line (0.99 mW) keeps its slot gate. The first form
gave each cell its own timestamp gate (121 gates per partition): the bench's
twelve runs then took 65 s together, over the 40 s that the sign-off's gate
and mutant runs allow for, and one gate a group is open only 1.2% of cycles
against about 0.3% for one a cell. Every gate's enable is high in every cycle
in which a register behind it would change, so no port differs in any cycle.
The bench's twelve runs pass on the RTL and on both levels' netlists; a
miter of each gated unit against its ungated form was also run while the
change was made, outside the project, and is not kept.

The top's own registers were gated as well (43 gates: each entry of the
register FIFOs and of the trigger FIFO, the output buffer's, merge's,
formatter's and trigger control's wide registers), expected to save about
6.8 mW of flip-flop power and a share of the top's 6.7 mW clock tree. Its
layout did not close the trunk rule, which puts every clock net above the
leaf level on Metal5 and TopMetal1 at twice the minimum width. The registers
behind one gate of the top follow their data paths along the 2,469 um strip,
up to 780 um apart, so each gate brings long trunk nets, and the strip's
routing left trunk nets on Metal2 to Metal4 in every attempt:

.. list-table::
   :header-rows: 1

   * - run
     - top's clock tree for the gates
     - result after routing
   * - B3
     - every gate on the spine, chains behind each gate (687 buffers)
     - 12,000 router markers, trunk rounds not converging, stopped
   * - B4, B5
     - gates on two, then four gating buffers, chains in front of them
     - about 100 trunk nets off their layers per round, violations rising, stopped
   * - B7
     - the builder's gated trees moved to their gates
     - 10 trunk nets off their rule left after 20 rounds
   * - B8
     - trees one level deep, leaf buffers beside each gate
     - 0 after the ECO stage, but nine loads on a branch (fanout limit 8) and all 512 ``disc_i`` pins' antenna figures moved
   * - B11, B12
     - as B8, with four taps, the port buffers held, the gates 20 um apart (B12)
     - 9 trunk nets off their rule around the trigger FIFO (B11), diverging rounds (B12)
   * - B13
     - as B12, without the trigger FIFO's gates
     - 143 runs off the trunk's layers in the first round, stopped

The top's gates were then taken out again (commits ``66c8b0e`` and
``33eb81e``), with the top's RTL back as release 1.2 has it. The clock tree
scripts keep the schemes above, which the partition uses and which the top
applies to its one gate, the active configuration's. The partition's gating
alone meets the block's goal, because the block holds four partitions.

Layout
------

Both levels keep release 1.1's outline, which the chip has placed: the
floorplans still size the core and print the planned utilization, then take
release 1.1's 1,251 sites by 464 rows for the partition and 565 rows for the
block. Without that the partition's outline had grown to 614.40 x 1,776.60 um
with its new cells (run B2). The partition's gates hang on a gating buffer of
their band, beside its tap, which keeps the branches at eight loads (B2 and
B3 had 12 to 29). The gates of a band are balanced first against the latest
of them, behind the earlier ones, which keeps the queue's capture registers,
port registers, within the port skew limit (run R25 had 0.658 ns against
0.5 ns), and then together in front of the gating buffer. Balance chains
start with delay cells of about 0.6 ns at slow. The gates' test enables are
constant in both modes, so repair never sized their drivers, and run R25 saw
1.45 ns of slew on them; their drivers are now raised to the fourth strength.

The top's south pins and every port buffer (610) stand at release 1.1's
places, from lists that ``make south-pins`` writes from release 1.1's build,
made from its commit in the build folder (7 min, same LEF and DEF bytes as
release 1.1's working build). The layout's own abstract then has release 1.1's outline, pin order, pin
shapes and keep-out, and 593 of 617 pins carry release 1.1's antenna
figures (``make dcb-abstract-check`` on layout B20). Of the 24 others, five
pins reach trees or repaired fanout nets whose first cells the flow builds
anew (``clk_core``, ``clk_bx``, ``clk_ring``, ``test_mode_i``,
``scan_en_i``), and nineteen single-buffer ports have their buffers at
release 1.1's places and wires that the router laid a few tracks apart.
Before the port buffers were held (layout B1, the folded design), 98 pins
differed.

Sign-off
--------

* R25 (``dcol``, ``--record``, commit ``fda9a8b``): ``SIGNOFF FAIL dcol: 25
  passed; failed: drc, lvs, clocks, electrical``. The GDS had not been
  streamed again after the layout (the top's build had been stopped before
  it), the gates' test enables showed 1.45 ns of slew, and the queue's
  capture registers, port registers behind a gate, arrived 0.658 ns after
  the mean (limit 0.5 ns). The stage now raises the test enables' drivers
  and balances the gates of a set behind them.
* R26 (``dcol``, commit ``fd76049``): ``SIGNOFF PASS dcol: 29 passed``,
  8.841 mW. The top's RTL then went back to release 1.2's, which the
  partition's run lists among its inputs, so the top's levels check needed
  the partition's run again.
* R27 (``dcb``, layout B16): ``SIGNOFF FAIL dcb: 28 passed; failed: levels;
  open: mutants``, 52.843 mW; flat timing showed a hold miss of 0.016 ns at
  slow, which led to the derate in the balance and to layout B18.
* R29 (``dcol``, commit ``147d78a``, the same layout as R26): ``SIGNOFF PASS
  dcol: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record``. Mutants 29 of 30 (one more proved equivalent) and 20 of 20;
  coverage 100% of lines and 95.9% of branches.
* R30 (``dcb``, layout B18): ``SIGNOFF FAIL dcb: 27 passed; failed: antenna,
  electrical; open: mutants``. Three broadcasts into several partitions
  broke the antenna ratio on Metal3 at the partition pins (ratios 298 to 316
  against 200), and seven pins had up to 0.98 ns of slew at slow. Layout B19
  adds a diode below each pin of a broadcast and repairs slew within 35% of
  the limit.
* R31 (``dcb``, layout B19): antenna passes; five pins of the scan enable
  trees still read 0.98 ns at slow, because repair sees no slew on those
  constant nets. Layout B20 raises every driver of the scan enable trees to
  the fourth strength. R31 was stopped before its mutant and DRC checks.
* R32 (``dcb``, layout B20, ``--record``): ``SIGNOFF OPEN dcb (not signed off): 29 passed; open:
  mutants``, 52.961 mW with each partition at 8.841 mW, 0.504 nJ per hit.
  The mutant check caught 24 of 30 (19 of 20 in control logic); the
  survivors are read in ``runs/mutant_survivors.rst``.

Run R33 is ``make signoff THREADS=8`` in a clean clone of commit ``3c5a226``
with an empty ``build/``, started while the working build's last top run
was still going. Both levels came out byte for byte as in the working build
(partition DEF ``045791f1...`` and GDS ``65e15508...``, top DEF
``02bbd813...`` and GDS ``0dca2765...``). ``SIGNOFF PASS dcol: 30 passed``;
the top's run ended ``SIGNOFF FAIL dcb: 29 passed; failed: record; open:
mutants``, because that commit still held run R30's record, whose cell area
(349,635 um2) lies 2.9% below layout B20's (359,899 um2). The own checks
failed only where the pending list says (both utilization bands, the model
check's shift setup at the reset pins, the abstract's pin antenna figures).
Run R34 is ``make dcb-signoff`` in the same clone after pulling the commit
that records R32: ``SIGNOFF OPEN dcb (not signed off): 30 passed; open:
mutants``, with the record check passing (18 of 18) and the same figures
as R32 (52.961 mW, setup +0.372 ns). R33 took 62 min 38 s and ended with
exit code 2 on the failing targets named above; R34 took 20 min 28 s.

Power before and after
----------------------

.. list-table:: Power on the workload at typical (mW)
   :header-rows: 1

   * - kind
     - dcol 1.2
     - dcol 1.3
     - dcb 1.2
     - dcb 1.3
   * - total
     - 12.70
     - 8.84
     - 68.40
     - 52.96
   * - internal
     - 10.14
     - 6.73
     - 14.02
     - 14.01
   * - switching
     - 2.55
     - 2.10
     - 3.58
     - 3.58
   * - clock
     - 4.27
     - 3.93
     - 6.71
     - 6.55
   * - sequential
     - 7.68
     - 4.02
     - 9.69
     - 9.71
   * - combinational
     - 0.60
     - 0.74
     - 1.00
     - 1.13
   * - macro
     - 0.15
     - 0.15
     - 50.99
     - 35.57
   * - workload energy (nJ)
     - 247.3
     - 172.2
     - 1,332.3
     - 1,031.6

The block uses 22.6% less, against a goal of 15%, and 0.504 nJ per
delivered hit against 0.651 nJ. The budget by line, before and after, is in
``runs/power_budget.rst``.

Timing
------

Setup at slow, func: partition +0.688 ns (+0.550), top +0.372 ns (+0.399);
hold at fast: +0.100 ns (+0.108) and +0.129 ns (+0.078); shift setup at
slow +4.365 and +2.022 ns (release 1.2 in brackets; all corners in the
README). Flat timing across both levels at slow: setup +0.282 ns in func
(from the merge's pop register into a partition's queue) and +0.094 ns in
shift (from ``rst_core_n`` into a partition's synchroniser reset), hold
+0.175 ns; at fast hold +0.083 ns, and +0.097 ns once flat timing took the
top's own port references (closing runs below). The model check in shift
mode first read the partitions' reset pins 1.913 ns better than flat
timing, which the closing runs explain; in func and for hold the models
agree within the tolerances.

Closing runs
------------

The last session of release 1.3 changed no layout. It added a second bench
of the top, corrected how flat timing places the top's ports, and ran the
top's sign-off again, with ``--release``, and in a clean clone.

* Column enable bench (``tests/bench/dcb_column_tb.sv``, listed under
  ``[[extra_bench]]`` in the top's configuration). It catches the drawn
  mutant ``enable_copy`` stuck at 1 in group 4 of column 2, and fails on
  three scratch copies with one group's copy stuck at 1
  (``tests/bench/run_column.sh``; ``runs/mutant_survivors.rst``).
* Flat timing now takes the top's port reference registers from the model
  session of the same mode and corner, as the top's sign-off finds them, and
  the model check runs in both modes at 20 ps. The shift-mode gap at the
  partitions' reset pins was the reset bound, which ignores clock latency;
  only flat timing can judge it (+0.094 ns at slow). The row
  ``model_check`` left the pending list (``runs/partition_models.rst``).
* R35 (``dcb``, ``--record``, R32's build, commit ``efa7a50``):
  ``SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants``. Mutants
  25 of 30 (19 of 20 in control logic); every figure equals R32's
  (52.961 mW, setup +0.372 ns, hold +0.129 ns). The mutant row is now a
  fault of the command: the one survivor below the bar, the clock inverted
  at a stamp gate's pin, changes no output, and the command's proof of it
  reads a network without registers.
* R36 (``dcb``, ``--release``, the same build): ``SIGNOFF FAIL dcb (not
  signed off): 30 passed; failed: mutants``. At a release the extra bench
  does not count, and the top catches 24 of 30 against 26.
* R37: ``make signoff THREADS=8`` in a clean clone of commit ``8a105a3``
  with an empty ``build/`` (55 min 19 s, exit code 2 on the failing targets
  below). Both levels came out byte for byte as in the working build (the
  same DEF and GDS hashes as R33). ``SIGNOFF PASS dcol: 30 passed``;
  ``SIGNOFF OPEN dcb (not signed off): 30 passed; open: mutants``, with the
  record check passing (18 of 18), 25 of 30 mutants and R35's figures. The
  own checks failed only on the pending rows (both utilization bands and
  the abstract's pin antenna figures); the model check passed in both modes,
  flat timing gave the figures above, and the scan flush passed all 13
  chains.
* CI (``.ci/run`` in a clean clone of ``8a105a3`` with an empty ``HOME``):
  passed in 927 s, with the column enable bench in the bench, coverage and
  mutant checks.

Release 1.1's pin wires
-----------------------

The abstract's pin antenna figures follow the metal of each port net and
the gate and diffusion areas of the cells that it reaches. After the
closing runs 24 of 617 pins still differed from release 1.1's. A layout
stage now gives them back by construction (``flow/dcb/pin_wires.tcl``, with
the list that ``flow/dcb/pin_wires.py`` writes from release 1.1's routed
DEF, ``flow/dcb/released_pin_wires.tcl``, part of ``make south-pins``):

* Clock tree stage: the port nets whose cells are not release 1.1's get
  them back at release 1.1's places, kept from repairs. The bx clock's first
  buffer moves one row up; the ring clock's first buffer goes from
  ``sg13g2_buf_2`` to release 1.1's ``sg13g2_buf_4``, 43 um west and two
  rows up;
  ``scan_en_i`` reaches release 1.1's ``sg13g2_inv_1`` alone, which drives
  the scan enable tree through an added ``sg13g2_inv_4``; ``test_mode_i``
  reaches the three reset bypass muxes that release 1.1 selected from the
  port (told by the synchroniser at their ``A0``; the netlist had two of
  them behind two inverters) and release 1.1's ``sg13g2_buf_1``, which
  drives the rest of the test mode tree. Both ports are held constant by
  case analysis in every mode, so their own nets carry no timed edge; the
  muxes' moves change the reset paths through them, which sign-off times
  as before. The scan enable's raising step leaves the cell at the port
  alone.
* Route stage: the clock ports' diodes stand at release 1.1's places.
* ECO stage, before its first measure: every port net whose cells stand as
  in release 1.1 (master, place, orientation and pin; all 615) takes release
  1.1's wires back as fixed wiring, which the detailed router keeps and
  routes around. One short was left, ``test_mode_i``'s Metal2 wire over a
  tie cell's pin that the new placement had put under it; the stage moves
  the cells of the other net at such a marker aside (the tie cell and its
  flip-flop) and routes their nets again, and the marker went. The fixed
  wires are no trunk runs for the stage to mend.

``make dcb-abstract-check`` then passes: outline, pins, pin shapes, pin order,
pin antenna figures of all 617 pins and keep-out equal release 1.1's
abstract, and only the obstructions differ. A first form named the nets
behind the added cells as the cells themselves, which share one name space
with nets; flat timing found those nets without parasitics and failed, and
the nets now take names of their own (commit ``e7684b3``).

* R38 (``dcb``, ``--record``, layout of commit ``e7684b3``):
  ``SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants``. Power
  53.007 mW on the workload at typical (52.961 mW before), 0.504 nJ per hit;
  setup at slow +0.377 ns (func) and +2.175 ns (shift), hold at fast
  +0.116 ns (+0.129 ns before); IR drop 0.2865% (VDD) and 0.2974% (VSS);
  cell area 361,574 um2 (359,899 um2), utilization 53.89% (53.86%);
  mutants 25 of 30 (19 of 20 in control logic), the same survivors.
* R39 (``dcb``, ``--release``, the same build): ``SIGNOFF FAIL dcb (not
  signed off): 30 passed; failed: mutants``, 24 of 30 without the extra
  bench, the record check passing (18 of 18 against R38).
* Own checks on the R38 build: flat timing setup +0.324 ns (func) and
  +0.230 ns (shift) at slow, hold +0.168 ns at slow and +0.095 ns at fast;
  the model check at most +0.001 ns (setup, slow) and +0.009 ns (hold,
  fast) in both modes; clock-tree slew, trunk reports, TopMetal2 spacing,
  power sources and the scan flush of the top's 11 chains pass; the
  floorplan check fails only on the utilization band.

* R40: ``make signoff THREADS=8`` in a clean clone of commit ``f05968f``
  with an empty ``build/`` (56 min 24 s, exit code 2 on the two floorplan
  checks' utilization bands, both pending). Both levels came out byte for
  byte as in the working build (top DEF ``0ced27af...`` and GDS
  ``766302d2...``; partition DEF ``045791f1...`` and GDS ``65e15508...``, as
  before). ``SIGNOFF PASS dcol: 30 passed``; ``SIGNOFF OPEN dcb (not signed
  off): 30 passed; open: mutants``, the record check passing (18 of 18), 25
  of 30 mutants and R38's figures. ``make dcb-abstract-check`` passed on
  release 1.1's abstract built there from its commit, and the list that
  ``flow/dcb/pin_wires.py`` writes from that build equals the committed one.
  Flat timing, the model check in both modes, clock-tree slew, trunk
  reports, TopMetal2 spacing, the scan flush of all 13 chains, the mutant
  proof and the window proof passed, and each check's broken input failed.

* CI (``.ci/run`` in a clean clone of ``49568a5`` with an empty ``HOME``):
  passed in 985 s.

Still open
----------

* The top's mutant bar: 25 of 30 against 26 with the column enable bench, a
  fault of the command's proof (``signoff/pending``); 24 of 30 at a release.
* The routed utilization over the half-point bands on release 1.1's outline.
* The top's own registers stay ungated, and the command counts the SRAMs'
  access energy at about a tenth of the Liberty's.
