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

The partition `dcol` is signed off at the specification's grade on the
outline fixed at RTL freeze: its whole sign-off run ends in **SIGNOFF PASS**
(runs R3 and R10, recorded). The top `dcb` meets every check and goal of its
run but one: the mutant check catches 25 of 30 against a bar of 26, because the
command no longer decides within its fixed time limit that one surviving
mutant is equivalent. That row stands in `signoff/pending` as a fault of the
command, `make mutant-proof` proves the mutant equivalent in its place, and
the top's run therefore ends in **SIGNOFF OPEN** (run R12, recorded), so the
block as a whole is not signed off. The partition's figures come from run R10
(commit `4754ea8`, layout of commit `3ebbed8`), the top's from run R12 (commit
`63104b6`), whose layout was built again after the partition's timing models
were made to count the grade's derates on their setup and hold arcs. Both runs
feed the IR drop at the block's real supply points. Records are in `runs/`,
and the RTL is frozen. Release 1.1 (below) rebuilt all of it from a clean
clone of commit `caa2c77` with the same results.

Release 1.2 (below, built from commit `55a32fd`) flags the events that a
latency rise can cut short, as a patch to the RTL in `eco/` and an ECO on
release 1.1's routed top; the partition does not change. Its top ends in
**SIGNOFF PASS** on the working build (run R22, recorded), and it hands over
release 1.1's LEF abstract unchanged, checked to hold the changed layout.

**Closed:** both levels routed to GDS on the frozen outline at 137.5 MHz with
the grade derate, both modes, slow and fast corners, with an ECO stage after
routing; the block's routed utilization is 52.14% (target 52%, within half a
point) and both die areas meet their goals; DRC and LVS clean at both levels
with the partitions merged; the core reset reaches each partition from a
release register at its pin (flat recovery margin +1.364 ns, from +0.085);
the testbench covers trigger numbers across 65,535 and ring shifts during a
pending load, and checks the merge's round-robin column order; the project's
own checks (scan flush through all 13 chains, four-state reset check, flat
timing in both modes at slow and fast, clock-tree slew at every corner and
mode, trunk reports of both levels, TopMetal2 spacing, floorplan, pin,
keep-out and macro checks, the mutant proof, the supply feed points, the
partitions' timing models against flat timing), each seen to fail once on a
bad input.

**Open:**

- The top's mutant bar (`signoff/pending`, row `dcb:mutants:all`, a fault of
  the command): 25 of 30 caught, the fifth survivor proved equivalent by
  `make mutant-proof`. Tried again with the installed command (1.6d) and
  `patience = 3`: the proof's CPU limits stayed at 20 s and 44 s; and again
  after the command's help was corrected (run R20), with the same result.
- The IR figures assume the chip's grid at the supply where it meets the
  block's TopMetal2 straps, at the block's west and east edges. The chip's own
  drop up to those points must fit in what is left of the 3% (2.67%).
- The partitions' timing models are checked against flat timing in the
  functional mode only; in `shift` the top's paths into the partitions rest
  on flat timing, which passes with +0.662 ns at slow.
- The locked cell figures (24,000 for `dcb`, 36,000 for `dcol`) are twice the
  specification's estimates of each level's own cells; sign-off reads them as
  ceilings, so nothing is pending for them.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup slack at slow (1.08 V, 125 C), func | 137.5 MHz, slack >= 0 | dcol +0.550 ns, dcb +0.466 ns | R10, R12 |
| hold slack at fast, both modes (0.05 ns uncertainty) | >= 0 | dcol +0.108 ns, dcb +0.077 ns | R10, R12 |
| scan shift at 25 MHz, setup at slow | >= 0 | dcol +4.493 ns, dcb +2.004 ns | R10, R12 |
| flat timing across both levels, func and shift, slow and fast | >= 0 | setup +0.378 ns (func slow), +0.662 ns (shift slow); hold +0.055 ns (fast) | `make dcb-flat-timing` on the R12 build |
| trigger to first hit beat, uncontended | <= 19 cycles | 14 cycles | bench `latency` (R12) |
| sustained workload | >= 1,800 hits per 1,000 cycles | 1,896 | bench `workload` (R12) |
| max transition, data / clock | 0.9 / 0.4 ns | electrical clean at both levels; worst clock-tree pin 0.335 ns (dcol), 0.197 ns (dcb) at slow | R10, R12, `make dcol-clock-slew dcb-clock-slew` |
| static IR drop per rail | 1.5% per level, 3% in all | dcol 0.047%, dcb 0.287% (fed at the straps' ends and the partitions' TopVia2 landings) | R10, R12 |
| DRC, LVS | clean, no waiver | clean at both levels | R10, R12 |
| clock trunks on Metal5 and TopMetal1 at twice minimum width | every trunk wire | pass at both levels, all three clocks | `make dcol-trunk-report dcb-trunk-report` on the R12 build |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass (no TopMetal2 line wider than 5 um) | `make dcb-tm2-spacing` on the R12 build |
| utilization after routing | 52% | block 52.14%, partition 52.79% (planned 53%) | `make dcb-check-floorplan dcol-check-floorplan-routed` on the R12 build |
| block outline | about 1.2 by 1, die <= 5,340,000 um2 | core 2,469.12 x 2,135.70 um (1.16 by 1), die 2,478.72 x 2,143.26 um (5,312,541 um2) | R12 |
| partition outline, channels | about 1 by 3, die <= 1,095,000 um2, channels <= 30 um | core 600.48 x 1,753.92 um (1 by 2.92), die 610.08 x 1,761.48 um (1,074,644 um2), channels 9.6 um | R10, R12 |
| keep-out (southeast, 1/8 x 1/10) | empty on every layer | empty, 310.08 x 215.46 um | `make dcb-check-floorplan` |
| cells | about 84,000 placed, 18,000 per partition | dcol 17,471 synthesized, 16,546 logic cells placed; dcb own 12,340 synthesized, 11,657 logic cells; 77,841 logic cells over all levels | R10, R12 |
| testbench mutants caught (all, control) | 85% (26 of 30), 70% | dcol 30/30, 18/20; dcb 25/30 (open, tool), 20/20 | R10, R12 |
| coverage, lines and branches | 90% | dcol 100%, 100%; dcb 100%, 98.3% | R10, R12 |
| power on the workload, typical | (recorded) | dcol 12.70 mW; dcb 68.36 mW (all five layouts, each partition at its own run's 12.7 mW) | R10, R12 |

Run R3 is recorded in `runs/dcol_signoff_5.rst` with the first recorded pass
R1 of the same layout; R4 in `runs/dcb_signoff_5.rst`; R10 and R11 in
`runs/supply_feed.rst`; R12 and the new timing models in
`runs/partition_models.rst`. The closure from the first pass's outline is in
`runs/outline_closure.rst`.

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
| `make signoff` | both levels from a clean checkout, both sign-off runs and the project's own checks |
| `make own-checks` | the project's own checks on the current build |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, after both sign-off runs |
| `make dcol-timing-summary dcb-timing-summary` | worst paths by mode and corner, clock trees, the grant-and-clear loop and flat margins |
| `make mutant-proof` | the proof that stands in for the sign-off command's undecided equivalent mutant |
| `make window-check window-check-fails` | the latency cut's window form against the subtraction form, and a window one crossing off that must fail |
| `make sim SEED=N` | the testbench in the four-state simulator |

`SIGNOFF_FLAGS=--record` passes to both levels' sign-off runs.

Earlier releases are rebuilt from their own commits, in a clean clone
(`git clone . ../rel && cd ../rel && git checkout COMMIT && make signoff`):

| release | commit | what `make signoff` builds there |
| --- | --- | --- |
| 1.1 | `caa2c77` | both levels and both sign-off runs |
| 1.2 | `55a32fd` | release 1.1, then release 1.2's patched copy and ECO stage with its sign-off run (`make handoff-eco` for its views) |

Release 1.2's patches are folded into `rtl/`, `tb/`, `model/` and `tests/`, so
the sources are release 1.2's design and no make target patches them again.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, event format, configuration and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `doc/design_review.rst`: the review table and what covers each finding
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and where their options live
