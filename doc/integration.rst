Ptarmigan-DCB integration notes
===============================

The chip places 40 copies of one Ptarmigan-DCB layout in a row under its
320-column, 64-row pixel matrix, west to east, all in the same orientation.
Block ``k`` serves pixel columns ``8k`` to ``8k + 7`` as its double columns 0
to 3. This note gives what the chip needs to place, connect, supply and time
the block. Every measured figure comes from the hand-off summary that
``make handoff`` writes beside the views, and the table or view that holds it
is named with it.

Placement in the row
--------------------

* The block is placed in R0 only. It is never mirrored, because the ring
  enters on the west, leaves on the east, and the keep-out must stay in the
  southeast corner.
* The die is 2,478.72 x 2,143.26 um (5.313 mm2, summary table "Outline and
  keep-out"), so the blocks stand at a pitch of at least 2,478.72 um.
* Each block connects to its neighbours through the three ring nets and the
  TopMetal2 supply straps.
* The ring pins on the west and east edges stand at the same heights (see
  "Configuration ring"), so abutted blocks join them directly.

Pins
----

Every signal pin sits on the die's edge. The summary table "Signal pins" lists
them by edge, and "Pin positions" gives the pin centres quoted here.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - names
   * - north
     - Metal2
     - 512
     - ``disc_i[511:0]``, in bit order from west to east
   * - south, west of the keep-out
     - Metal2
     - 97
     - ``clk_core``, ``clk_bx``, ``clk_ring``, ``rst_core_n``, ``rst_bx_n``,
       ``rst_ring_n``, ``trig_i``, ``evt_data_o[63:0]``, ``evt_valid_o``,
       ``evt_ready_i``, ``scan_en_i``, ``test_mode_i``, ``scan_in_i[10:0]``,
       ``scan_out_o[10:0]``
   * - west
     - Metal3
     - 3
     - ``ring_data_i``, ``ring_shift_i``, ``ring_load_i``
   * - east, above the keep-out
     - Metal3
     - 3
     - ``ring_data_o``, ``ring_shift_o``, ``ring_load_o``

The clock pins stand near the middle of the south edge, ``clk_core`` at x =
1,239.36 um, ``clk_ring`` at 1,196.64 um and ``clk_bx`` at 1,360.80 um.

Pixel inputs
------------

* Bit ``128d + 2r + s`` of ``disc_i`` is double column ``d``, row ``r``, side
  ``s`` (the front-end order), and each double column's 128 pins lie above its
  partition. ``disc_i[0]`` stands at x = 12.00 um and ``disc_i[511]`` at
  2,466.72 um. The pitch is 4.80 um or 4.32 um inside a partition (392 and
  116 steps), and 24.00 um between partitions.
* The inputs are asynchronous and go straight into synchronisers. Inside the
  block each has at most 7.0 ns to its first synchroniser stage and no hold
  check (summary table "Port exceptions"). The pulse widths they need are
  given in the Ptarmigan-DCB interface, section "Pixel inputs".

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - ``func``
     - ``shift``
   * - ``clk_core``
     - chip clock
     - 137.5 MHz (7.272 ns)
     - 25 MHz
   * - ``clk_bx``
     - timing block
     - 40 MHz (25 ns)
     - 25 MHz
   * - ``clk_ring``
     - ring controller
     - 10 MHz (100 ns)
     - 25 MHz

The three clocks are asynchronous to each other. The block balances
``clk_core`` across its four partitions itself, so the chip's tree sees each
clock pin as one sink with the insertion delay below. The delays run from the
pin to every register and macro clock pin of the block, the partitions' own
trees included, without derates, at the rising edge (summary table "Insertion
delay", level ``dcb``). The Liberty view carries the same delays as
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, as a
function of the transition at the pin.

.. list-table:: Insertion delay from release 1.5 (ns)
   :header-rows: 1

   * - pin
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 1.745 to 2.532
     - 1.079 to 1.535
     - 0.717 to 0.967
   * - ``clk_bx``
     - 1.393 to 1.463
     - 0.842 to 0.886
     - 0.530 to 0.558
   * - ``clk_ring``
     - 1.652 to 1.768
     - 0.998 to 1.068
     - 0.632 to 0.677

The earliest ``clk_core`` sink is an output buffer SRAM, which the block
clocks 0.4 ns ahead of its registers at slow (from release 1.4); the
latest is a partition's clock pin with the partition's own tree.

Port budgets
------------

The event stream goes to the periphery aggregator, ``trig_i`` comes from the
timing block with ``clk_bx``, and the scan ports and ``test_mode_i`` from the
tester. The block was closed against these external delays, counted from the
block's mean clock arrival at its registers (summary table "Port budgets").
Every minimum delay is 0. Inputs are driven by ``sg13g2_buf_4`` and every
output sees 20 fF. The chip's paths to and from these ports must fit the
budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input
     - output
   * - ``evt_data_o``, ``evt_valid_o``
     - ``func``
     - ``clk_core``
     -
     - 3.3 ns
   * - ``evt_ready_i``
     - ``func``
     - ``clk_core``
     - 3.6 ns
     -
   * - ``trig_i``
     - ``func``
     - ``clk_bx``
     - 10.0 ns
     -
   * - ``ring_data_i``, ``ring_shift_i``, ``ring_load_i``
     - ``func``
     - ``clk_ring``
     - 50.0 ns
     -
   * - ``ring_data_o``, ``ring_shift_o``, ``ring_load_o``
     - ``func``
     - ``clk_ring``
     -
     - 35.0 ns
   * - ``scan_in_i[8:0]``, ``scan_out_o[8:0]``
     - ``func``
     - ``clk_core``
     - 1.818 ns
     - 1.818 ns
   * - ``scan_in_i[9]``, ``scan_out_o[9]``
     - ``func``
     - ``clk_bx``
     - 6.25 ns
     - 6.25 ns
   * - ``scan_in_i[10]``, ``scan_out_o[10]``
     - ``func``
     - ``clk_ring``
     - 25.0 ns
     - 25.0 ns
   * - every timed port
     - ``shift``
     - its clock at 40 ns
     - 10.0 ns
     - 10.0 ns

The resets and ``disc_i`` carry no budget. They are bounded inside the block to
7.0 ns from the pin to the first synchroniser stage, with the clock latency
ignored and no hold check.

Resets
------

Each domain has its own active-low reset, and each reset is synchronised on
the edges of its domain's clock. At power-up the chip is expected to:

1. start ``clk_core``, ``clk_bx`` and ``clk_ring``, because every reset reaches
   ``clk_bx`` and ``clk_ring`` only through synchronisers on their edges,
2. hold ``rst_core_n`` low for at least 400 ns, ``rst_bx_n`` for 100 ns and
   ``rst_ring_n`` for 300 ns,
3. release the three in any order. The block leaves the core reset at the
   third ``clk_core`` edge after ``rst_core_n`` rises, in the top and all four
   partitions at once,
4. load the configuration through the ring from the fourth ``clk_ring`` edge
   after ``rst_core_n`` and ``rst_ring_n`` are both high, because the ring
   drops shifts and ignores loads until both releases have passed its
   synchronisers,
5. send triggers once the load handshake has completed. After ``rst_bx_n``
   rises, the block refuses and counts triggers until its flush has ended.

Any reset may be asserted again at any time and in any combination, and takes
effect when held for its minimum length. What each reset does alone is given in
the Ptarmigan-DCB interface, section "Clocks and resets". ``test_mode_i`` high
bypasses the synchronisers and is low in operation.

The bypasses are multiplexer cells in front of reset pins and synchroniser
first stages (specification, "Resets"), which can pulse when their
select and an arm change together. The chip's test controller changes
``test_mode_i`` only while ``rst_core_n``, ``rst_bx_n`` and ``rst_ring_n``
are all low and have been low for their minimum lengths, and after a scan
shift keeps them low for three more edges of each clock with ``scan_en_i`` low
before ``test_mode_i`` falls. At power-up all three resets must be asserted,
because some partition inputs stay unknown in simulation until the core reset
has acted.

Configuration ring
------------------

* Block ``k`` drives ``ring_data_o``, ``ring_shift_o`` and ``ring_load_o`` on
  its east edge into ``ring_data_i``, ``ring_shift_i`` and ``ring_load_i`` on
  the west edge of block ``k + 1``. The ring controller drives block 0, and the
  outputs of block 39 can return to it to check the chain.
* Every block forwards data, shift and load one ring cycle later, so the row
  behaves as one chain of 40 x 524 = 20,960 bits. The controller holds
  ``ring_shift_i`` high for 20,960 cycles and sends the bits of block 39 first,
  each block's ``c[523]`` first and ``c[0]`` last.
* After the last shift the controller raises ``ring_load_i`` for one cycle,
  with ``ring_shift_i`` low, because an edge with the load high never shifts.
  It then waits 10 ring cycles before the next shift or load, and the
  handshake takes 7. Each block sees the load and the next shift delayed by
  the same number of cycles, so the wait holds in every block.
* ``clk_ring`` may stop once 10 cycles have passed after the last
  ``ring_load_i`` of the last block, 49 cycles after the controller raises
  it for a row of 40. It must run again before the next shift, and while a
  reset is asserted, so that the reset reaches the ring. The chain and the
  active configuration hold their values while it is stopped.
* The loaded latency is clamped to 17 to 200 crossings. The latency is changed
  only while triggers are stopped, and triggers resume no earlier than the new
  latency in crossings after the load.

Each west pin faces its east pin at the same height, so neighbouring blocks
join by abutment, Metal3 to Metal3.

.. list-table:: Ring pins, centre height above the south edge (um)
   :header-rows: 1

   * - net
     - west pin (``_i``)
     - east pin (``_o``)
   * - ``ring_data``
     - 235.62
     - 235.62
   * - ``ring_shift``
     - 240.66
     - 240.66
   * - ``ring_load``
     - 245.28
     - 245.28

Supplies
--------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps over the whole block, and
they are the block's only supply pins. The block has no core ring. The straps
join the partitions' TopMetal1 straps and the strip's own grid below them
(Ptarmigan-DCB specification, section "Layers and power").

.. list-table:: Straps (summary table "Supply straps")
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - centres, above the south edge
   * - ``VSS``
     - 37
     - 4.00 um
     - 60.00 um, with one more strap 21.29 um above the last regular one, in
       the north band
     - 13.78 to 2,135.07 um
   * - ``VDD``
     - 36
     - 4.00 um
     - 60.00 um, midway between the ``VSS`` straps, with one more strap in the
       north band
     - 43.78 to 2,126.67 um

* Every strap runs from x = 4.80 um to 2,473.92 um, 4.80 um inside each die
  edge, except those that pass the keep-out (four of ``VSS`` and three of
  ``VDD``), which end at x = 2,166.64 um.
* The chip's grid connects to the straps at their west and east ends on
  TopMetal2, at the same height and width. The straps of neighbouring blocks
  line up, so a short TopMetal2 bridge joins each pair across the boundary.
  The chip can then feed the joined straps at the row's ends and in any
  channel between blocks.
* TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
  for more than 50 um. Chip straps beside the block's straps keep the same
  rule.

Static IR drop
~~~~~~~~~~~~~~

The specification shares 3% per rail between the two levels, 1.5% each.
``dcb`` is fed only at the west and east ends of its TopMetal2 straps, 2 um
inside each end, where the chip's grid meets them. The straps that stop at the
keep-out are fed from the west alone. ``dcol`` is fed where the top's
TopVia2 arrays land on its TopMetal1 straps. Both sets of points are
generated from the routed top (``make power-sources``) into the sign-off
configurations, and ``make dcb-power-sources`` fails when they no longer
match the layout (summary table "Static IR drop", from each level's sign-off
report).

.. list-table::
   :header-rows: 1

   * - rail
     - ``dcol``
     - ``dcb``
     - block
     - left of 3%
   * - ``VDD``
     - 0.0467%
     - 0.2761%
     - 0.3228%
     - 2.6772%
   * - ``VSS``
     - 0.0415%
     - 0.2871%
     - 0.3286%
     - 2.6714%

What is left of the 3% is the chip's share. It must cover the drop in the
chip's grid up to the straps' ends, because the block's figure holds the
straps' ends at the supply and includes the drop along the straps.

Keep-out
--------

The southeast corner of every block, one eighth of its width by one tenth of
its height rounded outward onto the site and row grid, holds nothing of the
block on any layer. It runs from x = 2,168.64 um to the east edge and from the
south edge to y = 215.46 um, 310.08 x 215.46 um (summary table "Outline and
keep-out"). Rows keep 10 um from it, and the Metal5 and TopMetal1 blockages
a few microns more.

* The radiation monitor goes there in every fifth block, beside the analog
  bias block, and the other blocks leave it empty, so one layout serves all
  forty.
* The monitor's supply and signals reach it from the south and must not cross
  the rest of the block.
* The LEF has no pin and no obstruction in the keep-out, and ``make handoff``
  fails if it has. The LEF's outline still covers the corner, so the chip's
  placement check must allow the monitor there.

Scan
----

* The block has eleven mux-D chains on ``scan_in_i[10:0]`` and
  ``scan_out_o[10:0]``. Chains 0 to 7 run through the partitions (two each),
  chain 8 holds the top's core flops, chain 9 the ``clk_bx`` flops and chain 10
  the ``clk_ring`` flops.
* ``test_mode_i`` high bypasses the reset synchronisers and opens the clock
  gates. ``scan_en_i`` high shifts.
* In scan shift every clock is driven at 25 MHz. Each chain stays in one clock
  domain, so all eleven can shift at once without lockup latches.
* The chain order and lengths are those of the stitched netlist.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/``. It stops when a level has no sign-off report, when
that report judged other files than the ones handed off, when a view is
missing or empty, when the plain constraints fail their check, or when the
LEF holds anything in the keep-out.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``dcb/dcb.gds``, ``dcol/dcol.gds``
     - the block with its four partitions merged, and the partition alone
   * - LEF
     - ``dcb/dcb.lef``, ``dcol/dcol.lef``
     - outline, pins, supply straps and obstructions that follow the layout's
       shapes. The block's keep-out is left free
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one cell per corner, written in a timing session of its own
   * - netlist
     - ``dcb/dcb.v``, ``dcol/dcol.v``
     - the stitched gate-level Verilog without fill cells. ``dcb`` holds the
       four partitions as cells, which ``dcol.v`` defines
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - each level's own wires
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of ``func`` and ``shift`` at each corner, in plain SDC
   * - reports
     - ``reports/``, ``grade/``
     - both sign-off reports, the trunk reports, the clock-tree slew at each
       corner and mode, and the grade's settings
   * - summary
     - ``summary.rst``
     - the figures quoted in this note

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit's fast SRAM models are characterised at -55 C, and
the fast views use them.

Liberty. The block's model times ``dcb`` with each partition's routed model at
the same corner and the top's wires from its SPEF. It is written from the
functional constraints (``scan_en_i`` and ``test_mode_i`` low) without the
driving cells, which would be counted into every arc. Its delay arcs are
plain, so the chip applies the grade's derates to them as to any cell (a late
derate of 1.05 x 1.07 on cells at the slow corner, on top of 5% OCV). Its
setup and hold arcs already hold those derates, early and late, because they
stand for paths inside the block that a derate on delays never reaches. The
chip must therefore not derate check arcs (``set_timing_derate -cell_check``)
on this cell. The partitions' models are made the same way, and on every
partition input they read setup within 1 ps of flat timing at the slow corner
and hold within 9 ps at the fast corner, in both modes (``make
dcb-model-check``). The reset inputs bypass the synchronisers in ``shift``,
and their 7 ns bound ignores clock latency, which a model's recovery arc has
taken off. That bound, like every other ``shift`` path across the partitions'
edges, is judged by flat timing with the netlists, the SPEF and the
``shift`` constraints.

SPEF. The kit's extraction rules are nominal only, so the slow and fast files
scale the nominal capacitance by 1.12 and 0.88 through their ``C_UNIT``. The
partition's names hold slashes, so ``dcol`` uses ``|`` as the divider.

SDC. The signed-off constraints count each port budget from the block's mean
clock arrival, which they find in the layout and name as a reference pin, a
register clock pin inside the block. The plain copy is made in each corner's
timing session. The reference pin's arrival at that corner is added to each
budget, late for a launch and early for a capture, and the constraints are
written out as plain SDC with the corner's derates, so they count from the
clock pin and read without other scripts. A second session reads the copy
alone, and every port and register endpoint must keep its signed-off slack
or less, never more. The copy cannot carry the common path credit of the
reference pin, so it is up to 0.475 ns more pessimistic at the slow corner
(summary table "Plain constraints read alone"). The arrivals that were added
are listed in the summary table "Reference arrival folded into the plain
constraints".

Release 1.2
-----------

Release 1.2 changes one function of the top (the latency cut, Ptarmigan-DCB
interface, section "Trigger and configuration inputs") by an ECO on release 1.1's routed
top, and ``make handoff-eco`` at its commit (``55a32fd``) builds its views into
``build/eco/handoff/``.
For the chip:

* Pins, pin shapes, pin order, outline, supply straps, keep-out and the
  partition are unchanged, and so are the port budgets and the port
  exceptions of the hand-off summary.
* GDS, netlist, Liberty, SPEF and the plain SDC are new files.
* The LEF abstract is release 1.1's file, unchanged. The ECO keeps its
  wires out of every gap of that abstract that a router can reach, from the
  block's edge or through a gap a layer up or down: where the layout's own
  abstract differs, it adds obstructions only in gaps that are closed on
  their own layer and meet no open gap a layer up or down (7,707 um2 in 77
  pieces on Metal2 to Metal5), and frees some that release 1.1's abstract
  still covers (999 um2 in 19 pieces on Metal4). ``make handoff-eco`` checks
  this before it hands release 1.1's abstract over. A chip that has routed
  through release 1.1's gaps needs no change.
* Timing figures that moved, release 1.1 to release 1.2: top IR drop 0.2761
  to 0.2766% (VDD) and 0.2871 to 0.2879% (VSS), leaving the chip 2.6767% and
  2.6706% per rail; the top's clock insertion delay by at most 9 ps
  (clk_ring at slow, latest 2.079 to 2.088 ns); the reference arrivals in the
  plain constraints by at most 6 ps (clk_ring at slow, 1.9002 to
  1.9060 ns); the block's setup slack at slow from +0.466 to +0.399 ns (func)
  and +2.004 to +1.865 ns (shift); hold from +0.077 to +0.078 ns at fast.
* Events are flagged as the interface gives, so an aggregator that reads the
  cell-overflow bits needs no change.

Release 1.3
-----------

Release 1.3 cuts the block's power by clock gating inside the partition and
lays both levels out again; ``make handoff`` builds its views. Function and
port behaviour are release 1.2's. For the chip:

* Outline, pins, pin shapes, pin order, the pins' antenna figures,
  keep-out and supply straps are release 1.1's, checked by ``make
  dcb-abstract-check`` against release 1.1's abstract, which make builds
  from that release's commit. Every port net reaches release 1.1's first
  cells at release 1.1's places and carries release 1.1's wires from the
  pin to them, so a chip antenna check that passed with release 1.1's
  abstract reads the same figures. The port budgets and port exceptions of
  the hand-off summary are unchanged.
* The LEF abstract is the layout's own. Its obstructions differ from
  release 1.1's, as a new layout's do, so a chip that routes over the block
  takes the new abstract.
* ``scan_en_i`` now reaches one ``sg13g2_inv_1``, as in release 1.1, which
  drives the scan enable tree through a second inverter, and ``test_mode_i``
  reaches three reset bypass muxes and one buffer, as in release 1.1. Both
  stay constant in every mode, and their settling rule (section "Resets" of
  the specification) is unchanged.
* GDS, netlist, Liberty, SPEF and the plain SDC are new files.
* Power on the workload at typical is 53.01 mW (release 1.2: 68.40 mW),
  0.504 nJ per delivered hit (run R38). The top's IR drop is 0.2865% (VDD)
  and 0.2974% (VSS), which leaves the chip 2.70% per rail.
* The clock insertion delay of ``clk_core`` at slow goes from 2.270 to
  2.587 ns to 2.599 to 3.285 ns, because the partition's gated trees are
  deeper and the top balances its own registers to them; ``clk_bx`` and
  ``clk_ring`` move by less than 0.10 ns (their first buffers stand at
  release 1.1's places again). The table "Insertion delay" above and the
  hand-off summary give the new figures, and the Liberty view carries them.
  ``make handoff`` wrote 50 files for release 1.3 in the working build, on
  run R38's report.
* The block's setup slack at slow is +0.377 ns (func) and +2.175 ns
  (shift), hold at fast +0.116 ns (run R38), and flat timing across both
  levels +0.324 ns (func) and +0.230 ns (shift) at slow, hold +0.095 ns at
  fast, with the ports timed from the top's own reference registers.

Release 1.3.1
-------------

Release 1.3.1 corrects the partition's ``trig_ready_o`` in reset, which the
block's ports never showed, and lays both levels out again; ``make
handoff`` builds its views. Function and port behaviour at the block's pins
are release 1.3's. For the chip:

* Outline, pins, pin shapes, pin order, the pins' antenna figures,
  keep-out and supply straps are release 1.1's (``make
  dcb-abstract-check`` passes on all 617 pins). The LEF abstract's
  obstructions are the new layout's.
* GDS, netlist, Liberty, SPEF and the plain SDC are new files. ``make
  handoff`` wrote 50 files on the reports of runs R41 and R42.
* The clock insertion delays move by at most 0.26 ns (table above):
  ``clk_core`` at slow from 2.599 to 3.285 ns to 2.557 to 3.123 ns,
  ``clk_bx`` by less than 0.02 ns and ``clk_ring`` from 2.037 to 2.158 ns
  to 1.826 to 1.901 ns.
* Power on the workload at typical is 52.30 mW, 0.497 nJ per delivered hit
  (run R42). The top's IR drop is 0.2956% (VDD) and 0.2860% (VSS), which
  still leaves the chip 2.70% per rail.
* The block's setup slack at slow is +0.391 ns (func) and +1.944 ns
  (shift), hold at fast +0.077 ns (run R42), and flat timing across both
  levels +0.234 ns (func) and +0.461 ns (shift) at slow, hold +0.076 ns at
  fast. In shift the core reset's 7.0 ns bound from ``rst_core_n`` now
  splits into 3.8 ns inside each partition and the rest in the top, and the
  top's part measured 2.74 ns.

Release 1.4
-----------

Release 1.4 takes back area on the same outline and changes no port
behaviour at the block's pins; ``make handoff`` builds its views. For the
chip:

* Outline, pins, pin shapes, pin order, the pins' antenna figures,
  keep-out and supply straps are release 1.1's (``make
  dcb-abstract-check`` passes on all 617 pins). The LEF abstract's
  obstructions are the new layout's.
* GDS, netlist, Liberty, SPEF and the plain SDC are new files. ``make
  handoff`` wrote 50 files on the reports of runs R45 and R47.
* The clock insertion delays fall (table above): ``clk_core`` at slow from
  2.557 to 3.123 ns to 1.826 to 2.655 ns, ``clk_bx`` from 1.442 to 1.505
  ns to 1.051 to 1.114 ns and ``clk_ring`` from 1.826 to 1.901 ns to
  1.668 to 1.767 ns. The chip's tree must be balanced again to these.
* Power on the workload at typical is 50.52 mW, 0.481 nJ per delivered hit
  (run R47). The top's IR drop is 0.2688% (VDD) and 0.2752% (VSS), which
  still leaves the chip 2.70% per rail.
* The block's setup slack at slow is +0.396 ns (func) and +1.041 ns
  (shift), hold at fast +0.094 ns (run R47), and flat timing across both
  levels +0.247 ns (func) and +0.941 ns (shift) at slow, hold +0.055 ns at
  slow and +0.071 ns at fast.

Release 1.5
-----------

Release 1.5 mends the cell-overflow record during a long overrun and the
order in which a crossing reset clears the counter and its flag, and states
the timestamp window as measured; ``make handoff`` builds its views. For the
chip:

* Outline, pins, pin shapes, pin order, the pins' antenna figures,
  keep-out and supply straps are release 1.1's (``make
  dcb-abstract-check`` passes on all 617 pins). The LEF abstract's
  obstructions are the new layout's.
* GDS, netlist, Liberty, SPEF and the plain SDC are new files. ``make
  handoff`` wrote 50 files on the reports of runs R51 and R52.
* The interface's timestamp window moves: a rising edge 18.0 ns or more after
  a ``clk_bx`` edge (before the next) takes the new count, where release 1.4
  promised 15.5 ns; below 6.5 ns it still takes the previous one. The
  front end's timing must place hits outside 6.5 to 18.0 ns.
* An event whose crossing lost a hit carries the column's cell-overflow bit
  through an overrun of any length, and the crossing counter clears one
  ``clk_bx`` edge after the state that the core reads.
* The clock insertion delays (table above): ``clk_core`` at slow 1.745 to
  2.532 ns (release 1.4: 1.826 to 2.655), ``clk_bx`` 1.393 to 1.463 ns
  (1.051 to 1.114) and ``clk_ring`` 1.652 to 1.768 ns (1.668 to 1.767). The
  chip's tree must be balanced again to these.
* Power on the workload at typical is 49.58 mW, 0.472 nJ per delivered hit
  (run R52). The top's IR drop is 0.2692% (VDD) and 0.2679% (VSS), which
  still leaves the chip 2.69% per rail.
* The block's setup slack at slow is +0.346 ns (func) and +2.183 ns
  (shift), hold at fast +0.097 ns (run R52), and flat timing across both
  levels +0.198 ns (func) and +1.669 ns (shift) at slow, hold +0.079 ns at
  slow and +0.075 ns at fast.
