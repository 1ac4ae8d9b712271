Bench: masks and column enables in every group
==============================================

Since release 1.3 each group's registers sit behind clock gates, and the
column enable reaches a group's cells through its own copy (``enable_copy``
in ``dcol_group``). A group whose copy stays open while its column is
disabled is therefore a fault of that group alone. The sign-off bench saw
such a fault only in group 0, because its ``masks`` run disabled a column
with hits in row 7 alone, and it checked masks on 8 of the 512 pixels. The
column enable bench covered every group, but as an extra bench it did not
count at a release. We folded its checks into the sign-off bench and
removed it, together with its ``[[extra_bench]]`` entry and
``tests/bench/run_column.sh``.

The interface now says what a masked pixel leaves to its pair, when a
loaded mask and column enable apply, and what a disabled column does with
stored hits, dropped edges and a pixel held high across the load that
enables it again (Ptarmigan-DCB interface, sections "Pixel inputs" and
"Trigger and configuration inputs"). Each statement was read against
``dcol_cell``, ``dcol_group``, ``cfg_active``, ``cfg_ring`` and the model,
and all agree.

Changes to the bench
--------------------

Every run and check of the bench as it was stays, in the same order. The
new cases come at the end of two runs.

.. list-table::
   :header-rows: 1

   * - change
     - what it catches
   * - planned events (``plan_rec``, ``check_plan``): each hit of a planned
       crossing is marked to be delivered or left out, by the mask and
       column enable in force when it rises and when its trigger is served.
       The event is checked against the plan alone: timestamp of the hits'
       crossing, no refusal, TR or OV, the active latency, each hit's
       address, ToT (``k`` or ``k - 1`` for a pulse of ``k`` crossings) and
       order in its column, every planned hit exactly once and nothing
       else, the trailer's count and no overflow bit. At the end of a run
       every plan must have been checked, and every group of every column
       must have left out each kind of pixel.
     - a hit from a masked pixel or a disabled column, a lost or doubled
       neighbour, and a column that takes a second trigger while draining
   * - ``masks`` run, after the latency cases: 64 masked pixels, one on each
       side in every group of every double column, loaded at latency 110.
       The other side of each masked pair and both sides of the pairs above
       and below are hit in the same crossing (302 hits). Side 1 of each
       masked side-0 pixel holds a hit from two crossings earlier, so that
       it needs the pair's last slot.
     - a mask ignored in any group, on either side. A side-0 pixel whose
       mask is ignored takes the last slot and drops its pair's hit
   * - ``masks`` run: five loads (enable ``1110``, ``1101``, ``1011``,
       ``0111``, ``1111``), so that each double column is disabled by one
       load and enabled again by the next. Before each load a crossing hits
       both sides of every fourth row of every column, with its trigger
       served after the load. A crossing after the load hits the rows two
       further on. Pulses of the column that the load enables again last
       55 crossings, past the load.
     - an enable copy stuck at 1 in any group, seen three ways: hits stored
       before the disabling load, hits that rise while disabled, and hits
       that rise while disabled with the column enabled before the trigger
   * - ``latency`` run, after its figure: for each double column in turn a
       32-hit event in that column with one hit in each of the others, and
       three more triggers on the next crossings with two hits per column.
       The bench also checks that those triggers were captured before the
       long event's trailer left.
     - a column end that keeps ``trig_ready`` high at the edge that takes a
       trigger, in any column

The ``masks`` run now plans 12 events with 1,218 hits to deliver and 460 to
leave out, and the ``latency`` run 16 events with 236 hits. Each new run
section sets its own watchdog from its start, so the bound of the earlier
sections is unchanged.

Each new check was seen to fail once on a scratch copy of the bench with a
wrong plan or a changed event record. One planned pulse was made two
crossings longer (ToT), a pixel was taken out of a plan ("was not sent in its
crossing", and the trailer count), one hit record was doubled and two were
swapped ("delivered twice", "after row"), a timestamp and a latency were set
one off, a trigger was refused in front of a planned event, one masked pixel
was dropped from the pattern ("column 2 group 5 side 1 never left out a
masked pixel"), column 3's later triggers were sent after its long event,
and a plan was added with no trigger ("16 of 17 planned events checked").

Fault runs
----------

``tests/bench/run_faults.sh`` (``make bench-faults``) builds the bench in
Verilator on the RTL and on scratch copies in ``build/bench_faults/``, one
fault each, set through parameters on one double column. It counts every
edit, so a sed that no longer matches fails the script. The RTL passed all
twelve runs, and every copy failed the run meant for it (first BENCH FAIL
line of each):

.. code-block:: text

   enable_d2_g0 masks: BENCH FAIL 165889.8 ns [masks] event 2 ts 185: unexpected hit column 2 row 7 side 0 ToT 1
   enable_d3_g1 masks: BENCH FAIL 687481.2 ns [masks] event 75 ts 213: unexpected hit column 3 row 11 side 0 ToT 3
   enable_d0_g2 masks: BENCH FAIL 515353.0 ns [masks] event 69 ts 237: unexpected hit column 0 row 16 side 0 ToT 1
   enable_d1_g3 masks: BENCH FAIL 572678.2 ns [masks] event 71 ts 229: unexpected hit column 1 row 25 side 0 ToT 3
   enable_d2_g4 masks: BENCH FAIL 630083.3 ns [masks] event 73 ts 221: unexpected hit column 2 row 34 side 0 ToT 1
   enable_d3_g5 masks: BENCH FAIL 687481.2 ns [masks] event 75 ts 213: unexpected hit column 3 row 43 side 0 ToT 3
   enable_d0_g6 masks: BENCH FAIL 515353.0 ns [masks] event 69 ts 237: unexpected hit column 0 row 48 side 0 ToT 1
   enable_d1_g7 masks: BENCH FAIL 572678.2 ns [masks] event 71 ts 229: unexpected hit column 1 row 57 side 0 ToT 3
   mask_d1_g3_side0 masks: BENCH FAIL 459249.5 ns [masks] event 67 ts 49: cell overflow in column 1 with no dropped hit
   mask_d3_g6_side1 masks: BENCH FAIL 460369.4 ns [masks] event 68 ts 51: unexpected hit column 3 row 54 side 1 ToT 2
   ready_d0 latency: BENCH FAIL 14806.7 ns [latency] event 36 hit ts 29 differs from header ts 28
   ready_d1 latency: BENCH FAIL 17337.3 ns [latency] event 40 hit ts 130 differs from header ts 129
   ready_d2 latency: BENCH FAIL 19758.9 ns [latency] event 44 hit ts 227 differs from header ts 226
   ready_d3 latency: BENCH FAIL 22187.8 ns [latency] event 48 hit ts 68 differs from header ts 67

In the ``masks`` run the stuck copy in group 0 is already caught by the
earlier disabled-column case, whose hits lie in row 7, and the other seven
only by the new cases. All eight fail the plan's checks of all three kinds,
for example::

  event 73 (enable 1101, served after the load of 1011): hit column 2 row 34 side 0 from a hit stored before its double column was disabled

We ran the other eleven runs on the four ``trig_ready`` copies as well. In
column 0 the ``overflow`` and ``reset_bx`` runs fail too, on their 128-hit
events in that column, and in column 3 the ``ready`` run fails once, in its
merge order case. In columns 1 and 2 only the new case catches the fault.

With the partition's ``trig_ready_o`` change (low in reset, rising at the
first edge after it) in place of ``rtl/dcol_end.sv`` in a scratch file list,
all twelve runs passed.

Bench time
----------

The sign-off command measures the twelve runs together
(``rtl_simulation_s``). With nothing else running on the machine
(``--only design,bench -j 1``), release 1.3's bench (commit ``f05968f``)
took 41.5 s and this bench 43.7 s. The ``wrap`` run is 30.2 and 31.0 s of
that, and ``masks`` grew from 2.8 to 4.3 s. The bench therefore lay over the
40 s that it is meant to keep to before this change as well, on this machine,
where ``wrap`` runs about twice as long as the 13 to 16 s recorded in the
mutant record's "Bench time" section. In whole sign-off runs, with the other
checks beside it, the command read 46.6 s (R41), 49.3 s (R42) and 51.8 s
(R43), and noted that over 40 s makes gate-level runs and mutants slow; it
fails no check for it.

The per-run table below was taken by the same command while other jobs ran
(``--only design,bench,coverage``), before and after the change.

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
     - simulated before
     - simulated after
   * - ``workload``
     - 0.24
     - 0.22
     - 19 us
     - 19 us
   * - ``latency``
     - 0.12
     - 0.21
     - 14 us
     - 24 us
   * - ``overflow``
     - 1.38
     - 1.50
     - 133 us
     - 133 us
   * - ``backpressure``
     - 0.32
     - 0.33
     - 34 us
     - 34 us
   * - ``masks``
     - 2.99
     - 4.91
     - 402 us
     - 748 us
   * - ``wrap``
     - 35.72
     - 36.45
     - 3.9 ms
     - 3.9 ms
   * - ``ready``
     - 1.37
     - 2.11
     - 130 us
     - 130 us
   * - ``reset_core``
     - 0.93
     - 1.09
     - 128 us
     - 128 us
   * - ``reset_bx``
     - 0.67
     - 0.54
     - 73 us
     - 73 us
   * - ``reset_ring``
     - 1.72
     - 1.83
     - 229 us
     - 229 us
   * - ``reset_min``
     - 0.20
     - 0.24
     - 21 us
     - 21 us
   * - ``reset_xfer``
     - 2.73
     - 2.27
     - 211 us
     - 211 us
   * - ``rtl_simulation_s``
     - 48.3
     - 51.6
     -
     -

The new cases add 346 us of simulated time to the ``masks`` run, most of it
in six ring shifts of 52 us, and 10 us to the ``latency`` run. Coverage stays
at 100% of lines and 96.9% of branches.

Not checked
-----------

* The four-state simulator's runs of the bench were not repeated. The
  gate-level runs passed in the sign-off runs R41 to R43 (24 of 24 each).
* The 40 s is not met on this machine, before or after the change (43.7 s).
* The mutant check ran in R41 to R43 and caught the drawn ``enable_copy``
  (``masks``) and ``trig_ready`` (``latency``) mutants there
  ("Surviving mutants", section "Release 1.3.1").
* ``make bench-faults`` was run again on the corrected column end (commit
  ``9060afd``'s RTL): the RTL passes all twelve runs and all fourteen copies
  fail, with the same first lines as above.
