Release 1.2: latency cut by ECO
================================

Release 1.2 adds one function to the top: an event whose trigger timestamp
has already expired when the trigger is served carries the cell-overflow bits
of all four double columns (specification, "Latency cut"; review finding E1).
Only a latency rise with triggers resumed early can cause such an event. The
change is made the way a placed block is changed: release 1.1's sources,
constraints and flow stay as they are, the RTL, bench and model changes are
patches in ``eco/`` applied to a copy of the sources in ``build/eco/tree``,
and an ECO stage puts the new logic into release 1.1's routed top. The
partition does not change.

Frozen base
-----------

``make`` still builds release 1.1 from the unchanged files. The GDS files of
three builds of it are the same bytes:

.. list-table::
   :header-rows: 1

   * - build
     - ``build/dcb/final.gds``
     - ``build/dcol/final.gds``
   * - clean clone of release 1.1 (run R13)
     - ``45fe1982...cbff34``
     - ``8111826a...75e1093``
   * - working build, before the patch
     - ``45fe1982...cbff34``
     - ``8111826a...75e1093``
   * - clean clone of release 1.2 (run R19)
     - ``45fe1982...cbff34``
     - ``8111826a...75e1093``

Patches and reference netlist
-----------------------------

``eco/rtl.patch`` changes ``trig_ctrl`` alone. ``eco/tb.patch`` folds the new
cases into three of the twelve bench runs: ``masks`` (a fall from 200 to 20
with triggers running, 0 of 22 events flagged, and a rise from 20 to 110 with
triggers resumed after the handshake, 17 of 17 events in the sure window
flagged, 1 of 12 in the possible one, 0 of 9 in the excluded one), ``reset_bx``
(a rise copied during a flush, which flags nothing by the cut) and
``reset_core`` (a rise, then a core reset). The bench was written from the
specification, and on release 1.1's RTL the ``masks`` and ``reset_core`` runs
fail on the missing bits. ``eco/model.patch`` adds the rule to the model, lets
only the FIFO head and the trigger in service hold expiry as the RTL does,
takes ring loads at the ring edge as the RTL does, and adds five cases (rise,
rise behind a stalled merge, fall, change in service, change in a flush); the
patched model passes 40 tests and fails five of them as release 1.1's model.

The reference netlist is the patched RTL through the same synthesis script
and settings (12,566 cells against release 1.1's 12,340).

First form and its timing (run R16)
-----------------------------------

The first patch tested ``T - E - 1`` against ``lag - exp_step - latency``, an
8-bit subtraction after the FIFO's read multiplexer and an 11-bit comparison.
Its ECO passed every check of a whole sign-off run but ``record``, which had
no row yet (run R16, 19 min, setup +0.235 ns, mutants 26 of 30 with two
proved equivalent), but the project's flat timing failed::

  FAIL flat timing func slow: setup -0.144 ns
  u_trig_fifo.read_pointer[2] -> ... 27 gates ... -> u_evt_format.u_headers.storage[1][42]/D

The path ran through the read multiplexer, the subtraction and the
comparison, and its capture clock arrives 0.49 ns before its launch clock. The
test was written again as a window of raw counts, from ``count - bx_tick + 2``
to ``E + latency``, whose bounds and wrap come from registers, so that only
two comparisons and a majority follow the multiplexer. The lower bound equals
``E + lag - exp_step + 2`` while the lag is exact. ``make eco-window-check``
proves the window form equal to the subtraction form in every such state
(a copy with the lower bound one crossing off fails it), and an exhaustive
C sweep of all 49.4 billion states with the lag exact (not kept) gave no
mismatch either. The ECO's setup repair margin went from 0.05 to 0.3 ns,
because the flat timing reads the new paths about 0.2 ns worse than the stage.
Flat setup at slow went from -0.144 to +0.077 ns. A margin of 0.6 ns left the
repair at -3.03 ns, since the paths of release 1.1 that it may not touch sit
under that margin.

ECO stage
---------

``make eco-stage`` runs ``eco/eco.tcl`` on ``build/dcb/final.odb``.
``eco/cone.py`` compares the two synthesised netlists. Gate names differ, and
so does the structure of logic that did not change (1,779 registers differ
in the structure of their inputs), so nets are matched by their function in a random simulation
of 65,536 patterns, and the equivalence check of the sign-off run proves the
result. Exactly four registers change: ``u_evt_format.u_headers.storage[0..3][42]``.
Their cone is copied from the reference netlist, reusing a net of the layout
only where its arrival leaves room for the new gates and its load is under
the fanout limit of 8. The stage then removes the eight gates that drive
nothing, places the new cells at the mean of their connections among locked
cells, routes the touched nets, repairs setup, hold, slew and load on new
cells only, fixes antennas, fills again and writes its database, DEF, netlist
and GDS. From commits ``5f75580`` and ``55a32fd`` on, it also keeps its
metal out of the gaps of release 1.1's abstract that are open to the chip
(section "Abstract" below). From ``build/eco/dcb/reports/eco_patch.rpt`` of
that stage::

  Changed registers (4)
  Cells added: 369
    of them from the edit list 237, leaf buffers 35
  Cells removed: 8
  Scan inputs moved behind leaf buffers: 3
  Cells resized: 0
  Cells moved: 0
  Blockages from release 1.1's abstract: 3163 over its open gaps (routing),
    934 beside its gaps on Metal2 (placement)
  Nets taken up for routing: 488
  Nets whose wires changed: 576
    scene          setup                 hold
                  before    after      before    after
    func_slow      0.387    0.318       0.073    0.073
    func_fast      2.323    2.323       0.056    0.056
    shift_slow     2.048    1.822       0.073    0.073
    shift_fast     5.043    5.006       0.056    0.056
  DRC markers 0, antenna nets 0, trunk nets off their rule 0

The stage of runs R17 to R19, without the blockages, added 371 cells, took
up 490 nets and changed the wires of 599, with +0.341 ns of setup at func
slow.

Three layout nets with a full load took their leaf buffer in place of one
scan input each (``u_cfg_active.latency[0]``, ``u_trig_ctrl.overrun``,
``u_trig_ctrl.service_hold``), so one buffer sits in those chain links. No
register is added, so the chains keep their order and length, and the scan
flush passes through all 11 chains on the ECO's netlist. The stage takes
about 40 s and repeats exactly: the working build and the clean clone of run
R23 gave DEF ``49b0595d...`` and GDS ``bd21e383...`` (the stage of R17 to R19
gave ``02a97561...`` and ``fc030896...``, also in two builds).

``runs/release_1_2_eco.png`` and ``runs/release_1_2_eco_zoom.png``
(``make eco-picture``) mark the 369 new cells in yellow and the eight removed
ones in cyan. They spread over 1,201 x 163 um of the south strip, from the
header queue in the west to the crossing count in the east.

Sign-off of the patched top
---------------------------

``signoff/dcb_eco.toml`` includes the locked limits and the supply feed
points, names the patched copy's design description and the reference
netlist, and holds ports, pins, pin order, outline, placement and clock tree
frozen against ``build/dcb/final.def``, with the eight removed gates excepted
from placement and the goals ``cells_moved`` at most 0 and ``cells_added`` at
most 400.

* R17 (``--record``, working build): ``SIGNOFF FAIL dcb_eco: 30 passed;
  failed: mutants``. The window form draws the same mutants as release 1.1,
  with the same five survivors, and 25 of 30 are caught, because the proof of
  ``block_copy`` never reset again ran under the command's fixed CPU limits
  with empty logs. The row ``dcb_eco:mutants:all`` went into
  ``signoff/pending`` with release 1.1's reason.
* R18 (``--record``, working build, 22 min): ``SIGNOFF OPEN dcb_eco (not
  signed off): 30 passed; open: mutants``.
* R19 (clean clone, ``make signoff``): ``SIGNOFF PASS dcb_eco: 32 passed``.
  There the command set the ``block_copy`` mutant aside, drew another and
  caught it (26 of 30), so the open row had nothing under it. The release
  1.1 top's run in the same clone left the mutant undecided, as before.
* R21 (``--record``, working build, commit ``5f75580``, the stage with the
  first form of the abstract's blockages, 16 min): ``SIGNOFF PASS dcb_eco: 31
  passed``. The proof decided ``block_copy`` equivalent (26 of 30).
* R22 (``--record``, working build, commit ``55a32fd``, the release's stage,
  16 min): ``SIGNOFF PASS dcb_eco: 31 passed; not applicable: rebuilt,
  faults, record``, with 26 of 30 mutants caught and ``block_copy`` proved
  equivalent again. The command notes that nothing fails under the row
  ``dcb_eco:mutants:all``; the row stays, since R17 and R18 show that the
  proof is not decided in every run.

Frozen checks and goals (R22)::

  frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes
  frozen listed: 0 frozen.except names that match no change
  goals cells_moved 0 (at most 0), cells_added 369 (at most 400)

R18 and R19 gave the same, with 371 cells added.

Sign-off slack, release 1.1 (R12) against release 1.2 (R22), in ns. The
stage without blockages had +0.435 ns at func slow (R18 and R19) and
otherwise the same figures within 0.02 ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - slow
     - +0.466
     - +0.399
     - +0.134
     - +0.138
   * - func
     - typical
     - +1.867
     - +1.866
     - +0.142
     - +0.144
   * - func
     - fast
     - +2.439
     - +2.439
     - +0.077
     - +0.078
   * - shift
     - slow
     - +2.004
     - +1.865
     - +0.134
     - +0.138
   * - shift
     - typical
     - +4.141
     - +4.098
     - +0.142
     - +0.144
   * - shift
     - fast
     - +5.141
     - +5.141
     - +0.077
     - +0.078

The worst setup path at slow is now the new logic, from
``u_trig_ctrl.exp_ts[0]`` to ``u_evt_format.u_headers.storage[0][42]``. Cell
area 344,228 -> 347,664 um2, power 68.36 -> 68.40 mW, IR drop 0.287 ->
0.288% (VSS), coverage unchanged.

Own checks on the patched build (``make eco-own-checks`` on R22's layout;
R18's layout in brackets where it differed):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - flat timing, func slow, setup / hold
     - +0.378 / +0.075
     - +0.063 / +0.081 (+0.077 / +0.079)
   * - flat timing, shift slow, setup
     - +0.662
     - +0.622 (+0.645)
   * - flat timing, func fast, setup / hold
     - +2.422 / +0.055
     - +2.420 / +0.056 (+2.423 / +0.056)
   * - flat timing, shift fast, setup
     - +4.746
     - +4.733 (+4.741)
   * - clock-tree slew, worst at slow
     - 0.197
     - 0.197
   * - utilization after routing
     - 52.14%
     - 52.20%
   * - trunk reports, TopMetal2 spacing, keep-out, supply points, model
       check, scan flush of 11 chains, four-state reset check
     - pass
     - pass

Abstract
--------

The release hands over release 1.1's abstract unchanged. ``make
handoff-eco`` writes the layout's own abstract with release 1.1's script,
keeps it aside as ``build/eco/hwork/written/dcb.lef``, checks that release
1.1's abstract holds the layout (``eco/abstract_compare.py``), copies release
1.1's abstract into the hand-off and compares the bytes. The check passes when
everything but the obstructions (outline, pins, pin shapes, the pins' antenna
figures) is the same text, and the layout's own abstract adds no obstruction
where release 1.1's has a gap open to the chip: one that touches the die's
edge or overlaps an open gap one layer up or down, where the chip's router
may lay its wires. From the working build at commit ``55a32fd``::

  abstract: outline, pins and pin shapes equal
  abstract: Metal2    added     31.26 um2 in   1 pieces (0 in gaps open to the chip), taken away      0.00 um2 in   0 pieces
  abstract: Metal3    added    808.35 um2 in   9 pieces (0 in gaps open to the chip), taken away      0.00 um2 in   0 pieces
  abstract: Metal4    added   5582.19 um2 in  57 pieces (0 in gaps open to the chip), taken away    999.01 um2 in  19 pieces
  abstract: Metal5    added   1285.22 um2 in  10 pieces (0 in gaps open to the chip), taken away      0.00 um2 in   0 pieces
  PASS abstract: pins and outline equal, and every added piece lies in a gap closed to the chip
  handoff: dcb.lef is release 1.1's abstract, which holds release 1.2's layout

The 77 added pieces lie in gaps that are closed on their own layer and meet
no open gap a layer up or down, so no wire of the chip can reach them, and the
19 taken away are places that the router's moves left empty, which release
1.1's abstract still covers. ``make eco-handoff-fails`` gives the check two
broken copies of the layout's own abstract: the die one site wider, and an
obstruction over an open gap of release 1.1's on Metal4. Both fail.

The stage keeps its metal out of the open gaps with 3,163 routing blockages,
each an open gap less 1 um round the ports' pins and less a clearance round
the clock trunks, shrunk by the layer's least spacing so that release 1.1's
own wires along a gap's edge keep their spacing to it. The clearance puts a
blockage 0.17 um beyond the trunk rule's spacing from every trunk wire, patch
and via: the router moves trunks to make way, and a trunk may then stay where
it is, but not step one track (0.42 or 0.48 um) toward a gap. 934 placement
blockages keep new cells off the free sites within 1 um of a gap on Metal2,
where their pins would be walled in. The blockages go before fill. Setup at
the stage falls from +0.341 to +0.318 ns at func slow; the flat timing and
the sign-off run follow below.

The first form of these blockages (commit ``5f75580``, run R21) cleared only
the trunks' paths, and the router moved the ``clk_core`` port net's stub
below a Metal4 patch that stood within the trunk rule's spacing of a
blockage. The layout's own abstract then gave that pin a maximum area ratio
on TopMetal1 of 23.31 against release 1.1's 22.53, so the check failed on the
pins' text although no added piece lay in an open gap; commit ``55a32fd``
clears the patches and vias too.

Earlier forms
~~~~~~~~~~~~~

The stage of runs R17 to R19 had no blockages, and its own abstract differed
from release 1.1's in gaps open to the chip::

  abstract: outline, pins and pin shapes equal
  abstract: Metal2    added    446.78 um2 in   6 pieces (2 in gaps open to the chip), taken away      0.00 um2 in   0 pieces
  abstract: Metal3    added   1341.07 um2 in  16 pieces (3 in gaps open to the chip), taken away      0.00 um2 in   0 pieces
  abstract: Metal4    added   5871.38 um2 in  65 pieces (9 in gaps open to the chip), taken away   1365.81 um2 in  21 pieces
  abstract: Metal5    added   1305.62 um2 in  10 pieces (2 in gaps open to the chip), taken away      0.00 um2 in   0 pieces
  FAIL abstract: 16 added pieces lie in gaps open to the chip

The abstract's obstructions follow the layout's shapes, grown until they
merge (ten times the spacing), so the ECO's new wires close small gaps of
release 1.1's abstract and the rerouted nets open a few. Five forms of
keeping the change's metal out of release 1.1's gaps were tried before.
Routing blockages over every gap (5,401 rectangles), over the gaps open to
the chip (3,369), and over those gaps on Metal3 and above only (2,067), each
at the gaps' own size and with new cells placed in gaps, walled in cell pins,
and the router did not converge (3,270 markers after its passes in the first,
20 markers and six trunks off their rule after the first round in the third).
Routing the change as before and then rerouting only the nets that reached an
open gap, with the gaps they reached blocked, cut the nets from 15 to 6 in
three passes and the added pieces in open gaps from 16 to 10, with no marker,
but did not reach zero. With a margin of 1 um round the gaps the passes went
24, 16, 9, 5, 7 nets and left 11 markers. Passes driven by the abstract
itself, written in the stage after each reroute with the added pieces blocked
3 um round, diverged (21, 31, 44, 42, 43, 37 pieces, then 100, with three
trunks off their rule). Those stages ran in a scratch folder and were
stopped or dropped.

Sixth attempt: the other wiring held (runs T1 to T5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract's obstructions are release 1.1's shapes grown and shrunk again,
so metal that stays inside them cannot change them, while any shape in a gap
or any wire that moves away can. This attempt keeps every wire of release 1.1
where it was and every new shape inside release 1.1's obstructions. Its
scripts are in ``eco/trials/held_wiring`` (not part of the build):

- New cells stay off the free sites within 1 um of a gap of release 1.1's
  abstract on Metal2 (934 placement blockages), since their pins are reached
  on Metal2; the draft stage places, repairs and routes them as before.
- The final routing runs in a scratch session from a DEF that has release
  1.1's wiring for the 19,377 nets whose pins did not change and none for the
  490 nets of the change. Each kept net's wiring is made fixed special wiring,
  so that the router cannot move it, and routing blockages fill all 4,791
  gap rectangles of release 1.1's abstract on Metal1 to TopMetal2. The 242
  to 262 nets whose Metal1 or Metal2 wires cross a new cell are routed again
  with the change, since they shut in its pins. The routed nets' wiring is
  spliced into release 1.1's and the result measured; a round under the
  margins repairs the new cells and routes again.

Results, each from a scratch folder (0 DRC markers, 0 antenna nets, 0 opens
and 0 trunk nets off their rule in every round):

.. list-table::
   :header-rows: 1

   * - run
     - form
     - setup at the stage, func slow (ns)
     - abstract against release 1.1's
   * - draft
     - release 1.2's stage with the placement blockages
     - +0.334
     - not written
   * - T1
     - held wiring, router without timing, blockages on the gaps
     - -0.089, then +0.069 and +0.052 after two rounds of sizing
     - not written
   * - T1b
     - as T1, only nets with wiring within 1 um of a gap held (4,014), the
       others free to move
     - -0.121, -0.201, +0.002
     - not written
   * - T2
     - as T1, router with the libraries and constraints, three rounds
     - +0.052, -0.011, +0.177; flat timing func slow -0.071
     - 2 pieces added (Metal2 0.06 um2, Metal3 58.65 um2), both in gaps
       closed to the chip; 75 pieces taken away (Metal2 12, Metal3 18,
       Metal4 44, Metal5 1)
   * - T2b
     - as T2 without the gap blockages, one round
     - +0.066
     - not written
   * - T3
     - as T2, blockages grown by 0.6 um
     - +0.022, +0.156, +0.022
     - 4 pieces added, none in gaps open to the chip
   * - T4
     - as T3, later rounds keep the former round's wiring of nets whose cells
       did not change
     - +0.022, +0.066, +0.057, +0.038, then no repair found
     - not written
   * - T5
     - as T4, the cone's cells drawn toward the changed registers to 0.3 of
       their distance (308 cells in the draft, 71 of them leaf buffers)
     - draft +0.340; +0.133, +0.077, +0.077
     - 2 pieces added (Metal2, 6.17 um2), both in gaps closed to the chip;
       65 taken away

The held wiring keeps the abstract to a few pieces in closed gaps (T2's two
come from a neighbour's via whose minimum-area patch reaches 0.5 um into a
Metal3 gap), but it costs the change 0.2 to 0.4 ns of setup: the change's
nets move from Metal5 to Metal3 and Metal2 (T1 against the draft: Metal5
16.8 to 11.2 mm, Metal3 14.1 to 19.8 mm, Metal2 3.8 to 5.9 mm), their
capacitance rises by 20 to 30% (``eco_net_05806`` 0.028 to 0.036 pF), and the
chain of weak gates from ``u_bx_track.bx_count[0]`` to the header bit loses
0.58 ns. Freeing the nets away from the gaps (T1b) did not help, and the
nearly the same loss without the gap blockages (T2b) shows that they cost
little of it: the change routed in a session of its own, with the rest held,
is slower than in the draft. The repair found no more than sizing and
twelve buffers a round. The
flat timing check, which reads the change's paths about 0.25 ns worse than the
stage, fails on T2 (-0.071 ns), and no later form came nearer than T2 at the
stage, so none of them can be released. Drawing the cone toward the header
registers (T5) gained 0.1 ns in the first round, but the repair's 51 cells
then lost it again. The seventh form, above, keeps the router of the stage
and blocks only the open gaps, which the check asks for.

After the sign-off command's help was corrected
-----------------------------------------------

The corrected help warns that a partition's timing views written with
several corners loaded give the fast view the slow corner's clock-to-output,
which hides hold misses at the top. The partition's views are written one
corner a session (the ``dcol_%.lib`` rule of the ``Makefile`` runs
``flow/dcol/views.tcl`` with one corner's libraries), from constraints
without ``set_driving_cell``. Read from ``build/dcol/views/final`` of the
working build (the same bytes as R19's), the 108 clock-to-output arcs start
at 0.805 to 0.883 ns in ``dcol_fast.lib`` and at 2.036 to 2.212 ns in
``dcol_slow.lib``, so the fast view is the fast corner's. The help also asks
that rows of the pending list with a fault of the command be tried again:
run R20 (``--only mutants`` of ``signoff/dcb.toml`` on the working build)
caught 25 of 30 with the ``block_copy`` proof undecided again, 20 of 20 in
control logic, so both mutant rows stay.

Clean clone and CI
------------------

Run R19 is ``make signoff THREADS=8`` in a clean clone of commit ``1a0f8a1``
with an empty ``build/``: 78 min 41 s, exit code 0. It ran release 1.1's two
sign-off runs (``SIGNOFF PASS dcol: 30 passed``, ``SIGNOFF OPEN dcb (not
signed off): 30 passed; open: mutants``), the ECO stage, release 1.2's run
(``SIGNOFF PASS dcb_eco: 32 passed``), every own check of both tops and the
window proof, all passing and each broken input failing. Its three GDS files
and the ECO's DEF and reference netlist are the same bytes as the working
build's. ``make handoff-eco`` in the same clone, after commit ``e6c1f43`` made
it build release 1.1's hand-off first, wrote 50 files for each release, the
same GDS and abstract as the working build, and failed on the abstract as
above (4 min 14 s).

Run R23 is the same on a clean clone of commit ``55a32fd``, the release's
stage: 55 min 37 s, exit code 0, with ``SIGNOFF PASS dcol: 30 passed``,
``SIGNOFF OPEN dcb (not signed off): 30 passed; open: mutants`` and
``SIGNOFF PASS dcb_eco: 32 passed``, every own check passing and each broken
input failing. Its GDS files of both levels of release 1.1, the ECO's DEF and
GDS, the reference netlist and the list of the abstract's blockages are the
same bytes as the working build's. ``make handoff-eco`` in that clone wrote
50 files for each release in 3 min 48 s, passed the abstract check with the
same figures as above, and handed over release 1.1's abstract; the
layout's own abstract is the same bytes as the working build's.

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of commit
``e2894a8`` passed in 12 min 29 s, the patched copy's design, bench, model
tests and window proof included, on commit ``4ed2050`` in 11 min 54 s, on
commit ``337ac0b`` in 11 min 55 s and on commit ``a0de60b`` (the release's
stage and its records) in 11 min 23 s.

Release run
-----------

Run R24 is ``signoff run signoff/dcb_eco.toml --release -j 8`` on the
working build of commit ``55a32fd`` (the release's stage of R22, unchanged),
started from a tree whose bench already equals the locked one. It took
12 min and ends::

  PASS  mutants      2 of 2 items passed, 731 s
  ...
  SIGNOFF PASS dcb_eco: 32 passed; not applicable: rebuilt, faults

The mutant check caught 26 of 30 (86.7%, bar 85%), with two others proved
equivalent, and 20 of 20 in control logic. The four survivors are release
1.1's others (``dcol_end.sv:173``, ``dcol_queue.sv:72``,
``bx_track.sv:44``, ``dcol_cell.sv:117``), answered in the survivors'
record. Release 1.2's top is therefore signed off with ``--release`` in run
R24; the row ``dcb_eco:mutants:all`` had nothing under it, and it leaves the
pending list with the configuration when release 1.2 is folded into the
sources. The figures equal R22's (power 68.397 mW, setup +0.399 ns, hold
+0.078 ns).
