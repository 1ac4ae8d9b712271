Power budget
============

The budget is read from the sign-off command's power check, on the bench's
``workload`` run at the signed-off period, at the typical corner, with the
final netlists and their extracted parasitics. ``flow/power_budget.py``
(``make power-budget``) sums ``power/instances.tsv`` by unit, traces every
flip-flop's clock back through buffers and gates to its port, reads each
clock gate's open share and each SRAM port's accesses from the run's
activity, and reads the macros' access energies from the kit's typical
Liberty. Two more runs of the power check alone, with the same workload's
activity taken in a window, split a burst from idle time: the second burst
from its first hit at 3,247 ns to the end of its drain at 4,900 ns, and the
idle time from 16,000 to 18,800 ns, after the last event and before the
closing reset. The tables below are that script's output.

Release 1.2
-----------

The partition's figures come from its last whole run in the working build
(layout GDS ``8111826a...``, release 1.1's partition), the top's from run
R24 (``signoff/dcb_eco.toml --release``, commit ``55a32fd``). The window runs
W1 to W4 are ``--only power`` runs of those builds.

What the budget shows, in order of size:

* Clock power dominates. A scan flip-flop clocked every core cycle costs 5.5
  to 5.9 uW at typical, and one behind a closed gate under 1 uW. In each
  partition 1,039 of 3,087 flip-flops (33.7%) are behind no gate; in the top
  1,464 of 1,988 on ``clk_core`` (73.6%), and every flip-flop on ``clk_bx``
  and ``clk_ring``.
* The partition's synchronisers (1.51 mW) and edge flip-flops (0.75 mW) are
  clocked every cycle. The synchronisers must be. The edge flip-flops change
  only when a discriminator does.
* The groups' broadcast copies (240 flip-flops, 1.30 mW) are clocked every
  cycle, while the timestamps that they copy change once a crossing.
* The slot timestamps (1,024 flip-flops behind the slot gates, 0.93 mW)
  load only when their cell takes a hit, but see every edge of the slot
  gate, which is open 16.7% of the time on average (8.2 to 25.3%).
* The top's register FIFOs (merge items, headers and the output read
  queue, 600 flip-flops) and the output buffer's wide registers are clocked
  every cycle and load rarely. The top uses 16.8 mW between bursts against
  17.9 mW in a burst; a partition 10.1 mW against 14.4 mW.
* The SRAM macros are small in the command's figures (0.15 mW per
  partition, 0.21 mW for the output buffer). Each queue bank writes and reads
  in 8.0% of cycles each, never enabled without an access; at the Liberty
  energies that is 0.66 mW a bank, 5.2 mW for the eight, against 0.59 mW in
  the command's figures, because the activity takes the macro enable and the
  write or read enable as independent when it weighs the access conditions.
  The output buffer's macros are not accessed on the workload.
* The clock trees take 4.22 mW in each partition and 6.71 mW in the top.

dcol, release 1.2
~~~~~~~~~~~~~~~~~

The sign-off command's figures (mW unless named):

.. list-table::
   :header-rows: 1

   * - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - workload ns
     - energy nJ
   * - 12.70
     - 10.14
     - 2.55
     - 0.005
     - 4.27
     - 7.68
     - 0.60
     - 0.15
     - 19479
     - 247.3

Lines by unit, from the run's instance table (mW):

.. list-table::
   :header-rows: 1

   * - line
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - cells: synchronisers
     - 256
     - 1.506
     - 0.001
     - 0.0002
     - 1.508
     - 11.9%
   * - cells: edge flops
     - 128
     - 0.751
     - 0.000
     - 0.0001
     - 0.751
     - 5.9%
   * - cells: slot timestamps
     - 1024
     - 0.929
     - 0.002
     - 0.0007
     - 0.931
     - 7.3%
   * - cells: slot state and ToT
     - 1024
     - 0.986
     - 0.005
     - 0.0007
     - 0.992
     - 7.8%
   * - groups: clock gates
     - 8
     - 0.022
     - 0.004
     - 0.0000
     - 0.026
     - 0.2%
   * - groups: broadcast copies
     - 240
     - 1.250
     - 0.047
     - 0.0002
     - 1.298
     - 10.2%
   * - groups: cell and drain logic
     - 13010
     - 0.559
     - 0.124
     - 0.0016
     - 0.685
     - 5.4%
   * - column end
     - 114
     - 0.637
     - 0.003
     - 0.0001
     - 0.640
     - 5.0%
   * - queue macros
     - 2
     - 0.147
     - 0.001
     - 0.0003
     - 0.148
     - 1.2%
   * - queue
     - 747
     - 1.081
     - 0.014
     - 0.0002
     - 1.096
     - 8.6%
   * - clock tree
     - 609
     - 2.194
     - 2.023
     - 0.0003
     - 4.217
     - 33.2%
   * - repair buffers
     - 2588
     - 0.054
     - 0.272
     - 0.0003
     - 0.326
     - 2.6%
   * - partition logic
     - 1150
     - 0.024
     - 0.054
     - 0.0001
     - 0.078
     - 0.6%

Clock trees by domain (buffers and their power, mW), and flip-flops behind no clock gate:

.. list-table::
   :header-rows: 1

   * - clock
     - tree cells
     - tree mW
     - flip-flops
     - behind no gate
   * - clk_core
     - 616
     - 4.243
     - 3087
     - 1039 (33.7%)

Clock gates (open share: gated clock edges over clock edges on the workload):

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - flip-flops behind
     - open share, mean
     - min
     - max
   * - ``g_group[*].u_group.u_slot_gate.u_gate``
     - 8
     - 2048
     - 16.7%
     - 8.2%
     - 25.3%

SRAM macros: accesses per cycle on the workload by port and kind, from the duty of the port's
enables (the wrappers raise write and read enables only with the macro enable, never both), the
cycles enabled with neither, the typical Liberty energy of each access, the power that those
accesses give at the signed-off period, and the macro's power in the command's instance table
(both ports, mW):

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - writes per cycle
     - reads per cycle
     - enabled idle
     - pJ write / read
     - from Liberty
     - in the run
   * - ``u_queue.u_bank0.u_macro``
     - A
     - 0.0803
     - 0.0000
     - 0.0000
     - 33.4 / 26.0
     - 0.369
     - 0.074
   * - ``u_queue.u_bank0.u_macro``
     - B
     - 0.0000
     - 0.0803
     - 0.0000
     - 33.4 / 26.0
     - 0.287
     -
   * - ``u_queue.u_bank1.u_macro``
     - A
     - 0.0803
     - 0.0000
     - 0.0000
     - 33.4 / 26.0
     - 0.369
     - 0.074
   * - ``u_queue.u_bank1.u_macro``
     - B
     - 0.0000
     - 0.0803
     - 0.0000
     - 33.4 / 26.0
     - 0.287
     -

Bursts and idle time: the same run's power in a window of the workload (mW):

.. list-table::
   :header-rows: 1

   * - window
     - from ns
     - to ns
     - power
     - clock
     - sequential
     - combinational
     - macro
   * - burst
     - 3247
     - 4900
     - 14.42
     - 4.59
     - 8.85
     - 0.70
     - 0.28
   * - idle
     - 16000
     - 18800
     - 10.09
     - 3.53
     - 6.14
     - 0.42
     - 0.00

dcb, release 1.2
~~~~~~~~~~~~~~~~

The sign-off command's figures (mW unless named):

.. list-table::
   :header-rows: 1

   * - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - workload ns
     - energy nJ
   * - 68.40
     - 14.02
     - 3.58
     - 0.005
     - 6.71
     - 9.69
     - 1.00
     - 50.99
     - 19479
     - 1332.3

Lines by unit, from the run's instance table (mW):

.. list-table::
   :header-rows: 1

   * - line
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - partitions
     - 4
     - 50.787
     - 0.000
     - 0.0000
     - 50.787
     - 74.3%
   * - output buffer macros
     - 414
     - 0.206
     - 0.000
     - 0.0004
     - 0.206
     - 0.3%
   * - output buffer
     - 1197
     - 4.002
     - 0.028
     - 0.0005
     - 4.030
     - 5.9%
   * - merge
     - 528
     - 1.952
     - 0.020
     - 0.0003
     - 1.973
     - 2.9%
   * - formatter
     - 467
     - 1.658
     - 0.014
     - 0.0002
     - 1.672
     - 2.4%
   * - trigger path
     - 1195
     - 1.436
     - 0.008
     - 0.0005
     - 1.445
     - 2.1%
   * - crossing counter and tracking
     - 43
     - 0.165
     - 0.006
     - 0.0000
     - 0.171
     - 0.2%
   * - configuration ring
     - 1583
     - 0.352
     - 0.000
     - 0.0007
     - 0.353
     - 0.5%
   * - reset synchronisers
     - 24
     - 0.049
     - 0.000
     - 0.0000
     - 0.049
     - 0.1%
   * - clock tree
     - 838
     - 3.953
     - 2.756
     - 0.0005
     - 6.710
     - 9.8%
   * - repair buffers
     - 4679
     - 0.128
     - 0.476
     - 0.0007
     - 0.605
     - 0.9%
   * - antenna diodes
     - 920
     - -0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%
   * - top logic
     - 7980
     - 0.118
     - 0.272
     - 0.0009
     - 0.391
     - 0.6%
   * - other
     - 35
     - 0.002
     - 0.003
     - 0.0000
     - 0.005
     - 0.0%

Instances in the line "other": eco_leaf_N (35).

Clock trees by domain (buffers and their power, mW), and flip-flops behind no clock gate:

.. list-table::
   :header-rows: 1

   * - clock
     - tree cells
     - tree mW
     - flip-flops
     - behind no gate
   * - clk_core
     - 583
     - 6.036
     - 1988
     - 1464 (73.6%)
   * - clk_bx
     - 111
     - 0.504
     - 596
     - 596 (100.0%)
   * - clk_ring
     - 144
     - 0.170
     - 535
     - 535 (100.0%)

Clock gates (open share: gated clock edges over clock edges on the workload):

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - flip-flops behind
     - open share, mean
     - min
     - max
   * - ``u_cfg_active.u_gate.u_gate``
     - 1
     - 524
     - 3.3%
     - 3.3%
     - 3.3%

SRAM macros: accesses per cycle on the workload by port and kind, from the duty of the port's
enables (the wrappers raise write and read enables only with the macro enable, never both), the
cycles enabled with neither, the typical Liberty energy of each access, the power that those
accesses give at the signed-off period, and the macro's power in the command's instance table
(both ports, mW):

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - writes per cycle
     - reads per cycle
     - enabled idle
     - pJ write / read
     - from Liberty
     - in the run
   * - ``u_out_buf.g_bank[0].u_sram.u_macro``
     - A
     - 0.0000
     - 0.0000
     - 0.0000
     - 63.4 / 49.6
     - 0.000
     - 0.103
   * - ``u_out_buf.g_bank[1].u_sram.u_macro``
     - A
     - 0.0000
     - 0.0000
     - 0.0000
     - 63.4 / 49.6
     - 0.000
     - 0.103

Bursts and idle time: the same run's power in a window of the workload (mW):

.. list-table::
   :header-rows: 1

   * - window
     - from ns
     - to ns
     - power
     - clock
     - sequential
     - combinational
     - macro
   * - burst
     - 3247
     - 4900
     - 69.01
     - 6.62
     - 9.91
     - 1.39
     - 51.09
   * - idle
     - 16000
     - 18800
     - 67.56
     - 6.62
     - 9.94
     - 0.22
     - 50.79

Release 1.3
-----------

The partition's figures come from run R29 and the top's from run R32, of
commits ``147d78a`` and ``b78058c`` (the partition's layout is the same in
both), and the window runs W5 to W8 are ``--only power`` runs of the same
builds. Against release 1.2, each partition has 65
clock gates instead of 8, and 380 of its 3,088 flip-flops behind none
(1,039 before). The edge flip-flops (0.75 to 0.02 mW), slot timestamps
(0.93 to 0.09 mW), broadcast copies (1.30 to 0.48 mW), column end (0.64 to
0.19 mW) and queue (1.10 to 0.57 mW) fell most; the gates themselves take
0.18 mW, and the clock tree 3.73 mW (4.22 before), of which 0.59 mW are the
300 delay cells that balance the gated trees and 0.22 mW the nine gating
buffers. Between bursts a
partition now uses 6.42 mW against 10.07 mW in a burst (10.09 and 14.42
before). The top's own cells are as in release 1.2 (17.60 mW against 17.61
mW), and between bursts it still uses 94% of its burst power.
The top's last layout (run R38, release 1.1's pin wires and first cells)
reads 53.01 mW for the block against R32's 52.96 mW; the budget's lines
below were not drawn again for it.

dcol, release 1.3
~~~~~~~~~~~~~~~~~

The sign-off command's figures (mW unless named):

.. list-table::
   :header-rows: 1

   * - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - workload ns
     - energy nJ
   * - 8.84
     - 6.73
     - 2.10
     - 0.005
     - 3.93
     - 4.02
     - 0.74
     - 0.15
     - 19479
     - 172.2

Lines by unit, from the run's instance table (mW):

.. list-table::
   :header-rows: 1

   * - line
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - cells: synchronisers
     - 256
     - 1.514
     - 0.002
     - 0.0002
     - 1.516
     - 17.1%
   * - cells: edge flops
     - 128
     - 0.023
     - 0.000
     - 0.0001
     - 0.023
     - 0.3%
   * - cells: slot timestamps
     - 1024
     - 0.087
     - 0.002
     - 0.0007
     - 0.089
     - 1.0%
   * - cells: slot state and ToT
     - 1024
     - 0.995
     - 0.005
     - 0.0007
     - 1.001
     - 11.3%
   * - groups: clock gates
     - 56
     - 0.169
     - 0.008
     - 0.0000
     - 0.177
     - 2.0%
   * - groups: broadcast copies
     - 240
     - 0.436
     - 0.046
     - 0.0002
     - 0.482
     - 5.5%
   * - groups: cell and drain logic
     - 13331
     - 0.290
     - 0.155
     - 0.0016
     - 0.447
     - 5.1%
   * - column end
     - 121
     - 0.182
     - 0.005
     - 0.0001
     - 0.187
     - 2.1%
   * - queue macros
     - 2
     - 0.147
     - 0.001
     - 0.0003
     - 0.148
     - 1.7%
   * - queue
     - 750
     - 0.554
     - 0.015
     - 0.0002
     - 0.569
     - 6.4%
   * - clock tree
     - 910
     - 2.232
     - 1.494
     - 0.0005
     - 3.726
     - 42.1%
   * - repair buffers
     - 3207
     - 0.076
     - 0.306
     - 0.0004
     - 0.383
     - 4.3%
   * - partition logic
     - 1216
     - 0.029
     - 0.065
     - 0.0001
     - 0.094
     - 1.1%
   * - other
     - 1
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%

Instances in the line "other": rebufferN_N (1).

Clock trees by domain (buffers and their power, mW), and flip-flops behind no clock gate:

.. list-table::
   :header-rows: 1

   * - clock
     - tree cells
     - tree mW
     - flip-flops
     - behind no gate
   * - clk_core
     - 910
     - 3.726
     - 3088
     - 380 (12.3%)

Clock gates (open share: gated clock edges over clock edges on the workload):

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - flip-flops behind
     - open share, mean
     - min
     - max
   * - ``g_group[*].u_group.u_control_gate.u_gate``
     - 8
     - 88
     - 5.8%
     - 5.8%
     - 5.8%
   * - ``g_group[*].u_group.u_count_gate.u_gate``
     - 8
     - 64
     - 28.1%
     - 28.1%
     - 28.1%
   * - ``g_group[*].u_group.u_data_gate.u_gate``
     - 8
     - 64
     - 10.8%
     - 2.4%
     - 19.1%
   * - ``g_group[*].u_group.u_edge_gate.u_gate``
     - 8
     - 128
     - 2.3%
     - 2.3%
     - 2.5%
   * - ``g_group[*].u_group.u_expiry_gate.u_gate``
     - 8
     - 64
     - 27.9%
     - 27.9%
     - 27.9%
   * - ``g_group[*].u_group.u_slot_gate.u_gate``
     - 8
     - 1024
     - 16.7%
     - 8.2%
     - 25.3%
   * - ``g_group[*].u_group.u_stamp_gate.u_gate``
     - 8
     - 1024
     - 1.2%
     - 1.2%
     - 1.2%
   * - ``u_end.u_count_gate.u_gate``
     - 1
     - 9
     - 20.3%
     - 20.3%
     - 20.3%
   * - ``u_end.u_delay_gate.u_gate``
     - 1
     - 8
     - 28.1%
     - 28.1%
     - 28.1%
   * - ``u_end.u_lost_gate.u_gate``
     - 1
     - 8
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``u_end.u_stamp_gate.u_gate``
     - 1
     - 8
     - 28.0%
     - 28.0%
     - 28.0%
   * - ``u_end.u_status_gate.u_gate``
     - 1
     - 40
     - 2.4%
     - 2.4%
     - 2.4%
   * - ``u_end.u_trigger_gate.u_gate``
     - 1
     - 8
     - 1.2%
     - 1.2%
     - 1.2%
   * - ``u_end.u_word_gate.u_gate``
     - 1
     - 19
     - 19.1%
     - 19.1%
     - 19.1%
   * - ``u_queue.u_buffer_gate.u_gate``
     - 1
     - 114
     - 28.5%
     - 28.5%
     - 28.5%
   * - ``u_queue.u_capture_gate.u_gate``
     - 1
     - 38
     - 12.0%
     - 12.0%
     - 12.0%

SRAM macros: accesses per cycle on the workload by port and kind, from the duty of the port's
enables (the wrappers raise write and read enables only with the macro enable, never both), the
cycles enabled with neither, the typical Liberty energy of each access, the power that those
accesses give at the signed-off period, and the macro's power in the command's instance table
(both ports, mW):

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - writes per cycle
     - reads per cycle
     - enabled idle
     - pJ write / read
     - from Liberty
     - in the run
   * - ``u_queue.u_bank0.u_macro``
     - A
     - 0.0803
     - 0.0000
     - 0.0000
     - 33.4 / 26.0
     - 0.369
     - 0.074
   * - ``u_queue.u_bank0.u_macro``
     - B
     - 0.0000
     - 0.0803
     - 0.0000
     - 33.4 / 26.0
     - 0.287
     -
   * - ``u_queue.u_bank1.u_macro``
     - A
     - 0.0803
     - 0.0000
     - 0.0000
     - 33.4 / 26.0
     - 0.369
     - 0.074
   * - ``u_queue.u_bank1.u_macro``
     - B
     - 0.0000
     - 0.0803
     - 0.0000
     - 33.4 / 26.0
     - 0.287
     -

Bursts and idle time: the same run's power in a window of the workload (mW):

.. list-table::
   :header-rows: 1

   * - window
     - from ns
     - to ns
     - power
     - clock
     - sequential
     - combinational
     - macro
   * - burst
     - 3247
     - 4900
     - 10.07
     - 4.22
     - 4.72
     - 0.85
     - 0.28
   * - idle
     - 16000
     - 18800
     - 6.42
     - 3.20
     - 2.67
     - 0.55
     - 0.00

dcb, release 1.3
~~~~~~~~~~~~~~~~

The sign-off command's figures (mW unless named):

.. list-table::
   :header-rows: 1

   * - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - workload ns
     - energy nJ
   * - 52.96
     - 14.01
     - 3.58
     - 0.005
     - 6.55
     - 9.71
     - 1.13
     - 35.57
     - 19479
     - 1031.6

Lines by unit, from the run's instance table (mW):

.. list-table::
   :header-rows: 1

   * - line
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - partitions
     - 4
     - 35.366
     - 0.000
     - 0.0000
     - 35.366
     - 66.8%
   * - output buffer macros
     - 414
     - 0.206
     - 0.000
     - 0.0004
     - 0.206
     - 0.4%
   * - output buffer
     - 1197
     - 4.002
     - 0.028
     - 0.0005
     - 4.031
     - 7.6%
   * - merge
     - 528
     - 1.958
     - 0.022
     - 0.0003
     - 1.980
     - 3.7%
   * - formatter
     - 467
     - 1.667
     - 0.013
     - 0.0002
     - 1.681
     - 3.2%
   * - trigger path
     - 1195
     - 1.443
     - 0.004
     - 0.0005
     - 1.448
     - 2.7%
   * - crossing counter and tracking
     - 43
     - 0.164
     - 0.007
     - 0.0000
     - 0.171
     - 0.3%
   * - configuration ring
     - 1583
     - 0.351
     - 0.000
     - 0.0007
     - 0.352
     - 0.7%
   * - reset synchronisers
     - 24
     - 0.049
     - 0.000
     - 0.0000
     - 0.049
     - 0.1%
   * - clock tree
     - 711
     - 3.828
     - 2.722
     - 0.0005
     - 6.550
     - 12.4%
   * - repair buffers
     - 4954
     - 0.192
     - 0.504
     - 0.0009
     - 0.697
     - 1.3%
   * - antenna diodes
     - 924
     - -0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%
   * - top logic
     - 8472
     - 0.148
     - 0.282
     - 0.0010
     - 0.431
     - 0.8%

Clock trees by domain (buffers and their power, mW), and flip-flops behind no clock gate:

.. list-table::
   :header-rows: 1

   * - clock
     - tree cells
     - tree mW
     - flip-flops
     - behind no gate
   * - clk_core
     - 455
     - 5.702
     - 1988
     - 1464 (73.6%)
   * - clk_bx
     - 116
     - 0.692
     - 596
     - 596 (100.0%)
   * - clk_ring
     - 140
     - 0.157
     - 535
     - 535 (100.0%)

Clock gates (open share: gated clock edges over clock edges on the workload):

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - flip-flops behind
     - open share, mean
     - min
     - max
   * - ``u_cfg_active.u_gate.u_gate``
     - 1
     - 524
     - 3.3%
     - 3.3%
     - 3.3%

SRAM macros: accesses per cycle on the workload by port and kind, from the duty of the port's
enables (the wrappers raise write and read enables only with the macro enable, never both), the
cycles enabled with neither, the typical Liberty energy of each access, the power that those
accesses give at the signed-off period, and the macro's power in the command's instance table
(both ports, mW):

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - writes per cycle
     - reads per cycle
     - enabled idle
     - pJ write / read
     - from Liberty
     - in the run
   * - ``u_out_buf.g_bank[0].u_sram.u_macro``
     - A
     - 0.0000
     - 0.0000
     - 0.0000
     - 63.4 / 49.6
     - 0.000
     - 0.103
   * - ``u_out_buf.g_bank[1].u_sram.u_macro``
     - A
     - 0.0000
     - 0.0000
     - 0.0000
     - 63.4 / 49.6
     - 0.000
     - 0.103

Bursts and idle time: the same run's power in a window of the workload (mW):

.. list-table::
   :header-rows: 1

   * - window
     - from ns
     - to ns
     - power
     - clock
     - sequential
     - combinational
     - macro
   * - burst
     - 3247
     - 4900
     - 53.66
     - 6.47
     - 9.93
     - 1.59
     - 35.67
   * - idle
     - 16000
     - 18800
     - 51.98
     - 6.47
     - 9.95
     - 0.19
     - 35.37

Release 1.4
-----------

The partition's figures come from run R45 and the top's from run R47
(release 1.4's layouts L6 and L11), and the window runs are ``--only
power`` runs of the same build (``make power-budget``). Against release
1.3.1 (runs R41 and R42, whose sign-off figures are in the first columns;
their lines were not drawn again), by the sign-off command's figures (mW):

.. list-table::
   :header-rows: 1

   * - level
     - release
     - power
     - clock
     - sequential
     - combinational
     - macro
   * - ``dcol``
     - 1.3.1
     - 8.773
     - 3.891
     - 4.021
     - 0.713
     - 0.148
   * - ``dcol``
     - 1.4
     - 8.588
     - 3.332
     - 4.479
     - 0.628
     - 0.148
   * - ``dcb``
     - 1.3.1
     - 52.298
     - 6.240
     - 9.689
     - 1.071
     - 35.298
   * - ``dcb``
     - 1.4
     - 50.520
     - 5.269
     - 9.697
     - 0.998
     - 34.556

Each partition's clock fell by 0.56 mW: its tree has 749 cells (3.15 mW)
where release 1.3's budget counted 910 (3.73 mW), with no sixteenth-strength
buffer and shorter balance chains. Its
sequential power rose by 0.46 mW, because the control copies and the
column end's second count stage now load at every edge (the ranking's
figure for those nine gates was 0.84 mW, of which the tree's share now
falls in the clock line); 477 of the 3,089 flip-flops are behind no gate
(380 before). In a burst a partition uses 9.80 mW (10.07 in release 1.3)
and between bursts 6.40 mW (6.42). The top's own cells fell by about 1 mW,
mostly in the clock trees and the repair buffers that the length limit no
longer puts on its long nets.

dcol, release 1.4
~~~~~~~~~~~~~~~~~

The sign-off command's figures (mW unless named):

.. list-table::
   :header-rows: 1

   * - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - workload ns
     - energy nJ
   * - 8.59
     - 6.58
     - 2.00
     - 0.005
     - 3.33
     - 4.48
     - 0.63
     - 0.15
     - 19479
     - 167.3

Lines by unit, from the run's instance table (mW):

.. list-table::
   :header-rows: 1

   * - line
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - cells: synchronisers
     - 256
     - 1.517
     - 0.002
     - 0.0002
     - 1.518
     - 17.7%
   * - cells: edge flops
     - 128
     - 0.023
     - 0.001
     - 0.0001
     - 0.024
     - 0.3%
   * - cells: slot timestamps
     - 1024
     - 0.078
     - 0.002
     - 0.0007
     - 0.080
     - 0.9%
   * - cells: slot state and ToT
     - 1024
     - 0.984
     - 0.005
     - 0.0007
     - 0.990
     - 11.5%
   * - groups: clock gates
     - 48
     - 0.152
     - 0.008
     - 0.0000
     - 0.160
     - 1.9%
   * - groups: broadcast copies
     - 240
     - 0.877
     - 0.046
     - 0.0002
     - 0.924
     - 10.8%
   * - groups: cell and drain logic
     - 13191
     - 0.269
     - 0.118
     - 0.0016
     - 0.388
     - 4.5%
   * - column end
     - 121
     - 0.207
     - 0.005
     - 0.0001
     - 0.212
     - 2.5%
   * - queue macros
     - 2
     - 0.147
     - 0.001
     - 0.0003
     - 0.148
     - 1.7%
   * - queue
     - 750
     - 0.554
     - 0.017
     - 0.0002
     - 0.570
     - 6.6%
   * - clock tree
     - 749
     - 1.700
     - 1.446
     - 0.0003
     - 3.147
     - 36.6%
   * - repair buffers
     - 2751
     - 0.054
     - 0.301
     - 0.0003
     - 0.355
     - 4.1%
   * - partition logic
     - 1148
     - 0.024
     - 0.048
     - 0.0001
     - 0.072
     - 0.8%
   * - other
     - 1
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%

Instances in the line "other": rebufferN_N (1).

Clock trees by domain (buffers and their power, mW), and flip-flops behind no clock gate:

.. list-table::
   :header-rows: 1

   * - clock
     - tree cells
     - tree mW
     - flip-flops
     - behind no gate
   * - clk_core
     - 749
     - 3.147
     - 3089
     - 477 (15.4%)

Clock gates (open share: gated clock edges over clock edges on the workload):

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - flip-flops behind
     - open share, mean
     - min
     - max
   * - ``g_group[*].u_group.u_count_gate.u_gate``
     - 8
     - 64
     - 28.1%
     - 28.1%
     - 28.1%
   * - ``g_group[*].u_group.u_data_gate.u_gate``
     - 8
     - 64
     - 10.8%
     - 2.4%
     - 19.1%
   * - ``g_group[*].u_group.u_edge_gate.u_gate``
     - 8
     - 128
     - 2.3%
     - 2.3%
     - 2.5%
   * - ``g_group[*].u_group.u_expiry_gate.u_gate``
     - 8
     - 64
     - 32.0%
     - 32.0%
     - 32.0%
   * - ``g_group[*].u_group.u_slot_gate.u_gate``
     - 8
     - 1024
     - 16.7%
     - 8.2%
     - 25.3%
   * - ``g_group[*].u_group.u_stamp_gate.u_gate``
     - 8
     - 1024
     - 1.2%
     - 1.2%
     - 1.2%
   * - ``u_end.u_count_gate.u_gate``
     - 1
     - 9
     - 20.3%
     - 20.3%
     - 20.3%
   * - ``u_end.u_delay_gate.u_gate``
     - 1
     - 8
     - 28.1%
     - 28.1%
     - 28.1%
   * - ``u_end.u_lost_gate.u_gate``
     - 1
     - 8
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``u_end.u_status_gate.u_gate``
     - 1
     - 40
     - 2.4%
     - 2.4%
     - 2.4%
   * - ``u_end.u_trigger_gate.u_gate``
     - 1
     - 8
     - 1.2%
     - 1.2%
     - 1.2%
   * - ``u_end.u_word_gate.u_gate``
     - 1
     - 19
     - 19.1%
     - 19.1%
     - 19.1%
   * - ``u_queue.u_buffer_gate.u_gate``
     - 1
     - 114
     - 28.5%
     - 28.5%
     - 28.5%
   * - ``u_queue.u_capture_gate.u_gate``
     - 1
     - 38
     - 12.0%
     - 12.0%
     - 12.0%

SRAM macros: accesses per cycle on the workload by port and kind, from the duty of the port's
enables (the wrappers raise write and read enables only with the macro enable, never both), the
cycles enabled with neither, the typical Liberty energy of each access, the power that those
accesses give at the signed-off period, and the macro's power in the command's instance table
(both ports, mW):

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - writes per cycle
     - reads per cycle
     - enabled idle
     - pJ write / read
     - from Liberty
     - in the run
   * - ``u_queue.u_bank0.u_macro``
     - A
     - 0.0803
     - 0.0000
     - 0.0000
     - 33.4 / 26.0
     - 0.369
     - 0.074
   * - ``u_queue.u_bank0.u_macro``
     - B
     - 0.0000
     - 0.0803
     - 0.0000
     - 33.4 / 26.0
     - 0.287
     -
   * - ``u_queue.u_bank1.u_macro``
     - A
     - 0.0803
     - 0.0000
     - 0.0000
     - 33.4 / 26.0
     - 0.369
     - 0.074
   * - ``u_queue.u_bank1.u_macro``
     - B
     - 0.0000
     - 0.0803
     - 0.0000
     - 33.4 / 26.0
     - 0.287
     -

Bursts and idle time: the same run's power in a window of the workload (mW):

.. list-table::
   :header-rows: 1

   * - window
     - from ns
     - to ns
     - power
     - clock
     - sequential
     - combinational
     - macro
   * - burst
     - 3247
     - 4900
     - 9.80
     - 3.58
     - 5.22
     - 0.73
     - 0.28
   * - idle
     - 16000
     - 18800
     - 6.40
     - 2.73
     - 3.22
     - 0.44
     - 0.00

dcb, release 1.4
~~~~~~~~~~~~~~~~

The sign-off command's figures (mW unless named):

.. list-table::
   :header-rows: 1

   * - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - workload ns
     - energy nJ
   * - 50.52
     - 12.77
     - 3.40
     - 0.004
     - 5.27
     - 9.70
     - 1.00
     - 34.56
     - 19479
     - 984.1

Lines by unit, from the run's instance table (mW):

.. list-table::
   :header-rows: 1

   * - line
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - partitions
     - 4
     - 34.350
     - 0.000
     - 0.0000
     - 34.350
     - 68.0%
   * - output buffer macros
     - 414
     - 0.206
     - 0.000
     - 0.0004
     - 0.206
     - 0.4%
   * - output buffer
     - 1197
     - 3.998
     - 0.032
     - 0.0005
     - 4.030
     - 8.0%
   * - merge
     - 528
     - 1.952
     - 0.026
     - 0.0003
     - 1.978
     - 3.9%
   * - formatter
     - 467
     - 1.662
     - 0.015
     - 0.0002
     - 1.677
     - 3.3%
   * - trigger path
     - 1195
     - 1.434
     - 0.006
     - 0.0005
     - 1.441
     - 2.9%
   * - crossing counter and tracking
     - 43
     - 0.166
     - 0.006
     - 0.0000
     - 0.172
     - 0.3%
   * - configuration ring
     - 1583
     - 0.351
     - 0.000
     - 0.0007
     - 0.352
     - 0.7%
   * - reset synchronisers
     - 24
     - 0.049
     - 0.000
     - 0.0000
     - 0.049
     - 0.1%
   * - clock tree
     - 669
     - 2.717
     - 2.549
     - 0.0003
     - 5.266
     - 10.4%
   * - repair buffers
     - 3649
     - 0.093
     - 0.415
     - 0.0005
     - 0.509
     - 1.0%
   * - antenna diodes
     - 1029
     - -0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%
   * - top logic
     - 8272
     - 0.139
     - 0.349
     - 0.0009
     - 0.489
     - 1.0%
   * - other
     - 3
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.0%

Instances in the line "other": scan_en_i_polarity (1), scan_en_i_released (1), test_mode_i_released (1).

Clock trees by domain (buffers and their power, mW), and flip-flops behind no clock gate:

.. list-table::
   :header-rows: 1

   * - clock
     - tree cells
     - tree mW
     - flip-flops
     - behind no gate
   * - clk_core
     - 467
     - 4.776
     - 1988
     - 1464 (73.6%)
   * - clk_bx
     - 94
     - 0.379
     - 596
     - 596 (100.0%)
   * - clk_ring
     - 108
     - 0.111
     - 535
     - 535 (100.0%)

Clock gates (open share: gated clock edges over clock edges on the workload):

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - flip-flops behind
     - open share, mean
     - min
     - max
   * - ``u_cfg_active.u_gate.u_gate``
     - 1
     - 524
     - 3.3%
     - 3.3%
     - 3.3%

SRAM macros: accesses per cycle on the workload by port and kind, from the duty of the port's
enables (the wrappers raise write and read enables only with the macro enable, never both), the
cycles enabled with neither, the typical Liberty energy of each access, the power that those
accesses give at the signed-off period, and the macro's power in the command's instance table
(both ports, mW):

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - writes per cycle
     - reads per cycle
     - enabled idle
     - pJ write / read
     - from Liberty
     - in the run
   * - ``u_out_buf.g_bank[0].u_sram.u_macro``
     - A
     - 0.0000
     - 0.0000
     - 0.0000
     - 63.4 / 49.6
     - 0.000
     - 0.103
   * - ``u_out_buf.g_bank[1].u_sram.u_macro``
     - A
     - 0.0000
     - 0.0000
     - 0.0000
     - 63.4 / 49.6
     - 0.000
     - 0.103

Bursts and idle time: the same run's power in a window of the workload (mW):

.. list-table::
   :header-rows: 1

   * - window
     - from ns
     - to ns
     - power
     - clock
     - sequential
     - combinational
     - macro
   * - burst
     - 3247
     - 4900
     - 51.19
     - 5.22
     - 9.92
     - 1.39
     - 34.66
   * - idle
     - 16000
     - 18800
     - 49.70
     - 5.22
     - 9.93
     - 0.20
     - 34.35
