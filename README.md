# Ptarmigan-DCB

Ptarmigan-DCB is the double-column hit buffer and trigger matcher of a
collider pixel readout chip. It sits under eight pixel columns (four double
columns, 512 pixels), stores each hit with its bunch-crossing timestamp and
time over threshold, and for every accepted trigger sends one event on a
64-bit valid/ready stream with the hits whose timestamp equals the trigger's.
It is built on IHP SG13G2 for a 137.5 MHz core clock at the slow corner
(1.08 V, 125 C), with a 7% late derate on top of 5% OCV. The top level `dcb`
holds trigger control, merge, formatter, output buffer and configuration
ring. The partition `dcol` (one double column with its 512-word queue) is
hardened once and placed four times.

![dcb layout](runs/dcb_layout.png)

Release 1.5 (section "Release 1.5" below) mends two faults of the RTL and
states the timestamp window as the routed layout gives it. An event whose
crossing lost a hit now carries the column's cell-overflow bit through an
overrun of any length, and a crossing reset clears the counter one `clk_bx`
edge after the state that the core reads. The interface's late stamp figure
moves from 15.5 to 18.0 ns (6.5 ns stays), and `make stamp-window` holds the
layout to both. Both levels were laid out again on release 1.1's outline,
pins and abstract (layout L15): the partition at 53.27% of its core (band at
most 53.5%), the block at 52.31% (at most 52.5%), 49.58 mW on the workload
(goal at most 58.0 mW). The partition signs off (**SIGNOFF PASS**, run
R51). The top's ordinary run ends in **SIGNOFF OPEN** (run R52), open only
on its mutant row, a fault of the sign-off command (`tool:` in
`signoff/pending`): 24 of 30 mutants against a bar of 26, the same six
survivors as in release 1.4, where two change no output by the project's own
proofs (`make stamp-clock-proof`, `make mutant-proof`) but are not replaced
because the command's proofs do not decide them, and four are release 1.1's
unobservable ones. With `--release` (run R53), where nothing may be open,
the top ends in **SIGNOFF FAIL** on that check. The block is therefore not
signed off.

Release 1.4 (commit `b63d686`, section "Release 1.4") took back the area
that the power release left behind; its partition signed off and its top
ended in SIGNOFF OPEN and, with `--release`, SIGNOFF FAIL on the same mutant
row (runs R45 to R49).

Release 1.3.1 (commit `6513df8`, section "Release 1.3.1") kept release
1.3's function and closed a verification gap; its partition signed off and
its top ended in SIGNOFF OPEN and, with `--release`, SIGNOFF FAIL on the
same mutant row (runs R41 to R44).

Release 1.1 (commit `caa2c77`), release 1.2 (commit `55a32fd`), release
1.3 (commits `b78058c`, `e7684b3` and `f05968f`) and release 1.3.1 (commit
`6513df8`) and release 1.4 (commit `b63d686`) are described below; each rebuilds from its own commits. Release 1.2's top was signed off with
`--release` (run R24).

**Closed:** both levels routed to GDS on release 1.1's outline at 137.5 MHz
with the grade derate, both modes, slow and fast corners, with an ECO stage
after routing; DRC and LVS clean at both levels with the partitions merged;
both levels inside their utilization bands after routing (53.27% and
52.31%); the partition's power at 8.48 mW against its goal of 10.7 mW and
the block's at 49.58 mW against 58.0 mW; the block's abstract with release 1.1's
outline, pins, pin shapes, pin order, pin antenna figures and keep-out;
the project's own checks (scan flush through
all 13 chains, 11 at the top and 2 in the partition, four-state reset check,
flat timing in both modes at slow and fast, clock-tree slew at every corner
and mode, trunk reports of both levels, TopMetal2 spacing, floorplan, pin,
keep-out and macro checks with the utilization bands, the mutant proof,
the stamp clock proof, the enable proof, the partition's trigger port in
reset, the crossing counter's clear order, the timestamp window on the
routed layouts, the supply feed
points, the partitions' timing models against flat timing in both modes,
the latency window proof, the bench's fault copies), each seen to fail once
on a bad input.

**Open:**

- The top's mutant bar (`signoff/pending`, row `dcb:mutants:all`, a fault
  of the command): 24 of 30 caught against 26 by the bench of `design.json`
  (runs R52 and R53, as in R47 and R48). The survivors are the clock
  inverted at a stamp gate's pin and `block_copy` never reset, which `make
  stamp-clock-proof` and `make mutant-proof` prove change no output, and
  release 1.1's four unobservable survivors, whose proofs the command does
  not finish. At a release nothing may be open, so R53 ends in SIGNOFF FAIL
  and the block is not signed off.
- The interface's late stamp figure is stated as measured (18.0 ns, the
  routed layout gives 17.52 ns at slow), not met by the layout: at slow the
  window is over 10 ns wide against the 9.0 ns of release 1.4's figures, by
  both synchronisers' setup and hold and the early and late spread of the
  arrivals (`runs/release_1_5.rst`). No constraint keeps it; `make
  stamp-window` fails a layout that moves it past the figures.
- The specification's clock skew line (at most 0.2 ns for `clk_core`,
  measured flat) is reported by `make dcol-clock-slew dcb-clock-slew` and
  held by no check. Over the register and macro clock pins the partition
  reads 0.577 ns at slow, the SRAMs' 0.4 ns lead included (release 1.4:
  0.671 ns); the sign-off command's own skew figure for the partition is
  0.287 ns (R51) and for the top 0.122 ns (R52).
- The bench's twelve runs took 60 to 63 s in the whole runs of release 1.5
  (R51, R52), with other runs on the machine, and 43.7 s on a quiet machine
  in release 1.4, over the 40 s that the bench is meant to keep to. The
  `wrap` run is most of it; the overrun case of release 1.5 adds about
  0.3 s to `backpressure`.
- The ECO stages time nominal wires and read some long nets' slew far
  lower than sign-off, so both levels keep margins (setup 0.35 ns at the
  top) and cut nets over 1,600 um; a shorter net with the same error would
  show only at sign-off.
- The top's own registers are still ungated.
- The IR figures assume the chip's grid at the supply where it meets the
  block's TopMetal2 straps, at the block's west and east edges. The chip's own
  drop up to those points must fit in what is left of the 3% (2.70%).
- The locked cell figures (24,000 for `dcb`, 36,000 for `dcol`) are twice the
  specification's estimates of each level's own cells; sign-off reads them as
  ceilings, so nothing is pending for them.

## Targets and results

| target | limit | measured (release 1.5) | run |
| --- | --- | --- | --- |
| core clock, setup slack at slow (1.08 V, 125 C), func | 137.5 MHz, slack >= 0 | dcol +0.415 ns, dcb +0.346 ns | R51, R52 |
| hold slack at fast, both modes (0.05 ns uncertainty) | >= 0 | dcol +0.088 ns, dcb +0.097 ns | R51, R52 |
| scan shift at 25 MHz, setup at slow | >= 0 | dcol +0.364 ns (the partition's 3.8 ns share of the reset bound), dcb +2.183 ns | R51, R52 |
| flat timing across both levels, func and shift, slow and fast | >= 0 | setup +0.198 ns (func slow), +1.669 ns (shift slow); hold +0.079 ns (slow), +0.075 ns (fast) | `make dcb-flat-timing` on the R52 build |
| trigger to first hit beat, uncontended | <= 19 cycles | 14 cycles, the most over events with one hit in one double column or one hit in each of the four | bench `latency` (R52) |
| sustained workload | >= 1,800 hits per 1,000 cycles | 1,896 | bench `workload` (R52) |
| timestamp window (interface, "Pixel inputs") | previous count below 6.5 ns, new count from 18.0 ns after a `clk_bx` edge | 7.09 to 17.52 ns at slow, 7.30 to 15.57 ns at fast | `make stamp-window` on the R52 build |
| power on the workload, typical | dcb <= 58.0 mW, dcol <= 10.7 mW | dcol 8.48 mW, dcb 49.58 mW (each partition at its own run's figure; release 1.4 50.52 mW); 0.472 nJ (0.481 nJ in release 1.4) per hit | R51, R52 |
| max transition, data / clock | 0.9 / 0.4 ns | electrical clean at both levels; worst clock-tree pin 0.248 ns (dcol), 0.253 ns (dcb) at slow | R51, R52, `make dcol-clock-slew dcb-clock-slew` |
| static IR drop per rail | 1.5% per level, 3% in all | dcol 0.037%, dcb 0.269% | R51, R52 |
| DRC, LVS | clean, no waiver | clean at both levels | R51, R52 |
| clock trunks on Metal5 and TopMetal1 at twice minimum width | every trunk wire | pass at both levels, all three clocks | `make dcol-trunk-report dcb-trunk-report` on the R52 build |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass | `make dcb-tm2-spacing` on the R52 build |
| utilization after routing | block 52%, partition 53%, within half a point | block 52.31%, partition 53.27% | `make dcb-check-floorplan dcol-check-floorplan-routed` on the R52 build |
| block outline | about 1.2 by 1, die <= 5,340,000 um2 | release 1.1's: core 2,469.12 x 2,135.70 um, die 2,478.72 x 2,143.26 um (5,312,541 um2) | R52 |
| block abstract | release 1.1's outline, pins, pin shapes, pin order, pin antenna figures and keep-out | equal (617 pins) | `make dcb-abstract-check` on the R52 build |
| partition outline, channels | about 1 by 3, die <= 1,095,000 um2, channels <= 30 um | release 1.1's: core 600.48 x 1,753.92 um, die 610.08 x 1,761.48 um (1,074,644 um2), channels 9.6 um | R51 |
| keep-out (southeast, 1/8 x 1/10) | empty on every layer | empty, 310.08 x 215.46 um | `make dcb-check-floorplan` |
| cells | about 84,000 placed, 18,000 per partition | dcol 17,641 synthesized, 16,712 logic cells placed; dcb own 12,585 synthesized, 78,604 logic cells in all | R51, R52 |
| testbench mutants caught (all, control) | 85% (26 of 30), 70% | dcol 29/30, 18/20; dcb 24/30 (open, also at a release), 20/20 | R51, R52, R53 |
| coverage, lines and branches | 90% | dcol 100%, 96.0%; dcb 100%, 96.6% | R51, R52 |

Layouts L12 to L15, runs R50 to R54 and CI are recorded in
`runs/release_1_5.rst`, layouts L6 to L11, trials X0 to X13, runs R45 to
R49 and CI in `runs/release_1_4.rst`, layouts L1 to L5 and runs R41 to R44 in
`runs/release_1_3_1.rst`. Runs R29, R32, R35 (R32's layout and figures, with
the column enable bench) and R38 (the top with release 1.1's pin wires) are
recorded in `runs/release_1_3.rst`, release 1.2's
figures in the sections below and in `runs/release_1_2.rst`. Earlier
records: R3 in `runs/dcol_signoff_5.rst`, R4 in `runs/dcb_signoff_5.rst`,
R10 and R11 in `runs/supply_feed.rst`, R12 and the timing models in
`runs/partition_models.rst`, the closure from the first pass's outline in
`runs/outline_closure.rst`.

## Release 1.5

Release 1.5 is commit `04336ea` (later commits hold records only). It
changes the RTL in two places, adds tests of both, and states the timestamp
window as measured. Its layout is L15 (runs R51 to R54); `make signoff` in a
clean clone rebuilt both levels byte for byte and exited 0 (run R54).

- Cell-overflow record (`rtl/dcol_end.sv`): during an overrun the count can
  run more than 256 crossings ahead of expiry, and a drop under the block
  wrote an eight-bit stamp that aliased an older crossing. Expiry then
  cleared the record before the event of a crossing that had lost a hit
  ended, and the event went out without its cell-overflow bit. A drop under
  the block now sets the record and keeps its stamp, and the record holds
  until the restart, whose cover takes every crossing up to the restart
  count. The `backpressure` run ends with that case, which fails on release
  1.4's column end.
- Crossing reset (`rtl/rst_sync.sv`, `rtl/dcb.sv`): the counter was cleared
  at the `clk_bx` edge at which the core's crossing-state flag fell, so the
  core could take the cleared count one edge before the flag. One flop,
  bypassed in test mode, now clears it an edge later. `make bx-clear-order`
  checks the order at every edge of ten crossing resets in traffic, and
  `make bx-clear-order-fails` fails on the old wiring.
- Timestamp window: `make stamp-window` measures, on the routed layouts at
  slow and fast, every discriminator's path and the Gray count's to their
  first synchroniser stages with the clock arrivals, setup and hold, and
  fails where the window passes the interface's figures. At slow it is over
  10 ns wide, against the 9.0 ns between release 1.4's figures of 6.5 and
  15.5 ns, so the late figure is stated as 18.0 ns (measured 17.52 ns); the
  early one holds.
- Flow: the partition's ECO stage cuts nets over 1,600 um of routed wire,
  as the top's does (run R50 failed on one such port net's slew), and the
  top's ECO stage repairs setup to 0.35 ns, because it times nominal wires
  while flat timing takes the capacitance 1.12 times at slow.
- Documents: the latency path is 14 edges (15 when the synchroniser misses
  edge 1, one more for a pair of hits of one column), the partition's
  inputs reach the cells a cycle late, the reset synchronisers' delay in
  `clk_bx` and `clk_ring`, when `clk_ring` may stop, and why the overrun
  goes on while triggers come faster than skipped ones are served.

| level | figure | release 1.4 (R45, R47) | release 1.5 (R51, R52) |
| --- | --- | --- | --- |
| `dcol` | utilization | 53.36% | 53.27% |
| `dcb` | utilization | 52.43% | 52.31% |
| `dcol` | setup func / shift, hold | +0.581 / +0.705, +0.083 ns | +0.415 / +0.364, +0.088 ns |
| `dcb` | setup func / shift, hold | +0.396 / +1.041, +0.094 ns | +0.346 / +2.183, +0.097 ns |
| `dcb` | power, energy per hit | 50.52 mW, 0.481 nJ | 49.58 mW, 0.472 nJ |

## Release 1.4

Release 1.4 is commit `b63d686`, whose sources are those of layouts L6
and L11 and runs R45, R47 and R48. It takes back the area that the power
release left behind, on release 1.1's outline, pins and abstract, with
release 1.3.1's function at the block's pins and its clock, grade and
modes. Both
levels lie inside their utilization bands after routing:

| level | band | release 1.3.1 (R41, R42) | release 1.4 (L6 and L11, runs R45 and R47) |
| --- | --- | --- | --- |
| `dcol` | at most 53.5% | 54.61% | 53.36% |
| `dcb` | at most 52.5% | 53.84% | 52.43% |

Each line of the area budget was read again in release 1.3.1's layouts
before any change, and each fix was measured on trial layouts X0 to X13
(`runs/release_1_4.rst`):

- Clock trees. The queue's capture gate had a seven-level tree at the tree
  builder's 150 um spacing and set the delay chain of every other entry.
  The leaf trees now use 300 um and buffers up to the eighth strength.
- Hold. Chains stitched before the tree crossed subtrees, and the grade's
  derates on the unshared clock paths made each such link miss hold at
  slow. The chains are ordered by clock path once the tree stands, in
  windows of 16 neighbouring flops. The SRAMs are clocked 0.4 ns ahead of
  the registers (their inputs ask up to 0.84 ns of hold at slow, their
  writes had 1.6 ns or more of setup to spare and their reads were the
  worst setup paths of both levels), and hold is repaired to zero before
  routing and to the constraints' own margin into the SRAMs. The
  partition's hold cells went from 556 to 99.
- Enables. 17 gates opened on eight-bit compares of a register's input
  with its output; they now open on the top's own strobes (`bx_tick`,
  `exp_step`, `flush`), with `make enable-proof` showing every register and
  output of the group and the column end equal to release 1.3.1's in every
  cycle (`runs/enable_proof.rst`).
- Gates. With every change that costs no power taken, the partition still
  lay 0.16 points over its band. The gates then went in the order of
  `runs/gate_ranking.rst`, which ranks all 65 by power saved per um2: the
  column end's stamp gate and the eight groups' control gates, whose
  registers now load at every edge (56 gates remain;
  `runs/gate_removal.rst`). The ranking puts their cost at 0.84 mW per
  partition. The count, expiry and delay gates stayed.
- The top. The repair of the constant scan enable and test mode trees with
  a 400 um length limit had repaired every net of the top (956 of its 959
  `max_length` cells were on other nets); it now touches the trees alone,
  whose drivers are raised only where a pin reads over 0.45 ns with the
  case analysis lifted (23 raises instead of all 591). The ECO stage cuts
  nets with over 1,600 um of routed wire at 800 um, holding every other
  net for that repair (14 nets in layout L11), after run R46 failed on one
  such net: 0.954 ns of slew at sign-off where the flow read 0.451 ns.
- Power recovery on global routes sizes cells down where setup has room.

The layouts on the way are recorded in `runs/release_1_4.rst`: L6 (both
levels, run R45 and the failed run R46), L7 (a cut at 800 um in the top's
clock tree stage, whose trunk mending diverged, stopped), L8 to L10 (the
long-net round with the design open to its repair, diverged or short of
setup), L11 (the top with the long-net round on 14 nets alone). The area
by level, kind and unit beside release 1.3.1's is in
`runs/area_budget_1_4.rst` (`make area-budget-1-4`).

Power, timing and the rest (release 1.3.1 against release 1.4):

| figure | release 1.3.1 | release 1.4 |
| --- | --- | --- |
| `dcb` power on the workload, typical | 52.30 mW (R42) | 50.52 mW (R47), 0.481 nJ per hit (0.497) |
| `dcol` power | 8.773 mW (R41) | 8.588 mW (R45) |
| `dcol` setup at slow, func / shift | +0.701 / +0.445 ns | +0.581 / +0.705 ns (R45) |
| `dcol` hold at fast | +0.098 ns | +0.083 ns |
| `dcb` setup at slow, func / shift | +0.391 / +1.944 ns | +0.396 / +1.041 ns |
| `dcb` hold at fast | +0.077 ns | +0.094 ns |
| flat timing, setup func / shift at slow | +0.234 / +0.461 ns | +0.247 / +0.941 ns |
| flat timing, hold at slow / fast | +0.178 / +0.076 ns | +0.055 / +0.071 ns |
| `dcol` mutants, all / control | 29/30, 19/20 | 29/30, 18/20 |
| `dcb` mutants, all / control | 25/30, 20/20 | 24/30 (open, also at a release), 20/20 |

The worst setup paths before and after are in `runs/release_1_4.rst`.

In a clean clone of `b63d686` (run R49, `make signoff`, 70 min 24 s, exit 0)
both levels came out byte for byte as in the working build, `dcol` passed
(30 passed, the record check among them) and `dcb` ended `SIGNOFF OPEN`
(30 passed; open: mutants) with the same figures, and every own check
passed. CI passed on clean clones in 14 min 6 s (beside R49) and 13 min
21 s (`317c926`, alone).

## Release 1.3.1

Release 1.3.1 is commit `6513df8`, whose sources are those of layout L5 and
runs R41 to R43. In a clean clone of that commit (run R44, `make signoff`,
61 min 33 s) both levels came out byte for byte as in the working build,
`dcol` passed (30 passed, the record check among them) and `dcb` ended
`SIGNOFF OPEN` (30 passed; open: mutants) with the same figures; the own
checks failed only on the two utilization bands. CI passed on a clean clone
in 16 min 53 s. Its figures are in `runs/release_1_3_1.rst` and beside
release 1.4's in the section above.

The bench. The bench of `design.json` keeps every run and check of release
1.3's and adds to them (`runs/bench_masks_enables.rst`). The `masks` run
masks one pixel on each side of every group of every double column, with
its pair and the neighbouring pairs hit in the same crossing, and disables
each double column in turn with hits in every group before and after the
disabling load and after the load that enables it again. The `latency` run
sends a 32-hit event in each column in turn with three triggers queued
behind it. Every planned event is checked for its header, each hit's
address, ToT and order, no hit from a masked pixel or a disabled column,
every other hit exactly once, and the trailer. The column enable bench is
folded in and removed, with the sign-off configuration's extra bench. The
interface states first what a masked pixel leaves to its pair, when a loaded
mask and column enable apply, and what a disabled column does with stored
hits. `make bench-faults` builds the bench on fourteen scratch copies of the
RTL, each with one fault (a group's enable copy stuck at 1 in each of the
eight groups, a masked pixel's mask ignored on either side, a column that
stays ready while it drains in each column), and each fails the run meant
for it while the RTL passes all twelve. The twelve runs take 43.7 s as the
command measures them with nothing else running (release 1.3's bench 41.5 s
on the same machine, where its `wrap` run alone takes 30 s), so the bench
stays over the 40 s that it is meant to keep to.

The fault. `make partition-reset` offers a trigger at the partition's
boundary in each cycle of a core reset and in the first cycle after it
(`tests/cases/trigger_in_reset.txt`). On release 1.3's RTL all 12 cases
failed with `trig_ready_o` high in the reset, so a trigger offered then was
taken and lost. `trig_ready_o` now resets low and rises at the first edge
after the release (`runs/partition_reset.rst`, review case E2). Inside the
block the top never offers a trigger in those cycles, so the block's ports
behave as before.

Layout. Both levels were laid out again with release 1.1's outline, pins
and abstract (`make dcb-abstract-check` passes on all 617 pins). Three
flow changes were needed on the way, each recorded with its failing run in
`runs/release_1_3_1.rst`: the trunk mending passes route the nets being
mended first (a clock trunk had stayed on Metal3 in the top's south strip),
the partition's constraints hold its share of the top's 7.0 ns core reset
bound in shift (flat timing had found -0.315 ns), and the partition's ECO
stage repairs the scan and test enable trees, which its measure could not
see (one net at 0.949 ns of slew against 0.9 ns).

Mutants (`runs/mutant_survivors.rst`, section "Release 1.3.1"):

| level | run | all | control |
| --- | --- | --- | --- |
| dcol | R41, --record | 29 of 30 (1 more equivalent) | 19 of 20 (2 equivalent) |
| dcb | R42, --record | 25 of 30 (bar 26, open on the `tool:` row) | 20 of 20 (1 equivalent, 1 set aside) |
| dcb | R43, --release | 25 of 30, SIGNOFF FAIL on this check | 20 of 20 (2 equivalent) |

Every survivor of both levels' draws is answered there by a test or by a
reason from the RTL. The partition's are `bx_count_copy` and `match_copy`
never reset, each of which keeps a stale value only while no cell can use
it. The top's are release 1.1's four unobservable survivors and the clock
inverted at a stamp gate's pin. For the last, `make stamp-clock-proof`
stands in for the command's proof, which reads the network as having no
registers: a miter of `dcol_group` and a copy with that gate's clock
inverted, with both clock edges modelled, proves every output equal from
reset and from all registers at zero (7 s and 8 to 11 s), and
`make stamp-clock-proof-fails` shows it failing at step 7 on a reader that
takes a stamp while its slot is open (`runs/stamp_clock_proof.rst`).

Area budget (`runs/area_budget.rst`, measured on release 1.3's and release
1.2's routed layouts, nothing changed for it). Release 1.2 lay at 52.20%
(block) and 52.79% (partition). Release 1.3 added 1.78 points to the
partition (clock trees 0.63, the gates' enables 0.43, hold buffers 0.42,
the gates 0.17, repair 0.12) and 1.69 to the block (the four partitions
1.42, max_length repair buffers 0.11, the stronger scan enable trees 0.08,
other top cells 0.08). Release 1.3.1's layouts measure 53.84% and 54.61%.

Still open: the top's mutant bar at a release (above), the utilization
bands, the bench's time in whole runs, the top's own registers ungated,
and the chip-side IR budget.

## Release 1.3

Release 1.3's partition layout is built from commit `b78058c` (run R29),
and its top layout from commit `e7684b3`, which gives every port net
release 1.1's first cells and wires back, so that the abstract's pin
antenna figures equal release 1.1's (below). On that build the top's run
R38 ends `SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants`, and
`--release` (run R39) ends `SIGNOFF FAIL dcb (not signed off): 30 passed;
failed: mutants` (24 of 30), with the record check passing against R38. In a clean clone of
commit `f05968f` (run R40, `make signoff`, 56 min) both levels came out
byte for byte as in the working build, `dcol` passed (30 passed) and `dcb`
ended `SIGNOFF OPEN` (30 passed, the record check among them; open:
mutants), with R38's figures; the own checks failed only where
`signoff/pending` says (the two utilization bands), and the abstract check
passed there too. Earlier layouts of the top, from
commit `b78058c` with 24 pins' antenna figures apart, are runs R32 to R37
(`runs/release_1_3.rst`). It has
release 1.2's function, bench (as locked, with the column enable bench
beside it), run list, model and test cases,
and it lays both levels out again with the partition's registers behind
clock gates. The record is `runs/release_1_3.rst`, the budget before and
after `runs/power_budget.rst`.

Power on the workload at typical (mW, the sign-off command's figures; the
top counts each partition at its own run):

| | dcol 1.2 | dcol 1.3 | dcb 1.2 | dcb 1.3 |
| --- | --- | --- | --- | --- |
| total | 12.70 | 8.84 | 68.40 | 53.01 |
| internal | 10.14 | 6.73 | 14.02 | 14.03 |
| switching | 2.55 | 2.10 | 3.58 | 3.60 |
| leakage | 0.005 | 0.005 | 0.005 | 0.005 |
| clock | 4.27 | 3.93 | 6.71 | 6.55 |
| sequential | 7.68 | 4.02 | 9.69 | 9.71 |
| combinational | 0.60 | 0.74 | 1.00 | 1.17 |
| macro (partitions and SRAMs) | 0.15 | 0.15 | 50.99 | 35.57 |
| workload energy, nJ | 247.3 | 172.2 | 1,332.3 | 1,032.5 |

By the budget's lines, in each partition: edge flip-flops 0.75 to 0.02,
slot timestamps 0.93 to 0.09, broadcast copies 1.30 to 0.48, column end 0.64
to 0.19, queue 1.10 to 0.57, clock tree 4.22 to 3.73 mW, with the
synchronisers (1.52 mW) and slot state (1.00 mW) as they were. The top's own
cells stay at 17.60 mW (17.61 before) in run R32's budget; run R38's
layout reads 0.05 mW more in all, and the budget's lines were not drawn
again for it. Between bursts a partition uses 6.42
mW against 10.07 mW in a burst (10.09 and 14.42 before).

Energy per delivered hit (`workload_energy_nj` over the workload's 2,048
hits): 0.504 nJ (0.651 nJ in release 1.2).

The cut is in the partition, where 65 clock gates (8 before) leave 380 of
3,088 flip-flops on the plain clock (1,039 before): the slot timestamps,
edge flip-flops, broadcast copies, drain data, column end and queue each
have gates that open only in cycles in which a register behind them changes.
The top's own registers were gated too, and taken out again, because the
strip's trunk nets did not route under the grade's rule with them (runs B3
to B13). The SRAM macros are a small line in the command's figures (0.8 mW
for the block), which weigh their access conditions from independent pin
duties; at the Liberty energies the queue banks' accesses would cost about
5.2 mW, and no access can be removed.

Slack before (release 1.2, R24 for the top and R10 for the partition) and
after (R29 for the partition, R38 for the top), in ns:

| mode | corner | dcol setup 1.2 | dcol setup 1.3 | dcb setup 1.2 | dcb setup 1.3 | dcol hold 1.2 | dcol hold 1.3 | dcb hold 1.2 | dcb hold 1.3 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func | slow | +0.550 | +0.688 | +0.399 | +0.377 | +0.243 | +0.274 | +0.138 | +0.236 |
| func | typical | +2.040 | +1.921 | +1.866 | +2.123 | +0.188 | +0.199 | +0.144 | +0.220 |
| func | fast | +2.227 | +2.164 | +2.439 | +2.607 | +0.108 | +0.100 | +0.078 | +0.116 |
| shift | slow | +4.493 | +4.365 | +1.865 | +2.175 | +0.243 | +0.274 | +0.138 | +0.236 |
| shift | typical | +4.941 | +4.863 | +4.098 | +4.346 | +0.187 | +0.199 | +0.144 | +0.220 |
| shift | fast | +5.158 | +5.116 | +5.141 | +5.322 | +0.108 | +0.100 | +0.078 | +0.116 |

Flat timing across both levels (`make dcb-flat-timing` on the R38 build):
setup +0.324 ns (func) and +0.230 ns (shift) at slow, hold +0.168 ns at slow
and +0.095 ns at fast (release 1.2: +0.063 and +0.622 ns setup). The latency
cut's logic is now placed with the registers that it joins and is no longer
among the worst paths: at slow the worst flat setup path in func is the
top's own output buffer read (an SRAM's data into its capture register,
+0.324 ns), and in shift from `rst_core_n` to a partition's synchroniser
reset (+0.230 ns); the thinnest hold path at fast runs from a
configuration mask register to the output buffer (+0.095 ns). On the
earlier top layout (R35's build) these were +0.282, +0.094, +0.175 and
+0.097 ns.
The partitions' timing models are now checked against flat timing in both
modes (`make dcb-model-check`, `runs/partition_models.rst`): they read no
input more than +0.001 ns (setup at slow) or +0.009 ns (hold at fast) better
than flat timing, against a tolerance of 20 ps for both. Flat timing now
times the top's ports from the reference registers that the top's sign-off
finds with the partitions as models, where it took the mean over the
partitions' registers too before; this moved the thinnest flat hold path
from `evt_ready_i` (+0.083 ns) to a path inside the partitions (+0.097 ns)
on that build. In shift the reset pins are left out of the model check, because the reset
bound ignores clock latency, which a model's recovery arc has taken off;
flat timing judges that bound (+0.230 ns).

The outline is release 1.1's, which the chip has placed. On it the routed
utilization is 53.89% for the block and 54.57% for the partition, against
52% and 53% within half a point: the partition gained its gates, their
gating and delay cells and hold buffers (cell area 382,202 um2, 363,426 um2
before), and the top's scan enable trees were raised in strength, so the
floorplan check's utilization rule fails at both levels. It is listed in
`signoff/pending` with that reason; the die areas meet their goals.

`make dcb-abstract-check` compares the layout's own abstract with release
1.1's, which make builds from that release's commit (7 min): outline, pins,
pin shapes, pin order, the antenna figures of all 617 pins and keep-out are
equal. The south pins and every port buffer stand at release 1.1's places,
the port nets reach release 1.1's first cells (the bx and ring clocks' first
buffers, the scan enable's first inverter, test mode's three reset bypass
muxes and first buffer, the clock ports' diodes), and every port net carries
release 1.1's wires as fixed wiring, which the router routes around
(`flow/dcb/pin_wires.tcl`, from a list that `make south-pins` writes from
release 1.1's routed layout). On the earlier top layout 24 pins differed.
The obstructions differ, as a new layout's do, and the integration notes
say so.

Still open at release 1.3:

- `dcb:mutants:all` (`tool:`): 25 of 30 mutants caught against 26 with the
  column enable bench (`tests/bench/dcb_column_tb.sv`, folded into the
  bench of `design.json` in release 1.3.1), which catches the
  column enable copy stuck at 1 that the locked bench misses. Four
  survivors are release 1.1's unobservable ones. The fifth, the clock
  inverted at a stamp gate's pin, changes no output, but the command's
  proof reads it as a network without registers and does not replace it
  (`runs/mutant_survivors.rst`). At a release the extra bench does not
  count (24 of 30, run R39).
- `utilization`: 53.89% (block) and 54.57% (partition) on release 1.1's
  outline, over the half-point bands, explained above.
- The top's own registers stay ungated (runs B3 to B13 did not route them
  under the trunk rule), and the SRAM macros' access energy is counted at
  about a tenth of the Liberty's by the command's power figures.
- From earlier releases: the chip-side IR budget (2.70% left per rail).

## Release 1.1

Release 1.1 is built from commit `caa2c77`; the commits after it change only
records and documents. Its build was made once, from a clean clone with
`make signoff` (run R13, 45 min 41 s, record `runs/release_1_1.rst`). Both
levels routed to the same bytes of GDS as the working build, every sign-off
figure above was reproduced, and the project's own checks all passed. It
differs from release 1.0 (commit `4e514e9`, `runs/release_1_0.rst`) in the
IR drop's feed points, GDS without time stamps, and partition timing models
whose setup and hold arcs count the grade's derates, with the top laid out
again on them. The partition is signed off (`SIGNOFF PASS`, also with
`--release`). The top is not: its runs end in `SIGNOFF OPEN`, and with
`--release`, which allows no open item, in `SIGNOFF FAIL`, on the one row of
`signoff/pending`:

| key | reason, in short |
| --- | --- |
| `dcb:mutants:all` | tool: 25 of 30 mutants caught against a bar of 26; the fifth survivor is equivalent, the command's proof of it stops at a fixed CPU limit that `patience` does not raise, and `make mutant-proof` proves it instead |

The release runs' last lines (runs R14 and R15):

```
SIGNOFF PASS dcol: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF FAIL dcb (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
```

`make handoff` builds the views that chip integration takes, from committed
files, into `build/handoff/` (described in `doc/integration.rst`):

| level | views |
| --- | --- |
| `dcol` | GDS, LEF abstract, Liberty at slow, typical and fast (one timing session each), final netlist, SPEF at each corner, plain SDC for each mode and corner |
| `dcb` | the same for the whole block, timed with the partitions' routed models; the GDS holds the four partitions |
| both | the grade script's output, the trunk and clock-slew reports, each level's sign-off report, and `summary.rst` with the figures that the integration notes quote |

## Release 1.2

Release 1.2 is built from commit `55a32fd` (run R22 on the working build and
run R23, a clean clone; later commits hold records). From it
an event whose trigger timestamp has already expired when the trigger is
served carries the cell-overflow bits of all four double columns
(specification, section "Latency cut"; interface, section "Trigger and
configuration inputs"). Only a
latency rise with triggers resumed before the new latency has passed causes
one; the usage rule still gives complete events. Release 1.1's sources,
constraints and scripts are unchanged, and `make` rebuilds its GDS to the same
bytes (`dcb` `45fe1982...`, `dcol` `8111826a...`, clean clones R19 and R23).
The change, as it stands at that commit, is:

- `eco/rtl.patch` (`trig_ctrl` alone), `eco/tb.patch` (rise, fall, flush and
  core-reset cases in three bench runs), `eco/model.patch` (the rule and five
  model cases), applied by make to `build/eco/tree`, whose design description
  `signoff/dcb_eco.toml` names;
- the reference netlist from the same synthesis script, and
  `make eco-window-check`, a proof that the RTL's window form of the test
  equals the specification's subtraction form;
- `eco/eco.tcl`, the ECO stage on `build/dcb/final.odb`: the changed
  registers' cones from the reference netlist, placed among locked cells,
  routed, repaired on new cells only and filled, with its report in
  `build/eco/dcb/reports/eco_patch.rpt`. Routing blockages keep its wires out
  of the gaps of release 1.1's abstract that the chip's router can reach, and
  placement blockages keep new cells off the free sites beside its gaps on
  Metal2 (`eco/abstract_gaps.py`). No register is added, so the scan chains
  keep their order.

Frozen figures (R22, `[frozen]` of `signoff/dcb_eco.toml` against release
1.1's routed top): ports, pins, pin order, outline, placement and clock tree
unchanged; 4 registers changed, 369 cells added (goal at most 400), 8
removed, 0 resized, 0 moved (goal 0), 583 nets rerouted.

| mode | corner | setup 1.1 (R12) | setup 1.2 (R22) | hold 1.1 | hold 1.2 |
| --- | --- | --- | --- | --- | --- |
| func | slow | +0.466 | +0.399 | +0.134 | +0.138 |
| func | typical | +1.867 | +1.866 | +0.142 | +0.144 |
| func | fast | +2.439 | +2.439 | +0.077 | +0.078 |
| shift | slow | +2.004 | +1.865 | +0.134 | +0.138 |
| shift | typical | +4.141 | +4.098 | +0.142 | +0.144 |
| shift | fast | +5.141 | +5.141 | +0.077 | +0.078 |

Flat timing across both levels at slow goes from +0.378 to +0.063 ns (func)
and +0.662 to +0.622 ns (shift); every own check passes on the patched build
(`make eco-own-checks`). `make handoff-eco` hands over release 1.1's LEF
abstract unchanged, after checking that the layout's own abstract has the
same pins and outline and adds obstructions only in gaps closed to the chip
(77 pieces; 19 taken away); a wider die and an obstruction over an open gap
each fail that check (`make eco-handoff-fails`). The sign-off run's last
line:

```
SIGNOFF PASS dcb_eco: 31 passed; not applicable: rebuilt, faults, record    (R22, working build)
SIGNOFF PASS dcb_eco: 32 passed; not applicable: rebuilt, faults            (R23, clean clone, 55 min 37 s)
```

The first form of the stage, without the blockages (runs R17 to R19), ended
in SIGNOFF PASS in a clean clone as well, but its own abstract added 16
pieces in gaps open to the chip; `runs/release_1_2.rst` records it and the
six other forms tried.

Release 1.2's top is signed off with `--release`: run R24, on the R22 build,
ends in `SIGNOFF PASS dcb_eco: 32 passed; not applicable: rebuilt, faults`,
with 26 of 30 mutants caught (`runs/release_1_2.rst`, section "Release
run"). The command had decided the equivalent mutant in R19, R21 and R22 but
not in R17 and R18. Still open at release 1.2: the items of release 1.1.

## Building

The flow needs the installed tools named in `tools/README.rst`, which gives
their versions and the step that each one runs (synthesis, place and route,
simulation, equivalence). It also needs OpenROAD, KLayout, Verilator, Python
3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` with its flow platform in
`$FLOW_HOME`, and the machine's sign-off command `signoff`, which judges
every level. `build/` holds every generated file.

| command | what it does |
| --- | --- |
| `make ci` | the test command of continuous integration: lock, design, bench, coverage and mutants; the model's tests; dcol through placement with its floorplan check, guards, equivalence and early sign-off; early sign-off of dcb; the latency window proof |
| `make dcol-signoff` | dcol from RTL to GDS (floorplan, grid, placement, clock tree, routing, ECO, fill) and its views, then a whole sign-off run |
| `make dcb-signoff` | dcb from RTL to GDS with the partitions merged, then a whole sign-off run |
| `make signoff` | both levels from a clean checkout, both sign-off runs and the project's own checks, the abstract check against release 1.1 included |
| `make own-checks` | the project's own checks on the current build |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, after both sign-off runs |
| `make dcol-timing-summary dcb-timing-summary` | worst paths by mode and corner, clock trees, the grant-and-clear loop and flat margins |
| `make mutant-proof` | the proof that stands in for the sign-off command's undecided equivalent mutant |
| `make power-budget` | the power budget of both levels by unit and kind, with a burst and an idle window, after both sign-off runs |
| `make dcb-abstract-check` | the top's own abstract against release 1.1's, which `make release-1-1-abstract` builds from that release's commit |
| `make south-pins` | the lists of release 1.1's south pins, port buffer places, and port nets with their first cells and wires, that the top's floorplan, clock tree, route and ECO stages read (`flow/dcb/south_pins.tcl`, `port_cells.tcl`, `released_pin_wires.tcl`) |
| `make window-check window-check-fails` | the latency cut's window form against the subtraction form, and a window one crossing off that must fail |
| `make sim SEED=N` | the testbench in the four-state simulator |
| `make bench-faults` | the bench on the RTL and on fourteen scratch copies with one fault each (enable copies stuck at 1, ignored masks, a column that stays ready while it drains), each of which must fail its run (Verilator) |
| `make partition-reset partition-reset-fails` | a trigger offered at the partition's boundary in each cycle of a core reset and in the first cycle after it, and a column end with ready high in reset that must fail |
| `make bx-clear-order bx-clear-order-fails` | crossing resets at random phases in traffic, where the counter must clear one clk_bx edge after the crossing-domain state flag falls and leave reset one edge after it rises, resets in test mode that the counter must follow directly, and a top that clears the counter with the flag that must fail |
| `make stamp-window stamp-window-fails` | the timestamp window of the interface on the routed layouts at slow and fast, from every discriminator's and the Gray count's first synchroniser stage with their clock arrivals, setup and hold, and one discriminator 2 ns late that must break it |
| `make stamp-clock-proof stamp-clock-proof-fails` | the proof that stands in for the command's judgement of the clock inverted at a stamp gate's pin, and two bad inputs that must fail it |
| `make area-budget` | cell area of both levels by kind and unit for release 1.2 (built from its commit) and the current build, with utilization as the floorplan check measures it |
| `make area-budget-1-4` | the same for release 1.3.1 (built from its commit unless `AREA_BUILD_1_3_1` points at its build) and the current build |
| `make gate-ranking` | the partition's clock gates ranked by power saved per um2 of gate, enable and gated tree, from a build and its sign-off run |
| `make enable-proof enable-proof-fails` | release 1.3.1's group and column end against the current ones at every output and register (the column end with the overrun block low), the strobe relations at the top, and bad inputs that must fail |

`SIGNOFF_FLAGS=--record` passes to both levels' sign-off runs.

Earlier releases are rebuilt from their own commits, in a clean clone
(`git clone . ../rel && cd ../rel && git checkout COMMIT && make signoff`):

| release | commit | what `make signoff` builds there |
| --- | --- | --- |
| 1.1 | `caa2c77` | both levels and both sign-off runs |
| 1.2 | `55a32fd` | release 1.1, then release 1.2's patched copy and ECO stage with its sign-off run (`make handoff-eco` for its views) |
| 1.3 | `f05968f` | both levels and both sign-off runs (the partition's layout is release 1.3's from `b78058c` and the top's from `e7684b3`) |
| 1.3.1 | `6513df8` | both levels and both sign-off runs (run R44) |
| 1.4 | `b63d686` | both levels and both sign-off runs (run R49) |
| 1.5 | `04336ea` | both levels and both sign-off runs (run R54) |

Release 1.2's patches are folded into `rtl/`, `tb/`, `model/` and `tests/`, so
the sources are release 1.2's design and no make target patches them again.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, event format, configuration and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `doc/design_review.rst`: the review table and what covers each finding
- `runs/`: the run table and a record of each run that decided something,
  with the power budget (`runs/power_budget.rst`) and the release records
- `tools/README.rst`: the tools, their versions and where their options live
