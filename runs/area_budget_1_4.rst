Area budget, release 1.4
========================

Release 1.4's routed layouts (partition L6, top L11) beside release 1.3.1's
(L5, runs R41 and R42), by level, kind and unit, measured as
``runs/area_budget.rst`` describes. The tables below are the output of

.. code-block:: shell

   make area-budget-1-4 AREA_BUILD_1_3_1=<release 1.3.1 build>

with release 1.3.1's build folder kept from runs R41 to R44. Without the
variable the target builds release 1.3.1 from its commit (``6513df8``)
under ``build/release_1_3_1/tree``; that build was not run here. Every cell
of both releases was classified, and both utilizations equal the floorplan
check's.

Where the area went, per partition: hold buffers -4,353 um2 (556 to 99
cells), logic -4,086 um2 (the 17 compares and the control and stamp gates'
compares, and power recovery), clock trees -3,908 um2 (shorter chains and
no ``sg13g2_buf_16``), repair buffers -599 um2 and the nine gates -278 um2.
At the top: repair buffers -8,644 um2 (the ``max_length`` cells), clock trees
-5,628 um2, hold buffers -3,979 um2 and the scan enable trees -3,685 um2,
against +1,116 um2 of upsizing. The block's four partitions give -52,676
um2 and the top's own cells -21,424 um2.

.. csv-table:: Utilization as the floorplan check measures it
   :header-rows: 1

   "level", "core um2", "target", "counted um2 1.3.1", "1.3.1", "counted um2 1.4", "1.4", "points over the target, 1.4"
   "``dcol``", "1,053,194", "53%", "575,103", "54.61%", "561,934", "53.36%", "+0.36"
   "``dcb``", "5,273,300", "52%", "2,839,050", "53.84%", "2,764,950", "52.43%", "+0.43"

.. csv-table:: The partition, one instance
   :header-rows: 1

   "kind", "cells 1.3.1", "um2 1.3.1", "cells 1.4", "um2 1.4", "change um2", "change, points of core"
   "logic", "13,633", "133,364", "13,433", "129,278", "-4,086", "-0.388"
   "flip-flops", "3,089", "196,166", "3,089", "196,166", "0", "0"
   "clock gates", "65", "2,005", "56", "1,727", "-278", "-0.026"
   "tie cells", "535", "3,883", "535", "3,883", "0", "0"
   "port cells", "337", "3,057", "336", "3,048", "-9", "-0.001"
   "clock-tree buffers and delay cells", "872", "15,949", "749", "12,040", "-3,908", "-0.371"
   "hold buffers", "556", "5,547", "99", "1,194", "-4,353", "-0.413"
   "scan enable and test mode trees", "546", "3,647", "563", "3,792", "+145", "+0.014"
   "repair buffers", "2,609", "18,567", "2,571", "17,968", "-599", "-0.057"
   "repair upsizing", "-", "386", "-", "305", "-82", "-0.008"
   "antenna diodes", "0", "0", "0", "0", "0", "(not counted)"
   "fill", "39,781", "431,951", "40,760", "445,119", "+13,169", "(not counted)"
   "tap", "0", "0", "0", "0", "0", "0"
   "decap", "0", "0", "0", "0", "0", "(not counted)"
   "endcap", "0", "0", "0", "0", "0", "0"
   "macros", "2", "192,533", "2", "192,533", "0", "0"
   "total", "62,025", "1,007,054", "62,193", "1,007,054", "0", ""

.. csv-table:: The top's own cells, partitions at their outline
   :header-rows: 1

   "kind", "cells 1.3.1", "um2 1.3.1", "cells 1.4", "um2 1.4", "change um2", "change, points of core"
   "logic", "8,470", "75,965", "8,415", "75,361", "-604", "-0.011"
   "flip-flops", "3,119", "198,069", "3,119", "198,069", "0", "0"
   "clock gates", "1", "31", "1", "31", "0", "0"
   "tie cells", "2,329", "16,903", "2,329", "16,903", "0", "0"
   "port cells", "613", "5,558", "613", "5,558", "0", "0"
   "clock-tree buffers and delay cells", "720", "17,037", "669", "11,409", "-5,628", "-0.107"
   "hold buffers", "681", "6,984", "245", "3,005", "-3,979", "-0.075"
   "scan enable and test mode trees", "605", "8,031", "630", "4,345", "-3,685", "-0.070"
   "repair buffers", "3,064", "24,077", "2,021", "15,433", "-8,644", "-0.164"
   "repair upsizing", "-", "-377", "-", "738", "+1,116", "+0.021"
   "antenna diodes", "925", "5,035", "1,029", "5,601", "+566", "(not counted)"
   "fill", "25,711", "230,026", "26,972", "250,884", "+20,858", "(not counted)"
   "tap", "0", "0", "0", "0", "0", "0"
   "decap", "0", "0", "0", "0", "0", "(not counted)"
   "endcap", "0", "0", "0", "0", "0", "0"
   "macros", "2", "186,361", "2", "186,361", "0", "0"
   "partitions", "4", "4,298,575", "4", "4,298,575", "0", "(by contents)"
   "total", "46,244", "5,072,274", "46,049", "5,072,274", "0", ""

.. csv-table:: The block, with the four partitions' contents
   :header-rows: 1

   "kind", "cells 1.3.1", "um2 1.3.1", "cells 1.4", "um2 1.4", "change um2", "change, points of core"
   "logic", "63,002", "609,421", "62,147", "592,472", "-16,948", "-0.321"
   "flip-flops", "15,475", "982,732", "15,475", "982,732", "0", "0"
   "clock gates", "261", "8,050", "225", "6,940", "-1,110", "-0.021"
   "tie cells", "4,469", "32,434", "4,469", "32,434", "0", "0"
   "port cells", "1,961", "17,787", "1,957", "17,750", "-36", "-0.001"
   "clock-tree buffers and delay cells", "4,208", "80,832", "3,665", "59,570", "-21,261", "-0.403"
   "hold buffers", "2,905", "29,170", "641", "7,780", "-21,390", "-0.406"
   "scan enable and test mode trees", "2,789", "22,618", "2,882", "19,514", "-3,104", "-0.059"
   "repair buffers", "13,500", "98,344", "12,305", "87,305", "-11,039", "-0.209"
   "repair upsizing", "-", "1,168", "-", "1,958", "+789", "+0.015"
   "antenna diodes", "925", "5,035", "1,029", "5,601", "+566", "(not counted)"
   "fill", "184,835", "1,957,828", "190,012", "2,031,362", "+73,534", "(not counted)"
   "tap", "0", "0", "0", "0", "0", "0"
   "decap", "0", "0", "0", "0", "0", "(not counted)"
   "endcap", "0", "0", "0", "0", "0", "0"
   "macros", "10", "956,494", "10", "956,494", "0", "0"
   "total", "294,340", "4,801,913", "294,817", "4,801,913", "0", ""

.. csv-table:: The partition against its target
   :header-rows: 1

   "line", "um2", "points of core"
   "release 1.3.1 against the target", "+16,910", "+1.606"
   "logic", "-4,086", "-0.388"
   "clock gates", "-278", "-0.026"
   "port cells", "-9", "-0.001"
   "clock-tree buffers and delay cells", "-3,908", "-0.371"
   "hold buffers", "-4,353", "-0.413"
   "scan enable and test mode trees", "+145", "+0.014"
   "repair buffers", "-599", "-0.057"
   "repair upsizing", "-82", "-0.008"
   "release 1.4 against the target", "+3,741", "+0.355"

.. csv-table:: The block against its target, each partition line 4 times
   :header-rows: 1

   "line", "um2", "points of core"
   "release 1.3.1 against the target", "+96,934", "+1.838"
   "partitions: logic", "-16,344", "-0.310"
   "partitions: clock gates", "-1,110", "-0.021"
   "partitions: port cells", "-36", "-0.001"
   "partitions: clock-tree buffers and delay cells", "-15,633", "-0.296"
   "partitions: hold buffers", "-17,411", "-0.330"
   "partitions: scan enable and test mode trees", "+581", "+0.011"
   "partitions: repair buffers", "-2,395", "-0.045"
   "partitions: repair upsizing", "-327", "-0.006"
   "top: logic", "-604", "-0.011"
   "top: clock-tree buffers and delay cells", "-5,628", "-0.107"
   "top: hold buffers", "-3,979", "-0.075"
   "top: scan enable and test mode trees", "-3,685", "-0.070"
   "top: repair buffers", "-8,644", "-0.164"
   "top: repair upsizing", "+1,116", "+0.021"
   "release 1.4 against the target", "+22,834", "+0.433"

.. csv-table:: The partition's units (um2, macros aside)
   :header-rows: 1

   "unit", "um2 1.3.1", "um2 1.4", "change", "of which logic", "of which flip-flops", "of which clock gates", "of which hold", "of which repair", "of which diodes"
   "``g_group[0]``", "39,405", "38,768", "-637", "-521", "+2", "-31", "-51", "-36", "0"
   "``g_group[1]``", "39,581", "38,656", "-925", "-443", "0", "-31", "-131", "-321", "0"
   "``g_group[2]``", "39,759", "38,790", "-969", "-475", "0", "-31", "-316", "-147", "0"
   "``g_group[3]``", "39,739", "38,772", "-967", "-572", "0", "-31", "-334", "-31", "0"
   "``g_group[4]``", "39,436", "38,712", "-724", "-379", "0", "-31", "-123", "-191", "0"
   "``g_group[5]``", "39,416", "38,636", "-780", "-318", "0", "-31", "-261", "-171", "0"
   "``g_group[6]``", "39,209", "38,601", "-608", "-495", "0", "-31", "-58", "-24", "0"
   "``g_group[7]``", "39,452", "38,601", "-851", "-452", "0", "-31", "-363", "-5", "0"
   "``u_end``", "12,975", "11,658", "-1,317", "-272", "-2", "-31", "-1,061", "+49", "0"
   "``u_queue``", "28,648", "27,062", "-1,586", "-161", "0", "0", "-1,553", "+129", "0"
   "shared", "2,297", "2,264", "-33", "+2", "0", "0", "-102", "+67", "0"
   "clock trees", "15,949", "12,040", "-3,908", "0", "0", "0", "0", "0", "0"
   "scan enable and test mode trees", "3,647", "3,792", "+145", "0", "0", "0", "0", "0", "0"
   "ports", "3,057", "3,048", "-9", "0", "0", "0", "0", "0", "0"

.. csv-table:: The top's units (um2, macros aside)
   :header-rows: 1

   "unit", "um2 1.3.1", "um2 1.4", "change", "of which logic", "of which flip-flops", "of which clock gates", "of which hold", "of which repair", "of which diodes"
   "``u_rst_sync``", "1,301", "1,196", "-105", "0", "0", "0", "-58", "-36", "-11"
   "``u_bx_counter``", "1,297", "1,279", "-18", "+5", "0", "0", "0", "-24", "0"
   "``u_bx_track``", "2,549", "2,103", "-446", "0", "0", "0", "-29", "-298", "-120"
   "``u_trig_capture``", "2,549", "2,591", "+42", "+22", "0", "0", "0", "+20", "0"
   "``u_trig_fifo``", "52,044", "51,627", "-417", "-64", "0", "0", "-7", "-325", "-22"
   "``u_trig_ctrl``", "10,467", "10,271", "-196", "+16", "0", "0", "-225", "-221", "+234"
   "``u_evt_merge``", "52,307", "48,092", "-4,215", "-624", "0", "0", "-334", "-3,491", "+234"
   "``u_evt_format``", "35,317", "34,486", "-831", "+16", "0", "0", "-363", "-506", "+22"
   "``u_out_buf``", "78,692", "74,067", "-4,625", "+103", "0", "0", "-2,749", "-2,007", "+27"
   "``u_cfg_ring``", "48,120", "47,884", "-236", "+5", "0", "0", "-7", "-234", "0"
   "``u_cfg_active``", "38,104", "37,847", "-258", "0", "0", "0", "-287", "-25", "+54"
   "shared", "3,937", "3,698", "-240", "-85", "0", "0", "+80", "-381", "+147"
   "clock trees", "17,037", "11,409", "-5,628", "0", "0", "0", "0", "0", "0"
   "scan enable and test mode trees", "8,031", "4,345", "-3,685", "0", "0", "0", "0", "0", "0"
   "ports", "5,558", "5,558", "0", "0", "0", "0", "0", "0", "0"

.. csv-table:: The partition's cells added in layout, by the name that their stage gives
   :header-rows: 1

   "kind", "name", "cells 1.3.1", "um2 1.3.1", "cells 1.4", "um2 1.4", "change"
   "logic", "``remap``", "0", "0", "59", "593", "+593"
   "port cells", "``input``", "283", "2,567", "282", "2,558", "-9"
   "port cells", "``output``", "54", "490", "54", "490", "0"
   "clock-tree buffers and delay cells", "``clk_core_branch``", "4", "181", "4", "181", "0"
   "clock-tree buffers and delay cells", "``clk_core_delay``", "291", "2,912", "208", "2,034", "-878"
   "clock-tree buffers and delay cells", "``clk_core_gates``", "9", "212", "9", "212", "0"
   "clock-tree buffers and delay cells", "``clk_core_root``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_south``", "2", "47", "2", "47", "0"
   "clock-tree buffers and delay cells", "``clk_core_sram``", "0", "0", "1", "15", "+15"
   "clock-tree buffers and delay cells", "``clk_core_tap``", "8", "189", "8", "189", "0"
   "clock-tree buffers and delay cells", "``clkbuf``", "557", "12,362", "516", "9,317", "-3,045"
   "hold buffers", "``hold``", "556", "5,547", "99", "1,194", "-4,353"
   "scan enable and test mode trees", "``load_slew``", "1", "9", "0", "0", "-9"
   "scan enable and test mode trees", "``rebuffer``", "545", "3,638", "563", "3,792", "+154"
   "repair buffers", "``fanout``", "186", "1,384", "218", "1,584", "+200"
   "repair buffers", "``load_slew``", "30", "379", "15", "192", "-187"
   "repair buffers", "``rebuffer``", "2,393", "16,803", "2,338", "16,192", "-611"

.. csv-table:: The top's cells added in layout, by the name that their stage gives
   :header-rows: 1

   "kind", "name", "cells 1.3.1", "um2 1.3.1", "cells 1.4", "um2 1.4", "change"
   "logic", "``remap``", "0", "0", "143", "1,355", "+1,355"
   "port cells", "``<port>_polarity``", "1", "11", "1", "11", "0"
   "port cells", "``<port>_released``", "2", "13", "2", "13", "0"
   "port cells", "``input``", "531", "4,817", "531", "4,817", "0"
   "port cells", "``output``", "79", "717", "79", "717", "0"
   "clock-tree buffers and delay cells", "``clk_core_dcol``", "4", "58", "4", "58", "0"
   "clock-tree buffers and delay cells", "``clk_core_delay``", "64", "784", "65", "699", "-85"
   "clock-tree buffers and delay cells", "``clk_core_east``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_east_partitions``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_root``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_sram``", "2", "29", "2", "29", "0"
   "clock-tree buffers and delay cells", "``clk_core_tap``", "8", "189", "8", "189", "0"
   "clock-tree buffers and delay cells", "``clk_core_west``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clk_core_west_partitions``", "1", "45", "1", "45", "0"
   "clock-tree buffers and delay cells", "``clkbuf``", "637", "15,751", "585", "10,208", "-5,543"
   "hold buffers", "``hold``", "681", "6,984", "245", "3,005", "-3,979"
   "scan enable and test mode trees", "``fanout``", "30", "435", "12", "87", "-348"
   "scan enable and test mode trees", "``load_slew``", "43", "552", "82", "657", "+105"
   "scan enable and test mode trees", "``max_length``", "3", "44", "4", "29", "-15"
   "scan enable and test mode trees", "``rebuffer``", "529", "7,000", "532", "3,573", "-3,427"
   "repair buffers", "``fanout``", "189", "1,415", "156", "1,139", "-276"
   "repair buffers", "``load_slew``", "83", "740", "89", "927", "+187"
   "repair buffers", "``max_length``", "956", "8,638", "20", "252", "-8,386"
   "repair buffers", "``rebuffer``", "1,836", "13,283", "1,756", "13,114", "-169"

.. csv-table:: The partition's hold and repair buffers by unit and name, changes of 200 um2 and more
   :header-rows: 1

   "unit", "name", "um2 1.3.1", "um2 1.4", "change"
   "``u_queue``", "``hold``", "2,266", "713", "-1,553"
   "``u_end``", "``hold``", "1,528", "466", "-1,061"
   "``g_group[7]``", "``hold``", "363", "0", "-363"
   "``g_group[3]``", "``hold``", "334", "0", "-334"
   "``g_group[2]``", "``hold``", "316", "0", "-316"
   "``g_group[5]``", "``hold``", "276", "15", "-261"
   "``g_group[5]``", "``rebuffer``", "1,573", "1,315", "-258"
   "``g_group[1]``", "``rebuffer``", "1,716", "1,470", "-247"

.. csv-table:: The top's hold and repair buffers by unit and name, changes of 200 um2 and more
   :header-rows: 1

   "unit", "name", "um2 1.3.1", "um2 1.4", "change"
   "``u_evt_merge``", "``max_length``", "3,476", "163", "-3,313"
   "``u_out_buf``", "``max_length``", "3,159", "71", "-3,088"
   "``u_out_buf``", "``hold``", "5,434", "2,685", "-2,749"
   "``u_trig_ctrl``", "``max_length``", "553", "0", "-553"
   "shared", "``max_length``", "477", "0", "-477"
   "``u_evt_format``", "``hold``", "370", "7", "-363"
   "``u_evt_merge``", "``hold``", "356", "22", "-334"
   "``u_trig_ctrl``", "``rebuffer``", "548", "862", "+314"
   "``u_cfg_active``", "``hold``", "475", "189", "-287"
   "``u_cfg_ring``", "``max_length``", "279", "0", "-279"
   "``u_evt_format``", "``max_length``", "269", "0", "-269"
   "``u_bx_track``", "``max_length``", "256", "0", "-256"
   "``u_trig_fifo``", "``rebuffer``", "1,805", "1,549", "-256"
   "``u_evt_format``", "``rebuffer``", "1,236", "1,002", "-234"
   "``u_trig_ctrl``", "``hold``", "225", "0", "-225"

.. csv-table:: Synthesis, sizing and the units' sources
   :header-rows: 1

   "release", "level", "synthesized cells", "synthesized um2", "taken out", "um2 taken out", "resized", "um2 grown", "um2 shrunk", "unit by name um2", "unit by connection um2", "shared um2"
   "1.3.1", "``dcol``", "17,952", "296,292", "1,165", "9,595", "196", "+399", "-13", "330,852", "26,768", "2,297"
   "1.3.1", "``dcb``", "12,566", "236,904", "976", "8,112", "440", "+557", "-934", "215,090", "107,659", "3,937"
   "1.4", "``dcol``", "17,700", "291,906", "1,181", "10,166", "180", "+327", "-22", "326,294", "21,961", "2,264"
   "1.4", "``dcb``", "12,566", "236,904", "1,174", "10,072", "516", "+1,671", "-933", "215,186", "96,258", "3,698"
