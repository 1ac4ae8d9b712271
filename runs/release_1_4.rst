Release 1.4
===========

Release 1.4 takes back the area that the power release left behind, on
release 1.1's outline, pins and abstract. Release 1.3.1's routed cells fill
54.61% of the partition's core and 53.84% of the block's (runs R41 and R42,
layouts L5), against bands of at most 53.5% and 52.5%. The partition needs
11,276 um2 out of each instance and the block 73,351 um2 in all.

Plan from the area budget
-------------------------

Each line of ``runs/area_budget.rst`` was read again in release 1.3.1's
layouts (the build of R41 and R42) before any change. The causes, the fixes
and what they should save and cost are below. The savings were then measured
on trial layouts in scratch builds (X0 to X9, table further down), which
decided what stays.

Partition, clock trees (+0.63 points)
  The latest entry of the balance set every other entry's chain. It was
  the queue's capture gate: its 38 capture registers lie at both queue
  banks, and with 150 um between buffers the tree builder gave them seven
  levels and 2.6 ns of latency. Every tap then took a delay cell and four
  or five buffers in front of it (``route_hold.rpt``: ``clk_core_delay5744``
  to ``5749`` in front of ``clk_core_south0``). The upper levels of the
  128-register gated trees took 70 ``sg13g2_buf_16`` where the eighth
  strength serves. Fix: 300 um between buffers, buffers up to the eighth
  strength. Expected: about 2,800 um2 of tree buffers and 600 um2 of chain
  cells. Power: lower, the tree being 3.73 mW of the partition's 8.77 mW.

Partition, hold buffers (+0.42 points)
  Of the 556 hold cells in the routed partition, 244 sit in front of a scan
  input, 91 in front of a data input, 78 in front of an SRAM input and 70 in
  front of an output port. Most were placed for the slow corner, where the
  grade's derates on the unshared part of 2.2 ns of clock latency exceed
  the skew:

  * the chains were stitched by place before the tree, so neighbours sit on
    subtrees that part near the root;
  * the SRAM inputs ask up to 0.84 ns of hold at slow, the macros were
    clocked with the registers, and the flow kept 0.1 ns more hold into
    them than the constraints ask. At the fast corner every SRAM input of
    release 1.3.1 read +0.18 ns of hold slack or more, against +0.10 ns for
    the worst path;
  * the clock tree and global route stages repaired hold on estimates with
    margins of 0.05 and 0.03 ns, and the ECO stage repaired it again on
    extracted wires.

  Fixes: order each chain by clock path after the tree is built, in
  windows of 16 neighbouring flops; clock the SRAMs 0.4 ns ahead of the
  registers (their writes had over 2.7 ns of setup to spare, and their
  reads were the partition's worst setup paths); keep 0.03 ns more hold into
  the SRAMs instead of 0.1; repair hold to zero before routing and keep the
  ECO stage's 0.03 ns on extracted wires. Expected: about 3,500 um2. Power:
  lower.

Partition, enable logic (+0.43 points)
  17 of the gates open on an eight-bit compare of a register's input with
  its output: the groups' count and expiry copies and the column end's first
  count stage. The top's crossing tracker and trigger control make strobes
  that are high in exactly the cycles in which these inputs move. Fix: open
  the gates on ``bx_tick``, ``exp_step`` or ``flush``, with a proof that
  every register and output equals release 1.3.1's in every cycle
  (``runs/enable_proof.rst``). Expected: 2,378 um2 in synthesis. Power:
  none, the count gates open in the same cycles, the expiry gates in 29.7%
  of cycles instead of 28.9%. The control copies and the column end's
  second count stage keep their compares (reasons in the note).

Partition, clock gates (+0.17 points)
  ``runs/gate_ranking.rst`` ranks the 65 gates by power saved per um2 of
  gate, enable and gated tree. The poorest are the copies of the crossing
  count and timestamps (153 to 193 nW per um2). A gate goes only if the
  changes above leave the band missed.

Partition, repair (+0.12 points)
  Power recovery on paths with slack (``repair_timing -recover_power 100``)
  on release 1.3.1's clock-tree stage resized 135 cells down and saved 432
  um2, 0.08% of the core, and cost 0.14 ns of setup at slow. It is not
  taken.

Top, ``max_length`` buffers (+0.11 points)
  The clock tree stage repairs the scan enable and test mode trees once with
  their case analysis lifted, with a length limit of 400 um. That call
  repaired every net of the top, and 956 of its 959 ``max_length`` cells
  went on other nets, most of them the long nets from the partitions'
  outputs into the merge. Fix: every other net is held for that call.
  Expected: 8,600 um2. Power: lower.

Top, scan enable and test mode trees (+0.08 points)
  Release 1.3 raised every buffer and inverter of the scan enable trees to
  the fourth strength (591 drivers), because no repair sees their slew.
  Fix: with the case analysis lifted, a driver is raised one strength at a
  time only while a pin that it drives reads over 0.45 ns, half the limit.
  Expected: 2,000 um2. Power: none in either mode, the nets being constant.

Top, hold buffers, clock trees and upsizing (+0.03, -0.01 and +0.02 points)
  The same causes as in the partition, and the same fixes: chain order,
  the output buffer's SRAMs 0.4 ns ahead (their writes had 1.6 ns to spare
  and their reads were the top's worst setup paths), margins, 300 um
  between buffers and buffers up to the eighth strength.

Not changed: the outline, pins and abstract, two hit slots, the queues and
memories, the scan chains (13, all flops), the grade's transition limits
and trunk rule, the clock, and the floorplan checks that count utilization.

Trial layouts
-------------

Each trial ran the whole flow of both levels (or of the partition alone)
from release 1.3.1's synthesis in a scratch build, with 7 or 8 threads, and
was measured with ``make dcol-check-floorplan-routed`` and ``make
dcb-check-floorplan``.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the row above
     - ``dcol``
     - ``dcb``
     - hold cells ``dcol`` / ``dcb``
   * - L5
     - release 1.3.1 (R41, R42)
     - 54.61%
     - 53.84%
     - 556 / 681
   * - X0
     - top: length limit held to the enable trees, scan enables sized by
       slew
     - 54.61%
     - 53.69%
     - 556 / 1,023
   * - X1
     - hold repaired to zero before routing, both levels
     - 54.58%
     - 53.53%
     - 534 / 677
   * - X2
     - tree buffers up to the eighth strength, chains ordered by clock
       arrival in windows of 8
     - 54.35%
     - 53.37%
     - 479 / 717
   * - X3
     - chains ordered by clock path, 0.03 ns more hold into the SRAMs
     - 54.30%
     - not run
     - 428 / -
   * - X4
     - windows of 16
     - 54.17%
     - not run
     - 256 / -
   * - X5
     - 300 um between the partition's tree buffers
     - 53.95%
     - not run
     - 171 / -
   * - X6
     - windows of 32
     - 53.95%
     - not run
     - 169 / -
   * - X7
     - top: windows of 16
     - 53.95%
     - 52.97%
     - 171 / 288
   * - X8
     - top: 300 um between tree buffers
     - 53.95%
     - 52.95%
     - 171 / 284

   * - X9
     - the SRAMs clocked 0.4 ns ahead
     - 53.95%
     - 52.91%
     - 153 / 338
   * - X10
     - the strobe enables (RTL, commit ``c11db7c``), synthesized again
     - 53.66%
     - 52.68%
     - 175 / 168
   * - X11
     - power recovery on global routes
     - 53.59%
     - 52.59%
     - 174 / 207
   * - X12
     - X10 with the control and column-end stamp gates taken out (RTL,
       commit ``577684c``)
     - 53.40%
     - 52.48%
     - 148 / 148
   * - X13
     - X12 with power recovery and hold into the SRAMs at the constraints'
       own margin
     - 53.36%
     - 52.43%
     - 99 / 245

Windows of 32 saved nothing over 16 and were not kept. X0 shows what the
margins cost: without the length-limit buffers the top's estimates padded
over 300 more hold cells, which X1 took back. The SRAMs' lead (X9) saved
little area in the partition, where repair took the time it freed, but
raised its setup at slow from +0.590 to +0.857 ns (func), and the top's
from +0.479 to +0.947 ns. Power recovery (X11) saved 728 um2 in each
partition and 1,804 um2 at the top when setup had room, and cost 0.41 ns
of the partition's setup in func and 0.39 ns in shift.

After the strobe enables (X10) the partition still lay 0.16 points over its
band and the block 0.18 points, with every change that costs no power taken.
Gates then went in the order of ``runs/gate_ranking.rst``, counting only
the gate, its enable and its gated tree that would go: the column end's
stamp gate (36.0 uW on about 226 um2) and the eight groups' control gates
(96.0 to 105.6 uW each on about 324 um2). The count, expiry and delay
gates, whose compares had gone, stayed. The ranking's figures give the
power cost as 0.84 mW for each partition.

Each change, area and power
---------------------------

The area of each change is the difference between the trial layouts that
added it (table above, partition in um2 of one instance, top in um2 of its
own cells). Power was measured only on the final layouts (runs R45 and R47
against R41 and R42) and is given per line of the power budget where a line
belongs to one change; the flow changes were not measured apart.

.. list-table::
   :header-rows: 1

   * - change
     - trials
     - partition um2
     - top um2
     - power
   * - top: length limit held to the enable trees, scan enables sized by
       slew
     - L5 to X0
     - 0
     - -7,579 (-8,660 max_length, +3,250 hold on the original margins)
     - not measured apart
   * - hold repaired to zero before routing
     - X0 to X1
     - -247
     - -7,441 (hold -2,048)
     - not measured apart
   * - tree buffers up to the eighth strength, chain order in windows of 8
     - X1 to X2
     - -2,444 (clock -2,012)
     - +1,109
     - the partition's clock line fell 0.56 mW over all tree changes
   * - chain order by clock path, SRAM hold margin 0.03 ns
     - X2 to X3
     - -484
     - not run
     - as above
   * - windows of 16
     - X3 to X4
     - -1,366 (hold -1,241)
     - not run
     - not measured apart
   * - 300 um between tree buffers
     - X4 to X5
     - -2,406 (chains -619, tree -851, hold -827)
     - -644 (X7 to X8)
     - as the clock line above
   * - SRAMs clocked 0.4 ns ahead
     - X8 to X9
     - +31
     - -2,642
     - not measured apart
   * - strobe enables (RTL)
     - X9 to X10
     - -3,063 (logic -2,188)
     - not drawn apart
     - none by the open shares (``runs/enable_proof.rst``)
   * - power recovery on global routes
     - X10 to X11
     - -728
     - -1,804
     - lower; not measured apart
   * - control and stamp gates taken out (RTL)
     - X10 to X12
     - -2,756 (utilization 53.66% to 53.40%)
     - not drawn apart
     - +0.84 mW per partition by the gate ranking; the partition's
       sequential line rose 0.46 mW
   * - hold into the SRAMs at the constraints' margin
     - X12 to X13
     - -434 (hold -490)
     - not drawn apart
     - not measured apart
   * - long nets cut at 800 um in the top's ECO stage
     - L6 to L11
     - 0
     - +143 (counted area)
     - not measured apart

In all, each partition's power went from 8.773 to 8.588 mW and the block's
from 52.30 to 50.52 mW: the partition's clock -0.56 mW, sequential +0.46
mW, combinational -0.09 mW; the top's own cells about -1.04 mW.

Layouts
-------

Each layout ran ``make build/dcol/final.gds build/dcb/final.gds`` (or the
top alone) in the working build with 8 threads.

L6, commit ``cce3ef2`` (the sources of trial X13, to which both levels came
out byte for byte equal): partition at 53.36%, block at 52.43%. The
partition's ECO stage closed at once (setup +0.232 ns func and +0.711 ns
shift at slow, hold +0.055 ns at fast). Run R45 signed the partition off.
Run R46 on the top failed the electrical check on one net::

  fail slew/func/slow_1p08V_125C: 6 pins over; worst _10026_/B 0.9543 ns (at most 0.9), _10686_/A 0.9542 ns (at most 0.9)

The net runs 1,895 um (1,540 um of it on Metal5, 111 vias) from the output
of ``u_dcol3`` through an ``sg13g2_buf_8`` to six gates of the merge. The
ECO stage read 0.451 ns of slew at those pins, under its 35% margin, so it
repaired nothing there. Release 1.3.1 had cut every net of the top at 400
um, and so never met such a net. At the same pins 431 nets of over 600 um
read up to 0.56 ns in the ECO stage without failing at sign-off, so the
sign-off read this one net twice as slow as the flow did, and no longer
net read over the limit.

L7, commit ``c1b6308``: a cut at 800 um in the top's clock tree stage (210
``max_length`` cells there). The placement moved, the route stage left
``clk_core_east_trunk`` off its layers after 21 rounds, and the ECO stage's
trunk mending diverged (198, then 603 up to 8,819 markers). The run was
stopped and the change reverted (``3633ecb``).

L8 to L10: the cut moved to a round of the ECO stage on L6's route, which
takes the wires of every long net out so that design repair cuts it at 800
um. With the whole design open to that repair, 1,000 um took 125 nets and
rerouted 564, and the trunk mending diverged again (L8, stopped); 1,600 um
took 14 nets but rerouted 555 and left +0.051 ns of setup (L9); a setup
repair inside the round still rerouted 575 nets (L10, stopped).

L11, commit ``3dd4d01``: the round holds every other net for its repair,
and repairs setup on the new buffers before routing. It took 14 nets and
rerouted 72, and the ECO stage closed in two more rounds: setup +0.349 ns
at slow, hold +0.086 ns at fast, no marker, no trunk net off its rule,
block at 52.43%. The partition's layout is L6's, byte for byte (DEF
``9074ce40``, GDS ``4702dddc``); the top's is DEF ``62178647``, GDS
``27b7e304`` (SHA-256 prefixes).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - figures
   * - R45, ``dcol --record``
     - L6
     - SIGNOFF PASS dcol: 29 passed
     - 8.588 mW; setup +0.581 ns (func) and +0.705 ns (shift) at slow; hold
       +0.083 ns at fast; mutants 29 of 30 (1 equivalent), control 18 of
       20 (2 equivalent); coverage 100% and 95.9%; IR 0.040%
   * - R46, ``dcb --record``
     - L6
     - SIGNOFF FAIL dcb: 28 passed; failed: electrical; open: mutants
     - 6 pins of one net at 0.954 ns of slew (above); 50.521 mW
   * - R47, ``dcb --record``
     - L11
     - SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants
     - 50.520 mW, 0.481 nJ per hit; setup +0.396 ns (func) and +1.041 ns
       (shift) at slow; hold +0.094 ns at fast; mutants 24 of 30, control
       20 of 20; coverage 100% and 96.9%; IR 0.275%
   * - R48, ``dcb --release``
     - L11
     - SIGNOFF FAIL dcb (not signed off): 30 passed; failed: mutants
     - mutants 24 of 30 against 26 (nothing may be open at a release),
       control 20 of 20; inputs byte for byte R47's (DEF ``62178647``, GDS
       ``27b7e304``)

The partition's run R45 stands for L11 too: the partition's layout did not
change after L6 (DEF ``9074ce40``, GDS ``4702dddc``, rebuilt byte for byte
in layout L8).

Worst paths at slow, before (release 1.3.1) and after:

.. list-table::
   :header-rows: 1

   * - level, mode
     - release 1.3.1
     - release 1.4
   * - ``dcol`` func
     - +0.701 ns, ``u_bank0`` read data to ``capture_data0[13]``
     - +0.581 ns, ``q_pop_i[1]`` to ``u_queue.stored[9]``
   * - ``dcol`` shift
     - +0.445 ns, ``rst_core_n`` to a slot flop of group 0 (the reset
       bound's share)
     - +0.705 ns, ``rst_core_n`` to a slot flop of group 7
   * - ``dcb`` func
     - +0.391 ns, ``u_out_buf`` bank 1 read data to ``capture[1][26]``
     - +0.396 ns, ``u_evt_merge.q_pop[7]`` to ``u_dcol3/q_pop_i[1]``
   * - ``dcb`` shift
     - +1.944 ns, ``rst_core_n`` to ``u_cfg_active.mask[215]``
     - +1.041 ns, ``rst_core_n`` to ``u_out_buf.evt_data_o[18]``
   * - ``dcol`` hold, fast
     - +0.098 ns, ``slot_tot[4]`` to ``bx_tick_copy`` (scan input)
     - +0.083 ns, ``u_end.word[11]`` to ``u_end.bx_stamp[4]`` (scan input)
   * - ``dcb`` hold, fast
     - +0.077 ns, ``u_cfg_active.mask[14]`` to ``u_evt_merge.early_plus_one[4]``
     - +0.094 ns, ``u_cfg_active.latency[1]`` to a header storage flop of
       ``u_evt_format``

The SRAMs' read paths, the worst of both levels in release 1.3.1, gained
the 0.4 ns of their lead. The partition's worst path is now the queue's
occupancy update from the ``q_pop_i`` port, which synthesis of the new RTL
built deeper (its slack before layout repair fell from -0.39 to -1.25 ns).
Flat timing (``make dcb-flat-timing`` on the R47 build): setup +0.247 ns
(func) and +0.941 ns (shift) at slow, hold +0.055 ns at slow and +0.071 ns
at fast (release 1.3.1: +0.234, +0.461, +0.178 and +0.076 ns). Every own
check of ``make own-checks`` passed on the R47 build, the floorplan checks
with both utilization bands among them.

Clean clone and CI
------------------

R49: ``make signoff`` in a clean clone of ``b63d686`` ran 70 min 24 s and
exited 0. Both levels came out byte for byte as in the working build (dcol
DEF ``9074ce40``, GDS ``4702dddc``; dcb DEF ``62178647``, GDS
``27b7e304``). ``SIGNOFF PASS dcol: 30 passed``; ``SIGNOFF OPEN dcb (not
signed off): 30 passed; open: mutants``, with the figures of R45 and R47.
Every own check passed, both utilization bands and the abstract check
(release 1.1 built from its commit) among them.

CI: ``.ci/run`` with an empty HOME on a clean clone of ``7a08adc`` passed in
846 s, with R49 running beside it, and on a clean clone of ``317c926``
(records only since) in 801 s with nothing else running.

Clock skew
----------

The clock-slew check reports the spread of the clock arrival over the
register and macro clock pins without derates. The partition reads 0.671
ns at slow (1.267 to 1.938 ns), the SRAMs' lead included; release 1.3.1
read 0.494 ns. The specification's line of at most 0.2 ns for ``clk_core``,
measured flat, was not met in release 1.3.1 either, and no check holds it.
The sign-off command's own skew figure is 0.304 ns for the partition (R45,
0.32 ns in R41) and 0.154 ns for the top (R47, 0.127 ns in R42).

Open
----

* The top's mutant bar: 24 of 30 against 26 (row ``dcb:mutants:all``), so
  the block is not signed off at a release.
* The skew line above.
* The bench's 43 s over its 40 s, as in release 1.3.1.
* The ECO stage's slew measure reads some long routed nets much faster than
  sign-off does (0.451 against 0.954 ns on the net of R46). The long-net
  round covers nets over 1,600 um; a shorter net with the same error would
  show only at sign-off.
* The count, expiry and delay gates were kept; taking them out as well
  would free about 800 um2 more per partition by synthesis and cost about
  0.67 mW per partition by the ranking's figures.
