Area budget
===========

On release 1.1's frozen outline the routed cells and macros of release 1.3
fill 53.89% of the block's core and 54.57% of the partition's, against
targets of 52% and 53% that the floorplan check holds within half a point.
This note measures what that area consists of, by level, by kind of cell
and by unit of the RTL, for release 1.2 and release 1.3 side by side, so
that the next release can choose what to take back. Nothing in the design,
the flow or the layouts was changed for it.

Inputs
------

.. list-table::
   :header-rows: 1

   * - release
     - build
     - partition (``dcol``)
     - top (``dcb``)
   * - 1.3
     - the build of commit ``a25e7ed``, the layouts of run R40
     - DEF ``045791f1...``, GDS ``65e15508...``
     - DEF ``0ced27af...``, GDS ``766302d2...``
   * - 1.2
     - the clean build of commit ``55a32fd``
     - release 1.1's, DEF ``978a9014...``, GDS ``8111826a...``
     - release 1.1's top with the ECO stage, DEF ``49b0595d...``, GDS
       ``bd21e383...``

Each level is read from its routed DEF, its synthesized netlist and the
partition's abstract, with cell sizes from the kit's LEF. Release 1.2's top
also reads the ECO stage's reference netlist, from which its new cells
came. The run was

.. code-block:: shell

   make area-budget AREA_BUILD_1_3=<release 1.3 build> AREA_BUILD_1_2=<release 1.2 build>

with both folders laid out as ``build/`` is. Without the two variables the
target reads release 1.3 from ``build/`` and builds release 1.2 from its
commit under ``build/release_1_2/tree``. That build was not run here.

Utilization
-----------

Utilization is measured as ``make dcol-check-floorplan-routed`` and ``make
dcb-check-floorplan`` measure it. The area counted is every placed cell
except fill, decap and antenna diodes, plus the macros. At the top each
partition counts by its own counted area, not by its outline. The core is
the bounding box of the rows and the macros, and at the top of the
partitions too, so it is 600.48 x 1,753.92 um (1,053,194 um2) for the
partition and 2,469.12 x 2,135.70 um (5,273,300 um2) for the block. One
point is 10,532 um2 of the partition's core and 52,733 um2 of the block's.
The budget sums its kinds by that rule and stops if the sum differs from
the floorplan check's own count by more than 0.5 um2. Both figures agree
with the check to the last digit.

.. csv-table:: Utilization
   :header-rows: 1

   "level", "core um2", "target", "counted um2 1.2", "1.2", "counted um2 1.3", "1.3", "points over the target, 1.3"
   "``dcol``", "1,053,194", "53%", "555,959", "52.79%", "574,735", "54.57%", "+1.57"
   "``dcb``", "5,273,300", "52%", "2,752,855", "52.20%", "2,841,833", "53.89%", "+1.89"

The partition's cell area in ``signoff/pending`` (row ``utilization``) is
this count less the two queue macros (192,533 um2). The budget gives
382,201.5 um2 for release 1.3 and 363,426.1 um2 for release 1.1's
partition, which release 1.2 holds, so both figures of the row (382,202 and
363,426 um2) are confirmed.

What the points consist of
--------------------------

Release 1.2's partition lay 0.21 points under its 53%. Release 1.3 adds
18,775 um2 to it, 1.78 points, so it ends 1.57 points over. Line by line:

* Clock tree, +6,632 um2 (+0.63). The gated trees of the 65 gates take
  4,044 um2 more of the tree builder's buffers than the 8 gates did, the
  balance chains in front of the taps and gating buffers and behind the
  gates grow from 53 to 300 cells (+2,375 um2, 16 of them delay cells),
  and the nine gating buffers add 212 um2.
* Logic, +4,551 um2 (+0.43). Release 1.3's RTL adds the gates' enables,
  which compare a register's input with its output where no load condition
  exists.
  The synthesized netlist grows from 17,471 cells (289,825 um2) to 17,950
  (296,477 um2), the gates and one flip-flop included.
* Hold buffers, +4,402 um2 (+0.42), from 173 to 671. The groups had none
  in release 1.2 and now hold 2,302 um2 of them. The column end's grow from
  573 to 1,319 um2 and the queue's from 1,526 to 2,798 um2.
* Clock gates, +1,758 um2 (+0.17), 57 more ``sg13g2_slgcp_1`` at 30.8 um2.
* Repair buffers and upsizing, +1,301 um2 (+0.12).
* Everything else (the new flip-flop, tie cells, port buffers, the scan
  enable tree) adds up to +132 um2 (+0.01).

Release 1.2's block lay 0.20 points over its 52%, 10,740 um2. Release 1.3
adds 88,978 um2 (1.69 points) and ends 1.89 points over:

* The four partitions, +75,102 um2 (+1.42), each as above: clock trees
  +0.50, logic +0.35, hold buffers +0.33, clock gates +0.13, repair +0.10.
* The top's repair buffers, +7,209 um2 (+0.14). Almost all of it is
  ``max_length`` buffers of design repair, from 467 to 916 cells (+5,748
  um2). The merge's grow from 588 to 4,425 um2, and by a look at their
  drivers most of these lie on the nets from the partitions' outputs.
* The top's scan enable and test mode trees, +4,217 um2 (+0.08). Their
  535 ``rebuffer`` cells stay, but were raised from the first to the fourth
  strength (3,565 to 7,083 um2), and design repair added 30 more
  ``load_slew`` buffers to them.
* The top's hold buffers, +1,738 um2 (+0.03), from 568 to 704, most of it
  in the output buffer (+1,415 um2).
* The top's upsizing, +963 um2 (+0.02). Repair shrank release 1.2's top by
  477 um2 net and grows release 1.3's by 486 um2.
* The top's logic, +494 um2 (+0.01). Release 1.3 synthesizes the latency
  cut with the rest, where release 1.2 added it as the ECO's 237 cells.
* The top's clock tree, -767 um2 (-0.01), with 71 balance cells where
  release 1.2 had 151.
* Release 1.1's port cells and pin wires cost +24 um2, for the three first
  cells that the top puts back (``scan_en_i_released``,
  ``scan_en_i_polarity`` and ``test_mode_i_released``). The 610 port
  buffers are release 1.1's in number and size, and the pin wires are
  wiring, which holds no cell area.

The pending row names the partition's gates, their gating and delay cells
and hold buffers, and the top's stronger scan enable trees. The budget
confirms these, and adds two that the row does not name: the partition's
enable logic (0.35 points at the block) and the top's ``max_length``
buffers (0.11 points).

To bring the partition inside its band (at most 53.5%) takes 11,276 um2
out of each partition. The block's band (at most 52.5%) needs 73,351 um2
less, of which that cut in each partition gives 45,104 um2, and 28,247 um2
must come from the top or from the partitions beyond it. Reaching the
targets themselves needs 16,542 um2 per partition and 99,718 um2 for the
block.

Kinds
-----

Every cell goes to one kind, by its master's class in the LEF and by the
name that the stage which added it gives it, as the scripts of
``flow/dcol``, ``flow/dcb``, ``flow/common`` and release 1.2's ECO stage
name them:

* fill, tap, decap and endcap by the LEF class (the kit has no tap or
  endcap cells, and the flow places no decap), antenna diodes
  (``sg13g2_antennanp``), macros and, at the top, the partitions.
* Tie cells, by master, wherever they came from.
* Port cells: ``input<N>`` and ``output<N>`` on a port's net, also where
  hold repair put a ``hold<N>`` in front of them (five in the partition),
  and at the top release 1.1's first cells ``<port>_released`` and
  ``<port>_polarity``. Release 1.1's other first cells (the clock trees'
  root buffers, the reset bypass muxes and the clock ports' diodes) keep
  their own kinds.
* Clock-tree buffers and delay cells: ``clk_core_*``, ``clk_bx_*`` and
  ``clk_ring_*`` from the clock tree stages (trunk, taps, gating buffers
  and balance chains), and ``clkbuf_*`` from the tree builder.
* Hold buffers: ``hold<N>``.
* Repair buffers: ``rebuffer``, ``fanout``, ``load_slew``, ``max_length``,
  ``split`` and ``wire`` with a number, and the ECO's ``eco_leaf_<N>``.
  Those on the buffer and inverter trees behind ``scan_en_i`` and
  ``test_mode_i`` make a kind of their own, the scan enable and test mode
  trees.
* Logic, flip-flops and clock gates: the cells of the synthesized netlist,
  found by name, with the ECO's ``eco_<N>`` (the reference netlist's
  ``_<N>_``) and the cones that setup repair rebuilt (``remap<N>``) as
  logic. A flip-flop counts whole, scan twin included.
* Repair upsizing: the growth of a synthesized cell over its synthesized
  master (over the scan twin for a flip-flop). The rest of its area stays
  in its kind. Growth on the scan enable and test mode trees counts with
  those trees.

A cell that no rule takes is listed as unclassified and the script fails.
It also fails if the kinds do not add up to the DEF's cell area. In both
releases no cell was unclassified.

Units
-----

Synthesis keeps each group's hierarchy and flattens the rest, so only the
groups' cells, the registers, the gates and the macros carry an RTL
instance in their names. A cell without one (flattened logic, repair and
hold buffers, tie cells, diodes) takes the unit of the named cells that its
outputs reach through other such cells. Where they lie in several units,
or the outputs reach only ports and partitions, it takes the unit of the
named cells that drive it, if that is one unit and among those reached,
and else goes to "shared". In release 1.3 this takes 27,261 um2 of the
partition's cells and 110,894 um2 of the top's to a unit, and leaves 1,738
and 3,877 um2 shared. ``dcol_arb`` holds no register, so its logic counts
with the groups and the column end that it feeds, and it shows no area of
its own. The clock trees, the ports and the scan enable and test mode trees
are rows of their own.

Checks
------

* The utilization of both releases equals the floorplan check's (table
  above), which the script also recomputes with the check's own code.
* ``make area-budget-fails`` renames the partition's hold buffers in a copy
  of its DEF. The script fails, with 670 ``strayN`` cells and the five port
  buffers behind them unclassified.
* The two sums were each seen to fail once, on a copy of the script that
  left the tie cells out of the count (570,852 against 574,735 um2) and on
  one that cut a cell's area by 1 um2.

Open
----

* Release 1.2 was measured on the clean build of its commit, not on a tree
  that ``make area-budget`` built. That build, which the target runs when
  ``AREA_BUILD_1_2`` is not given, was only planned with ``make -n``.
  Release 1.2's ECO stage copies the sources that ``git ls-files`` lists,
  which an archive cannot give, so the target passes the list from the
  commit. Without it the stage would copy ``design.json`` alone.
* A unit found by connection is an inference, exact only where the
  outputs reach one unit. The kinds do not depend on it.
* We did not trace why the partition's hold buffers grew, nor why the
  top's ``max_length`` buffers did.

Tables
------

The tables below are ``flow/area_budget.py report``'s output. Points are
hundredths of the level's core area.

.. csv-table:: The partition, one instance
   :header-rows: 1

   "kind", "cells 1.2", "um2 1.2", "cells 1.3", "um2 1.3", "change um2", "change, points of core"
   "logic", "13,311", "128,906", "13,632", "133,456", "+4,551", "+0.432"
   "flip-flops", "3,087", "196,037", "3,088", "196,104", "+67", "+0.006"
   "clock gates", "8", "247", "65", "2,005", "+1,758", "+0.167"
   "tie cells", "534", "3,876", "535", "3,883", "+7", "+0.001"
   "port cells", "342", "3,103", "339", "3,075", "-27", "-0.003"
   "clock-tree buffers and delay cells", "616", "9,818", "910", "16,449", "+6,632", "+0.630"
   "hold buffers", "173", "2,099", "671", "6,501", "+4,402", "+0.418"
   "scan enable and test mode trees", "532", "3,558", "547", "3,643", "+85", "+0.008"
   "repair buffers", "2,295", "15,573", "2,477", "16,834", "+1,261", "+0.120"
   "repair upsizing", "-", "210", "-", "250", "+40", "+0.004"
   "antenna diodes", "0", "0", "0", "0", "0", "(not counted)"
   "fill", "40,859", "451,094", "39,802", "432,319", "-18,775", "(not counted)"
   "tap", "0", "0", "0", "0", "0", "0"
   "decap", "0", "0", "0", "0", "0", "(not counted)"
   "endcap", "0", "0", "0", "0", "0", "0"
   "macros", "2", "192,533", "2", "192,533", "0", "0"
   "total", "61,759", "1,007,054", "62,068", "1,007,054", "0", ""

.. csv-table:: The top's own cells, partitions at their outline
   :header-rows: 1

   "kind", "cells 1.2", "um2 1.2", "cells 1.3", "um2 1.3", "change um2", "change, points of core"
   "logic", "8,405", "75,450", "8,472", "75,944", "+494", "+0.009"
   "flip-flops", "3,119", "198,069", "3,119", "198,069", "0", "0"
   "clock gates", "1", "31", "1", "31", "0", "0"
   "tie cells", "2,329", "16,903", "2,329", "16,903", "0", "0"
   "port cells", "610", "5,534", "613", "5,558", "+24", "0"
   "clock-tree buffers and delay cells", "838", "18,607", "711", "17,839", "-767", "-0.015"
   "hold buffers", "568", "5,777", "704", "7,515", "+1,738", "+0.033"
   "scan enable and test mode trees", "596", "4,035", "620", "8,252", "+4,217", "+0.080"
   "repair buffers", "2,515", "18,728", "3,029", "25,937", "+7,209", "+0.137"
   "repair upsizing", "-", "-477", "-", "486", "+963", "+0.018"
   "antenna diodes", "920", "5,008", "926", "5,040", "+33", "(not counted)"
   "fill", "26,468", "239,673", "25,310", "225,764", "-13,909", "(not counted)"
   "tap", "0", "0", "0", "0", "0", "0"
   "decap", "0", "0", "0", "0", "0", "(not counted)"
   "endcap", "0", "0", "0", "0", "0", "0"
   "macros", "2", "186,361", "2", "186,361", "0", "0"
   "partitions", "4", "4,298,575", "4", "4,298,575", "0", "(by contents)"
   "total", "46,375", "5,072,274", "45,840", "5,072,274", "0", ""

.. csv-table:: The block, with the four partitions' contents
   :header-rows: 1

   "kind", "cells 1.2", "um2 1.2", "cells 1.3", "um2 1.3", "change um2", "change, points of core"
   "logic", "61,649", "591,073", "63,000", "609,769", "+18,696", "+0.355"
   "flip-flops", "15,467", "982,216", "15,471", "982,485", "+269", "+0.005"
   "clock gates", "33", "1,018", "261", "8,050", "+7,033", "+0.133"
   "tie cells", "4,465", "32,405", "4,469", "32,434", "+29", "+0.001"
   "port cells", "1,978", "17,944", "1,969", "17,859", "-85", "-0.002"
   "clock-tree buffers and delay cells", "3,302", "57,878", "4,351", "83,637", "+25,759", "+0.488"
   "hold buffers", "1,260", "14,174", "3,388", "33,519", "+19,345", "+0.367"
   "scan enable and test mode trees", "2,724", "18,267", "2,808", "22,825", "+4,558", "+0.086"
   "repair buffers", "11,695", "81,020", "12,937", "93,273", "+12,253", "+0.232"
   "repair upsizing", "-", "365", "-", "1,488", "+1,123", "+0.021"
   "antenna diodes", "920", "5,008", "926", "5,040", "+33", "(not counted)"
   "fill", "189,904", "2,044,050", "184,518", "1,955,040", "-89,011", "(not counted)"
   "tap", "0", "0", "0", "0", "0", "0"
   "decap", "0", "0", "0", "0", "0", "(not counted)"
   "endcap", "0", "0", "0", "0", "0", "0"
   "macros", "10", "956,494", "10", "956,494", "0", "0"
   "total", "293,407", "4,801,913", "294,108", "4,801,913", "0", ""

.. csv-table:: The partition against its target
   :header-rows: 1

   "line", "um2", "points of core"
   "release 1.2 against the target", "-2,233", "-0.212"
   "logic", "+4,551", "+0.432"
   "flip-flops", "+67", "+0.006"
   "clock gates", "+1,758", "+0.167"
   "tie cells", "+7", "+0.001"
   "port cells", "-27", "-0.003"
   "clock-tree buffers and delay cells", "+6,632", "+0.630"
   "hold buffers", "+4,402", "+0.418"
   "scan enable and test mode trees", "+85", "+0.008"
   "repair buffers", "+1,261", "+0.120"
   "repair upsizing", "+40", "+0.004"
   "release 1.3 against the target", "+16,542", "+1.571"

.. csv-table:: The block against its target, each partition line 4 times
   :header-rows: 1

   "line", "um2", "points of core"
   "release 1.2 against the target", "+10,740", "+0.204"
   "partitions: logic", "+18,202", "+0.345"
   "partitions: flip-flops", "+269", "+0.005"
   "partitions: clock gates", "+7,033", "+0.133"
   "partitions: tie cells", "+29", "+0.001"
   "partitions: port cells", "-109", "-0.002"
   "partitions: clock-tree buffers and delay cells", "+26,527", "+0.503"
   "partitions: hold buffers", "+17,607", "+0.334"
   "partitions: scan enable and test mode trees", "+341", "+0.006"
   "partitions: repair buffers", "+5,044", "+0.096"
   "partitions: repair upsizing", "+160", "+0.003"
   "top: logic", "+494", "+0.009"
   "top: port cells", "+24", "0"
   "top: clock-tree buffers and delay cells", "-767", "-0.015"
   "top: hold buffers", "+1,738", "+0.033"
   "top: scan enable and test mode trees", "+4,217", "+0.080"
   "top: repair buffers", "+7,209", "+0.137"
   "top: repair upsizing", "+963", "+0.018"
   "release 1.3 against the target", "+99,718", "+1.891"

.. csv-table:: The partition's units (um2, macros aside)
   :header-rows: 1

   "unit", "um2 1.2", "um2 1.3", "change", "of which logic", "of which flip-flops", "of which clock gates", "of which hold", "of which repair", "of which diodes"
   "``g_group[0]``", "38,404", "39,483", "+1,080", "+622", "+2", "+185", "+174", "+96", "0"
   "``g_group[1]``", "38,369", "39,411", "+1,041", "+461", "0", "+185", "+225", "+171", "0"
   "``g_group[2]``", "38,291", "39,429", "+1,138", "+497", "0", "+185", "+341", "+114", "0"
   "``g_group[3]``", "38,142", "39,289", "+1,147", "+559", "0", "+185", "+160", "+243", "0"
   "``g_group[4]``", "38,141", "39,322", "+1,181", "+515", "0", "+185", "+312", "+169", "0"
   "``g_group[5]``", "38,235", "39,434", "+1,199", "+524", "0", "+185", "+312", "+178", "0"
   "``g_group[6]``", "38,340", "39,365", "+1,025", "+477", "0", "+185", "+152", "+210", "0"
   "``g_group[7]``", "38,237", "39,795", "+1,559", "+488", "0", "+185", "+626", "+254", "0"
   "``u_end``", "11,413", "12,496", "+1,083", "+347", "+2", "+216", "+746", "-227", "0"
   "``u_queue``", "27,679", "29,277", "+1,598", "+65", "+64", "+62", "+1,272", "+129", "0"
   "shared", "1,698", "1,738", "+40", "-5", "0", "0", "+82", "-36", "0"
   "clock trees", "9,818", "16,449", "+6,632", "0", "0", "0", "0", "0", "0"
   "scan enable and test mode trees", "3,558", "3,638", "+80", "0", "0", "0", "0", "0", "0"
   "ports", "3,103", "3,075", "-27", "0", "0", "0", "0", "0", "0"

.. csv-table:: The top's units (um2, macros aside)
   :header-rows: 1

   "unit", "um2 1.2", "um2 1.3", "change", "of which logic", "of which flip-flops", "of which clock gates", "of which hold", "of which repair", "of which diodes"
   "``u_rst_sync``", "1,266", "1,288", "+22", "0", "0", "0", "-13", "+29", "+5"
   "``u_bx_counter``", "1,297", "1,294", "-4", "0", "0", "0", "0", "-4", "0"
   "``u_bx_track``", "2,330", "2,736", "+406", "-5", "0", "0", "-7", "+370", "+49"
   "``u_trig_capture``", "2,524", "2,567", "+44", "+4", "0", "0", "0", "+40", "0"
   "``u_trig_fifo``", "51,723", "51,955", "+232", "+54", "0", "0", "-36", "+230", "-16"
   "``u_trig_ctrl``", "10,338", "10,705", "+367", "+20", "0", "0", "+25", "+256", "+65"
   "``u_evt_merge``", "48,016", "54,855", "+6,838", "+1,134", "0", "0", "-40", "+5,891", "-147"
   "``u_evt_format``", "37,101", "35,386", "-1,715", "-735", "0", "0", "+145", "-1,136", "+11"
   "``u_out_buf``", "76,548", "79,444", "+2,896", "-132", "0", "0", "+1,415", "+1,640", "-27"
   "``u_cfg_ring``", "48,053", "48,029", "-24", "+16", "0", "0", "+15", "-54", "0"
   "``u_cfg_active``", "37,052", "37,789", "+737", "0", "0", "0", "+234", "+405", "+98"
   "shared", "3,241", "3,877", "+637", "+138", "0", "0", "0", "+504", "-5"
   "clock trees", "18,607", "17,839", "-767", "0", "0", "0", "0", "0", "0"
   "scan enable and test mode trees", "4,035", "8,252", "+4,217", "0", "0", "0", "0", "0", "0"
   "ports", "5,534", "5,558", "+24", "0", "0", "0", "0", "0", "0"

.. csv-table:: The partition's cells added in layout, by the name that their stage gives
   :header-rows: 1

   "kind", "name", "cells 1.2", "um2 1.2", "cells 1.3", "um2 1.3", "change"
   "logic", "``remap``", "32", "361", "20", "181", "-180"
   "port cells", "``input``", "288", "2,613", "285", "2,586", "-27"
   "port cells", "``output``", "54", "490", "54", "490", "0"
   "clock-tree buffers and delay cells", "``clk_core_branch``", "4", "181", "4", "181", "0"
   "clock-tree buffers and delay cells", "``clk_core_delay``", "53", "570", "300", "2,945", "+2,375"
   "clock-tree buffers and delay cells", "``clk_core_gates``", "0", "0", "9", "212", "+212"
   "clock-tree buffers and delay cells", "``clk_core_root``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_south``", "2", "47", "2", "47", "0"
   "clock-tree buffers and delay cells", "``clk_core_tap``", "8", "189", "8", "189", "0"
   "clock-tree buffers and delay cells", "``clkbuf``", "548", "8,785", "586", "12,830", "+4,044"
   "hold buffers", "``hold``", "173", "2,099", "671", "6,501", "+4,402"
   "scan enable and test mode trees", "``rebuffer``", "532", "3,558", "547", "3,638", "+80"
   "repair buffers", "``fanout``", "169", "1,228", "182", "1,323", "+94"
   "repair buffers", "``load_slew``", "41", "406", "41", "550", "+143"
   "repair buffers", "``rebuffer``", "2,085", "13,938", "2,254", "14,962", "+1,023"

.. csv-table:: The top's cells added in layout, by the name that their stage gives
   :header-rows: 1

   "kind", "name", "cells 1.2", "um2 1.2", "cells 1.3", "um2 1.3", "change"
   "logic", "``eco``", "237", "2,068", "0", "0", "-2,068"
   "logic", "``remap``", "188", "1,856", "0", "0", "-1,856"
   "port cells", "``<port>_polarity``", "0", "0", "1", "11", "+11"
   "port cells", "``<port>_released``", "0", "0", "2", "13", "+13"
   "port cells", "``input``", "531", "4,817", "531", "4,817", "0"
   "port cells", "``output``", "79", "717", "79", "717", "0"
   "clock-tree buffers and delay cells", "``clk_core_dcol``", "4", "58", "4", "58", "0"
   "clock-tree buffers and delay cells", "``clk_core_delay``", "151", "1,450", "71", "858", "-591"
   "clock-tree buffers and delay cells", "``clk_core_east``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_east_partitions``", "0", "0", "1", "45", "+45"
   "clock-tree buffers and delay cells", "``clk_core_root``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_sram``", "2", "29", "2", "29", "0"
   "clock-tree buffers and delay cells", "``clk_core_tap``", "8", "189", "8", "189", "0"
   "clock-tree buffers and delay cells", "``clk_core_west``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_west_partitions``", "0", "0", "1", "45", "+45"
   "clock-tree buffers and delay cells", "``clkbuf``", "670", "16,745", "621", "16,478", "-267"
   "hold buffers", "``hold``", "568", "5,777", "704", "7,515", "+1,738"
   "scan enable and test mode trees", "``fanout``", "19", "138", "14", "203", "+65"
   "scan enable and test mode trees", "``load_slew``", "38", "310", "68", "922", "+611"
   "scan enable and test mode trees", "``max_length``", "3", "22", "3", "44", "+22"
   "scan enable and test mode trees", "``rebuffer``", "536", "3,565", "535", "7,083", "+3,518"
   "repair buffers", "``eco_leaf``", "35", "394", "0", "0", "-394"
   "repair buffers", "``fanout``", "129", "980", "181", "1,577", "+597"
   "repair buffers", "``load_slew``", "103", "938", "130", "1,132", "+194"
   "repair buffers", "``max_length``", "467", "3,888", "916", "9,636", "+5,748"
   "repair buffers", "``rebuffer``", "1,781", "12,528", "1,802", "13,592", "+1,063"

.. csv-table:: The partition's hold and repair buffers by unit and name, changes of 200 um2 and more
   :header-rows: 1

   "unit", "name", "um2 1.2", "um2 1.3", "change"
   "``u_queue``", "``hold``", "1,526", "2,798", "+1,272"
   "``u_end``", "``hold``", "573", "1,319", "+746"
   "``g_group[7]``", "``hold``", "0", "626", "+626"
   "``g_group[2]``", "``hold``", "0", "341", "+341"
   "``g_group[4]``", "``hold``", "0", "312", "+312"
   "``g_group[5]``", "``hold``", "0", "312", "+312"
   "``u_end``", "``rebuffer``", "797", "557", "-240"
   "``g_group[7]``", "``rebuffer``", "1,274", "1,504", "+230"
   "``g_group[3]``", "``rebuffer``", "1,281", "1,510", "+229"
   "``g_group[1]``", "``hold``", "0", "225", "+225"
   "``g_group[6]``", "``rebuffer``", "1,354", "1,575", "+221"

.. csv-table:: The top's hold and repair buffers by unit and name, changes of 200 um2 and more
   :header-rows: 1

   "unit", "name", "um2 1.2", "um2 1.3", "change"
   "``u_evt_merge``", "``max_length``", "588", "4,425", "+3,837"
   "``u_out_buf``", "``hold``", "4,521", "5,937", "+1,415"
   "``u_evt_format``", "``rebuffer``", "2,034", "1,187", "-847"
   "``u_evt_merge``", "``rebuffer``", "1,843", "2,662", "+818"
   "``u_out_buf``", "``max_length``", "2,255", "2,985", "+729"
   "``u_out_buf``", "``rebuffer``", "3,065", "3,656", "+591"
   "``u_evt_format``", "``eco_leaf``", "372", "0", "-372"
   "``u_bx_track``", "``max_length``", "98", "414", "+316"
   "``u_trig_ctrl``", "``max_length``", "381", "653", "+272"
   "``u_cfg_active``", "``rebuffer``", "644", "907", "+263"
   "shared", "``max_length``", "214", "461", "+247"
   "``u_cfg_active``", "``hold``", "145", "379", "+234"
   "``u_evt_merge``", "``fanout``", "283", "499", "+216"
   "``u_evt_format``", "``max_length``", "51", "256", "+205"

.. csv-table:: Synthesis, sizing and the units' sources
   :header-rows: 1

   "release", "level", "synthesized cells", "synthesized um2", "taken out", "um2 taken out", "resized", "um2 grown", "um2 shrunk", "unit by name um2", "unit by connection um2", "shared um2"
   "1.2", "``dcol``", "17,471", "289,825", "1,097", "9,805", "170", "+230", "-20", "323,547", "21,702", "1,698"
   "1.2", "``dcb``", "12,340", "235,186", "1,240", "10,834", "474", "+590", "-1,067", "215,084", "101,164", "3,241"
   "1.3", "``dcol``", "17,950", "296,477", "1,185", "9,916", "203", "+269", "-13", "330,039", "27,261", "1,738"
   "1.3", "``dcb``", "12,566", "236,904", "974", "8,134", "442", "+949", "-463", "215,153", "110,894", "3,877"
