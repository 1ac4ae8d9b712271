Partition timing models against flat timing
============================================

Run R12 is the top's whole sign-off run with ``--record`` at commit
``63104b6``, on a top placed and routed again with the partition's new
timing models. The partition's layout and its run R10 are unchanged.

Cause
-----

The design review's finding D8 noted that the partition's model read a pop
path about 0.27 ns more optimistically than flat timing. The check compares the
slack at every input pin of ``u_dcol0`` on the layout of R11: with the model
in the top (as the sign-off command times it) and flat, with both netlists and
both sets of parasitics. At the slow corner the model read every synchronous
input better than flat timing, by 0.06 to 0.56 ns, and most on the pins with
long paths inside the partition (``q_pop_i`` +0.55 ns, ``cfg_mask_i`` about
+0.49 ns, ``rst_core_n`` +0.48 ns). At the fast corner it read hold 0.04 to
0.09 ns better.

The partition's views were written with the derates taken off, because the
top's constraints derate every cell, the model included. That holds for the
model's delay arcs, but a ``set_timing_derate`` without ``-cell_check``
leaves setup and hold arcs alone, and those arcs hold the partition's own
data and clock paths. A path of 4 ns inside the partition thus
missed the grade's late derate of 1.1235 on its data and the early derate of
0.95 on its capture clock.

Fix
---

Each view session now writes the model twice, first with the derates in
force and then without, and ``flow/common/merge_model.py`` takes the setup and
hold arcs from the first and everything else from the second. The same is
done for the partition's early model that the top's placement reads, and for
the block's hand-off model, so that the chip may derate the block's delay arcs
as it does any cell's. The slow model's ``q_pop_i[0]`` setup arc grew from
2.40 to 2.91 ns at the smallest transitions, and the fast model's hold arcs
by about 0.05 ns.

``make dcb-model-check`` is the new own check. It writes the slack at every
input pin of all four partitions, with the models and flat, in the functional
mode, and fails where a model reads setup at slow more than 20 ps better, or
hold at fast more than 60 ps better, than flat timing. Clock pins and the
discriminator inputs are left out. The latter are asynchronous, and their
exception at the top names the synchronisers inside the partitions. On the
plain model it fails as intended::

  FAIL model check setup slow: 660 pins read over 0.020 ns better by the model, first u_dcol2/q_pop_i[0] (model 1.236538, flat 0.679376)

With the merged models::

  model check setup slow: 660 pins compared, 516 left out; the model reads at most +0.001 ns against flat timing, at u_dcol2/cfg_mask_i[99] (2.538 against 2.537 ns)
  model check hold fast: 660 pins compared, 516 left out; the model reads at most +0.053 ns against flat timing, at u_dcol0/scan_in_i[1] (0.341 against 0.288 ns)

The 53 ps on the scan inputs remain because the model's hold tables come from
the partition's own session, where the clock and data reach the partition's
pins with other transitions than in the top. Taken apart on
``u_dcol0/scan_in_i[0]`` on R11's layout (52 ps), the clock tree inside the
partition, the flop's hold time and the data path each read 11 to 13 ps
differently, and the table's interpolation 16 ps. The tolerance of 60 ps
covers that and no more. No setup or hold arc was found that the top's
derates reach: with the merged models the top reads setup within 1 ps of
flat timing, which a second derate on the check arcs would have broken.

The new layout
--------------

The top's floorplan, placement, clock tree, routing and ECO stages ran again,
because their partition models changed. The ECO stage found nothing to repair
(``reports/eco.rpt``). Every figure below comes from R12 and from
``make own-checks`` on the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - R11 (plain models)
     - R12 (merged models)
   * - setup, func slow (sign-off)
     - +0.507 ns
     - +0.466 ns
   * - hold, fast (sign-off)
     - +0.111 ns
     - +0.077 ns
   * - setup, shift slow (sign-off)
     - +2.532 ns
     - +2.004 ns
   * - flat setup, func slow
     - +0.472 ns
     - +0.378 ns
   * - flat hold, func slow / fast
     - +0.127 / +0.081 ns
     - +0.075 / +0.055 ns
   * - flat setup, shift slow
     - +1.462 ns
     - +0.662 ns
   * - flat setup, func fast / shift fast
     - +2.525 / +4.980 ns
     - +2.422 / +4.746 ns
   * - worst partition input, flat setup at slow
     - not measured over all four
     - +0.674 ns (``u_dcol0/bx_count_i[7]``), ``q_pop_i`` +0.679 ns
   * - static IR drop, VDD / VSS
     - 0.2743% / 0.2856%
     - 0.2761% / 0.2871%
   * - power on the workload
     - 68.28 mW
     - 68.36 mW
   * - cell area, wire length
     - 345,282 um2, 1,276,761 um
     - 344,228 um2, 1,283,075 um
   * - block utilization after routing
     - 52.16%
     - 52.14%
   * - ``clk_core`` insertion at slow
     - 2.311 to 2.622 ns
     - 2.271 to 2.587 ns

The top's thinnest flat path is now an output-buffer read,
``u_out_buf.g_bank[1].u_sram.u_macro`` to ``u_out_buf.capture[1][32]``
(+0.378 ns). On R11's layout it was a read of the other bank
(``u_out_buf.capture[0][60]``, +0.472 ns). The loss
against R11 comes from the new placement, not from the partitions' paths. In
``shift`` at slow the flat worst is the core reset from ``rst_core_n`` into
``u_dcol3``'s ``block_copy`` under its 7 ns bound (+0.662 ns), where
``test_mode_i`` bypasses the synchronisers. Hold at fast is thinnest on
``ring_data_i`` into ``u_cfg_ring.chain[0]`` (+0.055 ns flat, +0.077 ns by the
sign-off command). The sign-off command's worst setup path at slow is also an
output-buffer read (``A_DOUT[23]`` to ``u_out_buf.capture[1][23]``,
+0.466 ns). The margins lost against R11 all lie on the top's own paths,
which the new placement moved, and every one stays positive.

Results
-------

::

  SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

DRC 0 and LVS clean. The mutant check still draws 25 of 30 (open, a fault of
the command). ``make own-checks`` passed every check on this build, each with
its broken input failing, including the model check and the power sources,
which still match the layout. The models are checked in the functional mode
only: in ``shift`` the partitions' models, written from the functional
constraints, hold no scan path, and flat timing alone covers the top's
``shift`` paths into the partitions.

Release 1.3: both modes
-----------------------

Release 1.3 runs the model check in ``shift`` as well. On the release's
routed layout (working build of ``b78058c``, the layout of R32 and R33) it
first failed there, at each partition's reset pin::

  FAIL model check setup slow shift: 4 pins read over 0.020 ns better by the model, first u_dcol0/rst_core_n (model 2.609714, flat 0.696364)

Two causes were found, and neither is in the models.

* The worst flat path through those pins is the reset bound from
  ``rst_core_n`` (``set_max_delay 7.0 -ignore_clock_latency``), which in
  ``shift`` reaches every register's reset pin, because ``test_mode_i``
  bypasses the synchronisers. Flat timing counts the whole reset tree inside
  the partition (3.67 ns in ``u_dcol3``), while the model's recovery arc has
  the partition's clock latency taken off already. A bound that ignores clock
  latency cannot be carried by a model's check arc, so the check leaves the
  reset pins out in ``shift`` and flat timing judges that bound (+0.094 ns at
  slow). A model written from the ``shift`` constraints gave the same arcs at
  ``rst_core_n``, which showed that the mode was not the cause; it was not
  kept.
* The top's port budgets count from the register nearest the mean clock
  arrival (``at_mean_arrival``). With the partitions as models that mean is
  the top's own registers'; in flat timing the partitions' 12,368 registers
  joined it and another reference register was taken. Flat timing now reads
  a copy of the top's constraints that names the reference registers found
  in the model session of the same mode and corner, so both sides time the
  ports as the top's sign-off does. This removed the 53 ps on the
  partitions' scan inputs that the hold comparison had allowed for above,
  which came from the reference and not from the hold tables. The hold
  tolerance is now 20 ps like the setup tolerance.

With both changes (``make dcb-model-check`` on that build)::

  model check setup slow func: 660 pins compared, 516 left out; the model reads at most +0.001 ns against flat timing, at u_dcol1/cfg_mask_i[34] (1.459 against 1.458 ns)
  model check hold fast func: 660 pins compared, 516 left out; the model reads at most +0.009 ns against flat timing, at u_dcol3/cfg_enable_i (0.545 against 0.536 ns)
  model check setup slow shift: 656 pins compared, 520 left out; the model reads at most +0.001 ns against flat timing, at u_dcol0/cfg_mask_i[34] (33.235 against 33.235 ns)
  model check hold fast shift: 656 pins compared, 520 left out; the model reads at most +0.009 ns against flat timing, at u_dcol3/cfg_enable_i (0.545 against 0.536 ns)

A reference file that names no register for ``clk_core`` fails flat timing
(its folder left out here)::

  FAIL flat timing func slow: missing.references names no register for clk_core

Flat timing on the new references (``make dcb-flat-timing``), against the
same layout timed from the flat mean before:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup now
     - hold before
     - hold now
   * - func, slow
     - +0.282
     - +0.282
     - +0.175
     - +0.175
   * - func, fast
     - +2.576
     - +2.536
     - +0.083
     - +0.097
   * - shift, slow
     - +0.094
     - +0.094
     - +0.175
     - +0.175
   * - shift, fast
     - +4.553
     - +4.553
     - +0.083
     - +0.097

The hold path of +0.083 ns ran from ``evt_ready_i`` into the output buffer;
from the top's reference register it reads more, and the thinnest flat hold
path at fast is now inside the partitions (``trig_ts_copy[6]`` to a slot's
``slot_valid``, +0.097 ns). The mean ``clk_core`` arrival of each partition's
registers lies within 60 ps of the top's at both corners.
