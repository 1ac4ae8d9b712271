Clock gate ranking
==================

The partition ``dcol`` holds 65 clock gates, each a ``cg_cell`` around
``sg13g2_slgcp_1``: seven in each of the eight groups, seven in the column
end and two in the queue. The power budget gives their open shares by kind
and the area budget gives the gates, enables and clock trees as lines of
their own, but neither says what each gate buys. This note ranks every gate
by the power that it saves on the workload per um2 of area that it takes,
so that the next release can tell which gate to give up first if area must
be found. Nothing in the design, the flow or the layouts was changed for it.

Inputs
------

We read release 1.3.1's partition from a build of commit ``3dcf50d`` made by
``make signoff``, whose sources are release 1.3.1's. Its partition layout is
byte for byte that of layout L5 and run R44, and its partition run gives run
R41's figures.

.. list-table::
   :header-rows: 1

   * - input
     - file
     - SHA-256
   * - routed layout
     - ``dcol/final.def``
     - ``043592c1...``
   * - synthesized netlist
     - ``synth/dcol/netlist.v``
     - ``22fa5a33...``
   * - routed netlist
     - ``dcol/final.v``
     - ``5589daf1...``
   * - power check's instance table
     - ``signoff/dcol/power/instances.tsv`` (8.773 mW)
     - ``9bdc215c...``
   * - activity of the workload
     - ``signoff/dcol/activity/activity.tcl``
     - ``5870f93a...``

The typical Liberty and the typical parasitics are those that the power
check names in its own script. The script stops unless the layout and the
synthesized netlist have the hashes that the run's report records for its
inputs. The run was

.. code-block:: shell

   make gate-ranking GATE_RANKING_BUILD=<release 1.3.1 build>

which takes 10 s. Without the variable the target reads ``build/``, laid out
the same way after ``make signoff``.

Method
------

Every gate gets three areas, all with the routed layout's cell sizes:

* The gate itself, 30.84 um2.
* Its enable: the cells in the fan-in cone of its ``GATE`` pin that feed
  nothing else. The cone is traced in the synthesized netlist, flattened
  through the groups' hierarchy, and stops at registers, ports, macros and
  at any cell that also feeds other logic. The layout may have resized a
  cone's cells (three were raised from ``inv_1`` to ``inv_2``) or taken
  them out (two ``inv_1``, in the expiry gate of group 2 and the control
  gate of group 4). Repair buffers that the layout put into a cone, and
  that feed nothing else, count with it (eight, in seven cones).
* Its gated tree: the tree builder's ``clkbuf_*`` buffers and the balance
  delay cells ``clk_core_delay*`` between its ``GCLK`` pin and its
  flip-flops, traced in the routed layout. Any other cell on that path
  stops the script.

The saving is the power that the gate avoids less the power that it and its
enable use, from the instance table and activity of the sign-off power check
at typical, as the power budget reads them. With the gate's closed share
(1 less its ``GCLK`` transitions over its ``CLK`` transitions):

* Clock pins saved: for every flip-flop behind the gate, its clock pin
  power at full rate times the closed share. The instance table books each
  flip-flop whole, so the clock pin's energy per transition is fitted to
  the 170 flip-flops that are clocked at half the full rate or more and
  whose output changes in at most 0.2% of their clock transitions, whose
  internal power is then almost all clock pin. As in the Liberty, it has a
  part that every transition costs (11.35 fJ) and a part that applies only
  while the data equals the output (10.29 fJ), which the power check weighs
  by the pins' duties taken as independent. The fit leaves 0.32 fJ rms, and
  the kit's typical Liberty gives 10.6 to 10.9 fJ and 10.4 to 10.7 fJ for
  the two parts at clock slews of 0.1 to 0.33 ns. A flip-flop held low
  costs 21.6 fJ per transition (5.95 uW at 137.5 MHz), and one whose data
  and output are each high half the time, as in the count and timestamp
  copies, 16.5 fJ (4.54 uW).
* Tree saved: the internal and switching power of every cell of the gated
  tree, and the switching power of the gate's own output net, scaled from
  the gated rate that the table gives to the full rate, times the closed
  share. The gate's output net counts with the tree because the net would
  be clocked at full rate without the gate.
* Gate uses: the gate's internal and leakage power from the table, and its
  ``CLK`` pin's 4.98 fF switched at full rate (0.99 uW). The table books
  that pin to the gating buffer that drives it, so the pin is added from
  the Liberty capacitance.
* Enable uses: the whole power of the enable's cells in the table.

The rank orders the gates by saving per um2 of gate, enable and tree, rank 1
being the best. Each gate is weighed with all others in place. The gates
hang side by side on the gating buffers and none is behind another, so the
savings add. Together the 65 gates save 20.29 mW against the same partition
with every flip-flop on the plain clock, on 19,848 um2 (gates 2,005 um2,
enables 6,145 um2, gated trees 11,697 um2), 1,022 nW per um2.

Results
-------

The groups' stamp gates come first (1,961 nW per um2). Each holds 128 slot
timestamp flip-flops and is open in 1.2% of cycles. The column end's status
gate, the queue's buffer gate and the groups' slot gates follow, at 1,342
to 1,433 nW per um2.

The poorest five kinds hold 8 to 11 copy registers each and compare each
register's input with its output to open:

.. list-table::
   :header-rows: 1

   * - kind
     - flip-flops
     - open
     - enable um2
     - saving uW
     - nW per um2
     - ranks
   * - column end ``u_stamp_gate``
     - 8
     - 28.0%
     - 145.2
     - 36.0
     - 160
     - 62
   * - group ``u_count_gate``
     - 8 each
     - 28.1%
     - 145.2 each
     - 33.3 to 44.3
     - 153 to 181
     - 50 to 65
   * - column end ``u_delay_gate``
     - 8
     - 28.1%
     - 137.9
     - 38.0
     - 168
     - 57
   * - group ``u_expiry_gate``
     - 8 each
     - 27.9%
     - 137.9 to 145.2
     - 38.1 to 46.2
     - 168 to 193
     - 48 to 56
   * - group ``u_control_gate``
     - 11 each
     - 5.8%
     - 199.6 to 217.7
     - 96.0 to 105.6
     - 304 to 322
     - 40 to 47

The count, expiry timestamp, delay and stamp registers follow the crossing
count, which changes once in every 3.4 core cycles, so their gates are open
in 28% of cycles, and each flip-flop saves only 3.3 uW. Their enable is an
8-bit comparison (seven or eight XOR and XNOR cells and three cells that
join them), 137.9 to 145.2 um2, nearly five times the gate. The gate uses 5.2 to
6.2 uW itself, because its output switches in 28% of cycles, and the enable
1.9 to 2.8 uW. The control gates are open less often, but their enable
compares 11 bits and takes 200 to 218 um2.

The poorest single gate is the count gate of group 4 (rank 65, 33.3 uW on
217.7 um2, 153 nW per um2). The eight count gates have the same enable
size and open share, and differ only in their trees (41.7 to 68.9 um2,
balance delay cells and one tree buffer each), so which of them is last is
a matter of the tree builder's placement. The choice is better made by kind:
the eight together save 297 uW on 1,813 um2.

If a gate went, its flip-flops would still need a tree, so only its own area
and its enable's would be freed. The last column of the first table gives
the saving per um2 of those two alone. The poorest five kinds keep their
order at 205 to 428 nW per um2, against 1,787 to 15,112 nW per um2 for every
other kind.

Two more points stand out:

* The column end's lost gate never opened on the workload, which has no
  cell overflow, so its eight flip-flops were never clocked. It saves
  73.9 uW on 88.9 um2 (rank 27), and its tree's figure is estimated (below).
* The queue's capture gate drives 38 flip-flops through 19 tree buffers,
  ten of them ``sg13g2_buf_16`` (656.8 um2). That is the largest gated
  tree of the partition, larger than those of the slot and stamp gates
  with their 128 flip-flops (353.8 to 560.6 um2). The gate ranks 28th
  (762 nW per um2), against 13,891 nW per um2 of gate and enable alone.
  We did not trace why the tree builder built it so.

Estimated figures
-----------------

* The flip-flops' clock pin energy (fit above). The power check takes data
  and output as independent, so a copy whose output follows its data gets
  the state-dependent part for about half of the time, where the cell
  would spend nearly all of it so. The saving is therefore what the power
  check would see if the gate went, and for the copies it is up to 5.1 fJ
  per transition (about a quarter) below what the cell itself would give.
  At 21.6 fJ their flip-flops would save 4.3 uW each rather than 3.3 uW,
  which lifts the count gates to about 190 nW per um2 and leaves the five
  poorest kinds last.
* The lost gate's tree (5 cells and the gate's net, 29.3 uW), which never
  toggled. Each net's switching energy is taken as half its wire
  capacitance from the typical parasitics, plus the Liberty capacitance of
  its pins, times the supply squared, and each cell's internal energy per
  transition as the median of the same cell behind the other gates. On the
  721 gated nets that toggled, the instance table reads 0.3% to 3.9% more
  than this estimate (median 1.1%).
* The gate's clock pin (0.99 uW per gate), from the Liberty capacitance.
  The wire from the gating buffer to the pin is not counted.
* Not counted at all: the load of each ``GATE`` pin on a driver outside the
  enable, the test enable's tree, and cells shared between an enable and
  other logic, which would stay if the gate went. The edge gates' enables
  are almost all such logic (0 to 2 cells of their own), since their
  comparison is shared with edge detection.

Checks
------

The script stops with exit 1 on each of these, and each was seen to fail
once on a bad copy of an input in ``build/area/broken``:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - every synthesized gate is in the layout
     - DEF with ``u_end.u_lost_gate.u_gate`` renamed ``u_end.u_lost_gate.u_spare``
     - ``the layout has no gate u_end.u_lost_gate.u_gate``
   * - every enable cone can be traced
     - synthesized netlist with the lost gate's ``GATE`` on an undriven net
     - ``the enable cone of u_end.u_lost_gate.u_gate reaches net _0393_open, which nothing drives``
   * - the gated trees and the tree in front of the gates make the area
       budget's clock-tree line, each cell once
     - DEF with ``clkbuf_leaf_3_g_group_0__u_group__0004_`` taken off its
       input net
     - ``the gated trees (11673.8 um2) and the tree in front of the gates
       (4251.1 um2) do not make the area budget's clock-tree line (15948.6
       um2); in two trees: none; in none: clkbuf_leaf_3_g_group_0__u_group__0004_``
   * - the flip-flops behind each gate are those that the power budget's
       trace of the routed netlist finds
     - routed netlist with one lost timestamp flip-flop on the delay gate's
       clock
     - ``u_end.u_delay_gate.u_gate: the layout puts 8 flip-flops behind it,
       the routed netlist 9``
   * - the layout and netlist are those that the run read
     - DEF with one tree buffer moved by one site
     - ``build/area/broken/moved.def is not the build/dcol/final.def that
       the run read``
   * - the trees' cells make the power budget's clock tree line within 1%
     - instance table with a 50 uW ``clkbuf_stray`` row
     - ``the trees' cells use 3.683 mW, the power budget's clock tree line
       3.733 mW``
   * - the instance table makes the run's power within 1%
     - instance table with a 200 uW row
     - ``the instance table adds to 8.973 mW, the run gives 8.773 mW``

On the good inputs the sums are:

.. list-table::
   :header-rows: 1

   * - sum
     - parts
     - total
   * - clock-tree line of the area budget
     - gated trees 11,697.4 um2 (662 cells), in front of the gates 4,251.1
       um2 (210 cells)
     - 15,948.6 um2 (872 cells)
   * - clock gate line of the area budget
     - 65 gates
     - 2,004.9 um2
   * - flip-flops
     - 2,708 behind gates, 381 behind none
     - 3,089
   * - clock tree line of the power budget
     - all 872 tree cells
     - 3.683 mW

The check that enough quiet flip-flops give the clock pin fit was seen to
fail on an activity copy with every flip-flop output moving at the clock's
rate (``0 quiet flip-flops, 0 of them mostly with data apart from output,
are too few to give the clock pin energy``). The checks that every gate and
flip-flop sees the activity of its clock were not seen to fail.

Open
----

* The ranking holds for the workload. Another load of hits and triggers
  moves the open shares, most of all the lost gate's.
* Only the partition is ranked. The top's own registers are ungated.
* Not examined: whether the count copies could open on the crossing tick,
  which each group already copies, in place of an 8-bit comparison, and
  whether the column end's stamp register could open one cycle after its
  delay register from a flip-flop, in place of a second comparison.

Tables
------

The tables below are ``flow/gate_ranking.py``'s output. Open shares of a
kind are the mean over its gates. Power is in uW at typical on the
workload, and the saving is the clock pins and tree saved less what the
gate and enable use.

.. csv-table:: Clock gates by kind, best saving per um2 first
   :header-rows: 1

   "kind", "gates", "flip-flops", "open", "gate um2", "enable um2", "tree um2", "um2", "clock pins saved uW", "tree saved uW", "gate uses uW", "enable uses uW", "saving uW", "nW per um2", "rank", "nW per um2 of gate and enable"
   "``group u_stamp_gate``", "8", "1,024", "1.2%", "246.8", "460.9", "3,373.0", "4,080.6", "5,435.9", "2,590.7", "25.3", "0.5", "8,000.8", "1,961", "1 to 8", "11,307"
   "``column end u_status_gate``", "1", "40", "2.4%", "30.8", "7.3", "219.5", "257.6", "232.4", "140.0", "3.2", "0.0", "369.1", "1,433", "11", "9,688"
   "``queue u_buffer_gate``", "1", "114", "28.5%", "30.8", "9.1", "395.5", "435.5", "397.0", "210.6", "4.3", "0.1", "603.2", "1,385", "14", "15,112"
   "``group u_slot_gate``", "8", "1,024", "16.7%", "246.8", "1,340.8", "3,832.0", "5,419.6", "4,849.9", "2,459.1", "29.5", "5.2", "7,274.3", "1,342", "9 to 21", "4,582"
   "``group u_edge_gate``", "8", "128", "2.3%", "246.8", "76.2", "680.4", "1,003.4", "737.5", "432.3", "26.1", "0.3", "1,143.4", "1,140", "16 to 26", "3,540"
   "``column end u_lost_gate``", "1", "8", "0.0%", "30.8", "0.0", "58.1", "88.9", "47.6", "29.3", "3.0", "0.0", "73.9", "831", "27", "2,396"
   "``queue u_capture_gate``", "1", "38", "12.0%", "30.8", "7.3", "656.8", "694.9", "163.6", "369.6", "3.9", "0.1", "529.3", "762", "28", "13,891"
   "``column end u_trigger_gate``", "1", "8", "1.2%", "30.8", "0.0", "92.5", "123.4", "38.2", "57.3", "3.1", "0.0", "92.4", "749", "29", "2,997"
   "``column end u_word_gate``", "1", "19", "19.1%", "30.8", "0.0", "196.0", "226.8", "76.0", "90.4", "3.5", "0.0", "163.0", "719", "30", "5,284"
   "``group u_data_gate``", "8", "64", "10.8%", "246.8", "5.4", "397.4", "649.6", "284.1", "193.4", "26.8", "0.0", "450.7", "694", "31 to 38", "1,787"
   "``column end u_count_gate``", "1", "9", "20.3%", "30.8", "7.3", "116.1", "154.2", "41.1", "48.1", "3.5", "0.0", "85.7", "556", "39", "2,249"
   "``group u_control_gate``", "8", "88", "5.8%", "246.8", "1,633.0", "709.4", "2,589.1", "423.4", "409.7", "26.1", "1.7", "805.3", "311", "40 to 47", "428"
   "``group u_expiry_gate``", "8", "64", "27.9%", "246.8", "1,154.0", "459.0", "1,859.8", "209.9", "181.6", "42.2", "17.9", "331.4", "178", "48 to 56", "237"
   "``column end u_delay_gate``", "1", "8", "28.1%", "30.8", "137.9", "58.1", "226.8", "26.1", "20.9", "6.2", "2.7", "38.0", "168", "57", "225"
   "``group u_count_gate``", "8", "64", "28.1%", "246.8", "1,161.2", "404.6", "1,812.6", "209.2", "158.0", "49.4", "21.0", "296.7", "164", "50 to 65", "211"
   "``column end u_stamp_gate``", "1", "8", "28.0%", "30.8", "145.2", "49.0", "225.0", "26.2", "18.4", "6.2", "2.4", "36.0", "160", "62", "205"
   "all", "65", "2,708", "13.6%", "2,004.9", "6,145.4", "11,697.4", "19,847.7", "13,198.2", "7,409.6", "262.3", "52.1", "20,293.3", "1,022", "1 to 65", "2,490"

.. csv-table:: Every clock gate, by kind
   :header-rows: 1

   "gate", "flip-flops", "open", "gate um2", "enable um2", "tree um2", "um2", "clock pins saved uW", "tree saved uW", "gate uses uW", "enable uses uW", "saving uW", "nW per um2", "rank"
   "``g_group[0]``", "128", "1.2%", "30.8", "68.9", "558.8", "658.6", "679.6", "411.7", "3.2", "0.1", "1,088.1", "1,652", "8"
   "``g_group[1]``", "128", "1.2%", "30.8", "54.4", "431.8", "517.1", "680.5", "327.3", "3.2", "0.1", "1,004.6", "1,943", "7"
   "``g_group[2]``", "128", "1.2%", "30.8", "54.4", "404.6", "489.9", "680.0", "312.4", "3.1", "0.1", "989.1", "2,019", "2"
   "``g_group[3]``", "128", "1.2%", "30.8", "54.4", "353.8", "439.1", "679.3", "287.5", "3.2", "0.1", "963.6", "2,195", "1"
   "``g_group[4]``", "128", "1.2%", "30.8", "58.1", "406.4", "495.3", "679.4", "314.0", "3.1", "0.1", "990.2", "1,999", "5"
   "``g_group[5]``", "128", "1.2%", "30.8", "54.4", "406.4", "491.7", "679.6", "314.8", "3.2", "0.1", "991.3", "2,016", "3"
   "``g_group[6]``", "128", "1.2%", "30.8", "54.4", "406.4", "491.7", "678.9", "312.3", "3.2", "0.1", "988.0", "2,009", "4"
   "``g_group[7]``", "128", "1.2%", "30.8", "61.7", "404.6", "497.1", "678.7", "310.5", "3.1", "0.1", "986.0", "1,983", "6"
   "``group u_stamp_gate``, all", "1,024", "1.2%", "246.8", "460.9", "3,373.0", "4,080.6", "5,435.9", "2,590.7", "25.3", "0.5", "8,000.8", "1,961", "1 to 8"
   "``column end u_status_gate``", "40", "2.4%", "30.8", "7.3", "219.5", "257.6", "232.4", "140.0", "3.2", "0.0", "369.1", "1,433", "11"
   "``queue u_buffer_gate``", "114", "28.5%", "30.8", "9.1", "395.5", "435.5", "397.0", "210.6", "4.3", "0.1", "603.2", "1,385", "14"
   "``g_group[0]``", "128", "8.2%", "30.8", "166.9", "558.8", "756.6", "669.1", "389.6", "3.5", "0.6", "1,054.6", "1,394", "13"
   "``g_group[1]``", "128", "10.8%", "30.8", "168.7", "560.6", "760.2", "650.2", "377.4", "3.6", "0.7", "1,023.5", "1,346", "15"
   "``g_group[2]``", "128", "13.0%", "30.8", "166.9", "391.9", "589.7", "633.9", "273.8", "3.6", "0.6", "903.5", "1,532", "9"
   "``g_group[3]``", "128", "15.7%", "30.8", "179.6", "560.6", "771.1", "614.1", "357.3", "3.7", "0.8", "966.9", "1,254", "17"
   "``g_group[4]``", "128", "17.8%", "30.8", "174.2", "364.7", "569.7", "598.1", "241.0", "3.7", "0.6", "834.8", "1,465", "10"
   "``g_group[5]``", "128", "20.4%", "30.8", "152.4", "401.0", "584.2", "579.0", "251.1", "3.8", "0.7", "825.6", "1,413", "12"
   "``g_group[6]``", "128", "22.6%", "30.8", "161.5", "560.6", "753.0", "562.2", "325.5", "3.8", "0.6", "883.3", "1,173", "21"
   "``g_group[7]``", "128", "25.3%", "30.8", "170.6", "433.6", "635.0", "543.3", "243.4", "3.8", "0.6", "782.2", "1,232", "18"
   "``group u_slot_gate``, all", "1,024", "16.7%", "246.8", "1,340.8", "3,832.0", "5,419.6", "4,849.9", "2,459.1", "29.5", "5.2", "7,274.3", "1,342", "9 to 21"
   "``g_group[0]``", "16", "2.3%", "30.8", "14.5", "79.8", "125.2", "92.3", "52.1", "3.3", "0.1", "141.1", "1,127", "23"
   "``g_group[1]``", "16", "2.3%", "30.8", "14.5", "88.9", "134.3", "92.2", "55.2", "3.2", "0.1", "144.1", "1,073", "25"
   "``g_group[2]``", "16", "2.3%", "30.8", "0.0", "92.5", "123.4", "92.2", "59.9", "3.3", "0.0", "148.8", "1,206", "20"
   "``g_group[3]``", "16", "2.3%", "30.8", "9.1", "74.4", "114.3", "92.2", "50.8", "3.3", "0.0", "139.6", "1,222", "19"
   "``g_group[4]``", "16", "2.3%", "30.8", "12.7", "79.8", "123.4", "92.2", "50.3", "3.2", "0.1", "139.2", "1,128", "22"
   "``g_group[5]``", "16", "2.3%", "30.8", "12.7", "98.0", "141.5", "92.2", "58.7", "3.3", "0.1", "147.5", "1,042", "26"
   "``g_group[6]``", "16", "2.3%", "30.8", "0.0", "79.8", "110.7", "92.3", "50.6", "3.3", "0.0", "139.6", "1,261", "16"
   "``g_group[7]``", "16", "2.5%", "30.8", "12.7", "87.1", "130.6", "92.0", "54.8", "3.2", "0.1", "143.5", "1,098", "24"
   "``group u_edge_gate``, all", "128", "2.3%", "246.8", "76.2", "680.4", "1,003.4", "737.5", "432.3", "26.1", "0.3", "1,143.4", "1,140", "16 to 26"
   "``column end u_lost_gate``", "8", "0.0%", "30.8", "0.0", "58.1", "88.9", "47.6", "29.3", "3.0", "0.0", "73.9", "831", "27"
   "``queue u_capture_gate``", "38", "12.0%", "30.8", "7.3", "656.8", "694.9", "163.6", "369.6", "3.9", "0.1", "529.3", "762", "28"
   "``column end u_trigger_gate``", "8", "1.2%", "30.8", "0.0", "92.5", "123.4", "38.2", "57.3", "3.1", "0.0", "92.4", "749", "29"
   "``column end u_word_gate``", "19", "19.1%", "30.8", "0.0", "196.0", "226.8", "76.0", "90.4", "3.5", "0.0", "163.0", "719", "30"
   "``g_group[0]``", "8", "2.4%", "30.8", "0.0", "59.9", "90.7", "38.8", "29.2", "3.2", "0.0", "64.9", "715", "31"
   "``g_group[1]``", "8", "4.8%", "30.8", "0.0", "59.9", "90.7", "37.7", "29.7", "3.2", "0.0", "64.2", "708", "33"
   "``g_group[2]``", "8", "7.2%", "30.8", "0.0", "50.8", "81.6", "36.7", "25.0", "3.3", "0.0", "58.4", "715", "32"
   "``g_group[3]``", "8", "9.6%", "30.8", "5.4", "41.7", "78.0", "36.3", "21.8", "3.3", "0.0", "54.8", "702", "34"
   "``g_group[4]``", "8", "11.9%", "30.8", "0.0", "50.8", "81.6", "34.7", "24.3", "3.4", "0.0", "55.6", "681", "36"
   "``g_group[5]``", "8", "14.3%", "30.8", "0.0", "50.8", "81.6", "34.4", "23.9", "3.4", "0.0", "54.9", "672", "37"
   "``g_group[6]``", "8", "16.7%", "30.8", "0.0", "41.7", "72.6", "33.0", "20.8", "3.5", "0.0", "50.3", "693", "35"
   "``g_group[7]``", "8", "19.1%", "30.8", "0.0", "41.7", "72.6", "32.4", "18.7", "3.5", "0.0", "47.6", "656", "38"
   "``group u_data_gate``, all", "64", "10.8%", "246.8", "5.4", "397.4", "649.6", "284.1", "193.4", "26.8", "0.0", "450.7", "694", "31 to 38"
   "``column end u_count_gate``", "9", "20.3%", "30.8", "7.3", "116.1", "154.2", "41.1", "48.1", "3.5", "0.0", "85.7", "556", "39"
   "``g_group[0]``", "11", "5.8%", "30.8", "199.6", "88.9", "319.3", "52.9", "48.9", "3.3", "0.2", "98.4", "308", "44"
   "``g_group[1]``", "11", "5.8%", "30.8", "199.6", "98.0", "328.4", "52.9", "54.4", "3.3", "0.2", "103.9", "316", "41"
   "``g_group[2]``", "11", "5.8%", "30.8", "206.8", "88.9", "326.6", "52.9", "50.0", "3.3", "0.2", "99.5", "305", "46"
   "``g_group[3]``", "11", "5.8%", "30.8", "205.0", "79.8", "315.7", "52.9", "46.6", "3.3", "0.2", "96.0", "304", "47"
   "``g_group[4]``", "11", "5.8%", "30.8", "199.6", "88.9", "319.3", "52.9", "51.1", "3.3", "0.2", "100.5", "315", "42"
   "``g_group[5]``", "11", "5.8%", "30.8", "199.6", "98.0", "328.4", "52.9", "56.2", "3.3", "0.2", "105.6", "322", "40"
   "``g_group[6]``", "11", "5.8%", "30.8", "205.0", "79.8", "315.7", "52.9", "47.1", "3.3", "0.2", "96.5", "306", "45"
   "``g_group[7]``", "11", "5.8%", "30.8", "217.7", "87.1", "335.7", "52.9", "55.3", "3.2", "0.2", "104.8", "312", "43"
   "``group u_control_gate``, all", "88", "5.8%", "246.8", "1,633.0", "709.4", "2,589.1", "423.4", "409.7", "26.1", "1.7", "805.3", "311", "40 to 47"
   "``g_group[0]``", "8", "27.9%", "30.8", "145.2", "59.9", "235.9", "26.2", "21.9", "5.3", "2.3", "40.5", "172", "55"
   "``g_group[1]``", "8", "27.9%", "30.8", "145.2", "59.9", "235.9", "26.2", "22.5", "5.2", "2.0", "41.5", "176", "52"
   "``g_group[2]``", "8", "27.9%", "30.8", "137.9", "59.9", "228.6", "26.2", "25.4", "5.3", "2.3", "44.0", "192", "48"
   "``g_group[3]``", "8", "27.9%", "30.8", "145.2", "50.8", "226.8", "26.2", "21.3", "5.2", "2.5", "39.8", "176", "53"
   "``g_group[4]``", "8", "27.9%", "30.8", "145.2", "50.8", "226.8", "26.2", "21.0", "5.3", "2.4", "39.4", "174", "54"
   "``g_group[5]``", "8", "27.9%", "30.8", "145.2", "50.8", "226.8", "26.2", "19.3", "5.3", "2.2", "38.1", "168", "56"
   "``g_group[6]``", "8", "27.9%", "30.8", "145.2", "59.9", "235.9", "26.2", "23.0", "5.3", "2.2", "41.8", "177", "51"
   "``g_group[7]``", "8", "27.9%", "30.8", "145.2", "67.1", "243.1", "26.2", "27.2", "5.3", "1.9", "46.2", "190", "49"
   "``group u_expiry_gate``, all", "64", "27.9%", "246.8", "1,154.0", "459.0", "1,859.8", "209.9", "181.6", "42.2", "17.9", "331.4", "178", "48 to 56"
   "``column end u_delay_gate``", "8", "28.1%", "30.8", "137.9", "58.1", "226.8", "26.1", "20.9", "6.2", "2.7", "38.0", "168", "57"
   "``g_group[0]``", "8", "28.1%", "30.8", "145.2", "50.8", "226.8", "26.1", "19.5", "6.2", "2.7", "36.8", "162", "61"
   "``g_group[1]``", "8", "28.1%", "30.8", "145.2", "68.9", "244.9", "26.1", "26.9", "6.1", "2.5", "44.3", "181", "50"
   "``g_group[2]``", "8", "28.1%", "30.8", "145.2", "50.8", "226.8", "26.1", "19.4", "6.1", "2.5", "36.9", "163", "60"
   "``g_group[3]``", "8", "28.1%", "30.8", "145.2", "41.7", "217.7", "26.1", "17.0", "6.1", "2.4", "34.6", "159", "64"
   "``g_group[4]``", "8", "28.1%", "30.8", "145.2", "41.7", "217.7", "26.1", "16.1", "6.2", "2.8", "33.3", "153", "65"
   "``g_group[5]``", "8", "28.1%", "30.8", "145.2", "50.8", "226.8", "26.1", "20.5", "6.2", "2.8", "37.6", "166", "58"
   "``g_group[6]``", "8", "28.1%", "30.8", "145.2", "41.7", "217.7", "26.1", "17.4", "6.2", "2.6", "34.7", "159", "63"
   "``g_group[7]``", "8", "28.1%", "30.8", "145.2", "58.1", "234.1", "26.1", "21.2", "6.2", "2.7", "38.5", "164", "59"
   "``group u_count_gate``, all", "64", "28.1%", "246.8", "1,161.2", "404.6", "1,812.6", "209.2", "158.0", "49.4", "21.0", "296.7", "164", "50 to 65"
   "``column end u_stamp_gate``", "8", "28.0%", "30.8", "145.2", "49.0", "225.0", "26.2", "18.4", "6.2", "2.4", "36.0", "160", "62"

.. csv-table:: The ten poorest gates
   :header-rows: 1

   "rank", "gate", "flip-flops", "open", "um2", "saving uW", "nW per um2"
   "65", "``g_group[4].u_group/u_count_gate.u_gate``", "8", "28.1%", "217.7", "33.3", "153"
   "64", "``g_group[3].u_group/u_count_gate.u_gate``", "8", "28.1%", "217.7", "34.6", "159"
   "63", "``g_group[6].u_group/u_count_gate.u_gate``", "8", "28.1%", "217.7", "34.7", "159"
   "62", "``u_end.u_stamp_gate.u_gate``", "8", "28.0%", "225.0", "36.0", "160"
   "61", "``g_group[0].u_group/u_count_gate.u_gate``", "8", "28.1%", "226.8", "36.8", "162"
   "60", "``g_group[2].u_group/u_count_gate.u_gate``", "8", "28.1%", "226.8", "36.9", "163"
   "59", "``g_group[7].u_group/u_count_gate.u_gate``", "8", "28.1%", "234.1", "38.5", "164"
   "58", "``g_group[5].u_group/u_count_gate.u_gate``", "8", "28.1%", "226.8", "37.6", "166"
   "57", "``u_end.u_delay_gate.u_gate``", "8", "28.1%", "226.8", "38.0", "168"
   "56", "``g_group[5].u_group/u_expiry_gate.u_gate``", "8", "27.9%", "226.8", "38.1", "168"
