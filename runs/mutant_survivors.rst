Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic. Each survivor is read against the RTL and the
interface, and either caught with a new testbench check or shown to
change nothing at the ports. The first round (commit ``af6e5cd``) caught five
survivors between the two levels. The second round was run at the top after
the core reset was given a registered copy for each partition (commit
``37f7324``). It adds three scenarios to the bench: the column order of the
merge, trigger numbers across 65,535 to 0, and ring shifts while a load is
pending.

Caught by new checks
--------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - check added
   * - ``dcol_group.sv:182``, ToT bit 0 of group 7's hit mux stuck at 0
     - ToT is bounded by the crossing ticks seen between the hit's edges, with the interface's stamping window
   * - ``dcol_cell.sv:165`` and ``:127``, ToT bit 3 of one cell's second slot stuck at 0
     - a sweep at the end of the ``wrap`` run gives each slot of each pixel pair every ToT from 1 to 15, in both slot orders
   * - ``dcol_end.sv:143``, ``|group_overflow`` inverted in the column's loss flag
     - the allowance for cell-overflow bits around a flush now ends with the flush
   * - ``out_buf.sv:101``, the output bypass condition inverted
     - the ``latency`` run holds an uncontended event to the specified 14 cycles (the mutant takes 18)
   * - ``evt_merge.sv:201``, the merge pointer moved in cycles without a pop
     - the ``ready`` run checks the column order of the Ptarmigan-DCB interface, section "Event output", on six events queued whole behind a full output buffer

The column order is fixed only when the merge finds every word of an event
already queued. The ``ready`` run therefore fills the output buffer with five
events of 256 hits (650 beats) while ``evt_ready_i`` is low, so that the merge
stops inside the fifth. Three events with 0 to 9 hits per column are served
behind them, and ``evt_ready_i`` then follows a pattern, high every other cycle
in the first round and always high in the second. The bench checks that at
least 526 beats stood in front of the checked events (the buffer's 520, the
formatter's register, four items and a held word), so the merge cannot have
reached them before the release. With only three filler events the check
fails on the unchanged RTL:

.. code-block:: text

   BENCH FAIL 107779.2 ns [ready] event 125: hit word 1 from column 3, round-robin order gives column 2
   BENCH FAIL 110929.1 ns [ready] bench: 390 beats in front of the merge order events, 526 needed

The mutant as drawn, and a variant that moves the pointer in every cycle, both
fail the ``ready`` run:

.. code-block:: text

   BENCH FAIL 109669.9 ns [ready] event 127: hit word 4 from column 2, round-robin order gives column 0
   BENCH FAIL 126860.9 ns [ready] event 137: hit word 8 from column 0, round-robin order gives column 3

The two other scenarios catch hand-made faults that no drawn mutant has hit so
far. A trigger number that stops at 65,535 fails the ``wrap`` run. A chain
that shifts while a load is pending, or at the edge that requests the load,
fails the ``reset_ring`` run (``ring_data_o`` differs from the held chain, and
the loaded latency becomes 75 or 104 instead of 37).

Judged unobservable
-------------------

Each remaining survivor was read again with the new reset release, where the
top, the four partitions and ``bx_track`` all leave reset at the third
``clk_core`` edge.

* The status queue's third entry (``dcol_end.sv:173``). The write needs three
  entries valid at a push with no pop. The formatter's four-entry header
  queue bounds the triggers served ahead of the event it is sending, and the
  merge takes an event's end-of-event entries into its second record as soon
  as all four columns show them. That leaves at most two entries in the
  queue at a push.
* ``full`` stuck at 0 in the queue bypass (``dcol_queue.sv:72``). The bypass
  already requires nothing stored and nothing in flight, so ``full`` is low
  whenever the term matters.
* ``bx_count`` never reset (``bx_track.sv:44``). The stale count lasts one
  cycle after the release and adds one tick. In that cycle the cells'
  discriminator synchronisers still hold their reset value, and the restart
  keeps ``flush_i`` high for eight cycles. The expiry timestamp, the lag and
  the restart record all take the count at the end of the restart.
* An open slot counted as closed (``dcol_cell.sv:117``). A slot is open for
  at most 15 crossings, while a trigger names a crossing at least 17 back and
  expiry stays at least 19 back. During a crossing reset the count stops, but
  the core is then in its flush, where expiry does not step and every trigger
  popped is skipped.

Equivalent, but not proved in time
----------------------------------

``block_copy`` never reset (``dcol_group.sv:38``) keeps its value only into
the first cycle after the release. In that cycle no cell can see a rising
edge, because its discriminator synchroniser is reset by the same partition
reset. The mutant changes no output.

In the run kept from before the reset copies, the command closed this proof
in its first, combinational step and replaced the mutant. In all three runs
here that step did not close it, and the sequential step that follows ended
without an answer inside its CPU limit (``prlimit --cpu=20`` in the proof's
command line, and an empty log). The mutant then counts as a survivor, and the
top catches 25 of 30 against a bar of 26. ``patience = 3`` was tried at the top
of the sign-off configuration, but the proof's command line kept the 20 s
limit, so the setting was taken out again. No test can catch an equivalent
mutant, so the miss stays open in ``signoff/pending`` as a fault of the
command, whose help says that patience multiplies every tool's time-out.

``make mutant-proof`` stands in for the undecided proof. It builds a miter of
``dcol_group`` and a copy in which ``block_copy`` follows ``block`` at every
edge, also in reset, made at run time from the RTL, and proves with
k-induction (depth 8, in about 8 s) that ``any``, ``hit_valid``,
``hit_data`` and ``overflow`` are equal in every step: once from any state of
both copies with ``rst_n`` low up to the first clock edge, and once from all
registers at zero with no assumption on ``rst_n``, as the command starts. Two
lemmas make the induction close and are proved with it: every other register
pair is equal, and wherever the two ``block_copy`` differ, no cell's
synchronised discriminator is high. ``make mutant-proof-fails`` runs the same
proof on ``block_copy`` stuck at 1, which fails with a counterexample in which
``overflow`` differs at step 7. The clock gate is modelled by a latch and an
AND, as the kit's cell behaves.

The top's recorded run R2 gives the same 25 of 30 and 20 of 20, with the
pending row taking the miss (``SIGNOFF OPEN``).

Release 1.3
-----------

The partition's clock gates draw new mutants. Runs R26 and R29 catch 29 of
30 and 20 of 20 in control logic, with one more proved equivalent, and one
survivor:

* ``bx_count_copy`` never reset (``dcol_group.sv:84``). The copy now loads
  only when it differs from ``bx_count``, and at the first edge after the
  release the gate opens for any copy that the reset left different, so the
  stale value lasts that one cycle. In that cycle no cell can take a hit,
  since its discriminator synchroniser is reset by the same partition reset,
  so no slot timestamp is written from it. The mutant changes no output. It
  was a register loaded in every cycle before release 1.3, where the same
  mutant gave the same one-cycle difference.

The top's runs R30 and R32 draw the same mutants and catch 24 of 30 (bar
26) and 19 of 20 in control logic (bar 14). Four survivors are release 1.1's
unobservable ones above (``dcol_end.sv`` third status entry, ``full`` in the
queue bypass, ``bx_count`` never reset, an open slot counted as closed), and
``block_copy`` was not drawn. Two are new:

* The clock inverted at the pin of a group's stamp gate (``cg_cell.sv:9``).
  The stamps then load at the falling edge, with the values that the rising
  edge set up, so a simulation without delays sees the same outputs. Only a
  timed netlist simulation or a clock check could see it; sign-off's proof
  leaves clock gates aside.
* ``enable_copy`` stuck at 1 in group 4 of column 2 (``dcol_group.sv:100``).
  The bench disables column 2 in its ``masks`` run, but the hits that it
  sends there land in other groups, so group 4 of a disabled column never
  receives one. A hit in rows 32 to 39 of a disabled column would catch it;
  the bench is locked for this release, so the survivor stays, with the row
  ``dcb:mutants:all``.

The control survivor (``dcol_end.sv:46``, ``trig_ready`` set to 1 in reset)
lies within the control bar and was not read further for this release.

The column enable bench
~~~~~~~~~~~~~~~~~~~~~~~

The locked bench cannot change, so the top's sign-off configuration adds a
second bench of the same top (``tests/bench/dcb_column_tb.sv``, written from
the interface's "Configuration ring" and "Column enable" sections). Each of
its two runs loads the ring with one double column disabled at a time and
sends, for four triggers per phase, hits on both sides of every fourth row of
every double column, so that all 512 pixels and all eight groups of every
column see hits. Every event is checked for its header, each hit's address,
ToT and order, no hit from the disabled column, every hit of the enabled
columns exactly once, and its trailer. The runs take about 1 s each
(``+test=enable_0_1``: all enabled, then columns 0 and 1 disabled;
``+test=enable_2_3``: columns 2 and 3, then all enabled).

``tests/bench/run_column.sh`` builds the bench on the RTL and on three
scratch copies in which ``enable_copy`` of one group is stuck at 1, through a
parameter that only that copy's group gets. The RTL passes both runs, and
each copy fails the run that disables its column:

.. code-block:: text

   BENCH FAIL 57006.1 ns [enable_2_3] event 0: hit from disabled double column 2 row 32 side 0 ToT 3
   BENCH FAIL 60118.5 ns [enable_0_1] event 4: hit from disabled double column 0 row 0 side 0 ToT 1
   BENCH FAIL 113305.9 ns [enable_2_3] event 4: hit from disabled double column 3 row 56 side 0 ToT 4

The locked bench's ``masks`` run passes on the group 4, column 2 copy. With
the new bench the sign-off command catches the drawn mutant: 25 of 30 and
19 of 20 in control logic (``--only design,bench,coverage,mutants`` on the
release's build, then the whole run R35). An extra bench does not count at a
release, where the top stays at 24 of 30.

The survivor below the bar is then the clock inverted at the stamp gate's
pin. The command replaces a mutant that a proof shows to change no output,
and this one changes none: the stamp registers load at the falling edge
with the values that the rising edge set up (``take`` and the count copy
come from registers only), and every reader of a stamp (match and expiry)
requires its slot to be closed, which a slot that is being written never is.
The command's proof of it, however, reads a network without registers:

.. code-block:: text

   Error: The network is combinational.
   Warning: The network is combinational.
   The network has no latches. Running CEC.
   SATISFIABLE    Time =     0.00 sec

so the mutant is counted as a survivor instead of being replaced. The proofs
of the four release 1.1 survivors end without an answer within the
command's CPU limit. The row ``dcb:mutants:all`` is therefore a fault of the
command in the ordinary run and stays in ``signoff/pending``.

The command's CPU limit was tried once more with ``patience = 3`` in a
scratch configuration that included the top's (``--only design,mutants``
on the release's build). The proofs' command lines still read
``prlimit --cpu=20`` (all 22 written in the first four minutes), so the limit
still does not follow ``patience``; the run was stopped there and the
scratch configuration was not kept.

The row was tried again on the top's last layout (release 1.1's pin wires):
run R38 caught 25 of 30 (19 of 20 in control logic) with the same five
survivors, and run R39 (``--release``) caught 24; R39's proof of the
clock-pin mutant (``proof6.log``) again read a network without registers.

Release 1.3.1
-------------

The bench of ``design.json`` now holds the column enable bench's checks and
more (``runs/bench_masks_enables.rst``), and the sign-off configuration no
longer names an extra bench, so the ordinary and the release runs count the
same bench. The corrected column end moves the draw only inside
``dcol_end``. Every survivor of both levels' draws is read below.

Partition, run R41: 29 of 30 (one more proved equivalent) and 19 of 20 in
control logic (two proved equivalent), both above their bars.

* ``bx_count_copy`` never reset (``dcol_group.sv:84``, all). The reason
  recorded for release 1.3 above still holds, since ``dcol_group`` did not
  change: the stale copy lasts one cycle after the release, in which no cell
  can take a hit.
* ``match_copy`` never reset (``dcol_group.sv:100``, control). The copy
  loads ``match_strobe`` through the group's control gate, which opens at
  every edge where the two differ. The column end holds ``match_strobe`` at 0
  in the same reset, so without its own reset the copy keeps a stale 1 only
  up to the first clock edge of the reset, and the core reset lasts several
  edges with the clock running. Until then every slot of the group is held
  empty by the reset, and a match needs a valid, closed slot. If the clock
  stood still through a whole reset, the stale copy would meet only empty
  slots at the first edge after the release. From a start of zeros both
  copies follow ``match_strobe`` alike. The mutant changes no output; the
  command's proof did not decide it within its limit, and no own proof was
  written for it.

Top, run R42: 25 of 30 against a bar of 26, and 20 of 20 in control logic
(one proved equivalent, one set aside by the command's rule for clock gate
enables). The five survivors are the ones read above:

* the third status entry (``dcol_end.sv:261``, the expression that
  release 1.3 drew at ``:256``), ``full`` in the queue
  bypass (``dcol_queue.sv:73``), ``bx_count`` never reset
  (``bx_track.sv:44``) and an open slot counted as closed
  (``dcol_cell.sv:124``), release 1.1's unobservable survivors, whose
  reasons stand because those lines did not change;
* the clock inverted at the pin of group 4's stamp gate in column 2
  (``cg_cell.sv:9``). The command's proof again read a network without
  registers. ``make stamp-clock-proof`` now stands in for it
  (``runs/stamp_clock_proof.rst``): the group with that gate's clock
  inverted equals the unchanged group at every output, by k-induction from
  reset (7 s) and from all registers at zero (8 to 11 s), and the proof fails
  with an output difference at step 7 on a reader that takes a stamp while
  its slot is open.

The drawn ``enable_copy`` stuck at 1 in group 4 of column 2 is caught by the
``masks`` run, which the column enable bench had caught before only in
ordinary runs.

Release 1.3's control survivor at ``dcol_end.sv:46`` inverted the constant
in ``trig_ready <= 1'b0`` of the branch that takes a trigger (not the reset
value), so that a column stays ready while it drains. ``trig_ctrl`` pops the
next trigger when all four columns show ready, and such a column takes it
in mid-drain, mixing two events' hits. No run had a column still draining
when the other three had ended with a trigger queued. The ``latency`` run now
sends a 32-hit event in each column in turn with three triggers queued
behind it, and R42 catches the same mutant (now ``dcol_end.sv:51``) there;
``make bench-faults`` shows the fault failing ``latency`` in every column.
The question that it raised, what a trigger offered at the partition's
boundary does in each cycle of a core reset and in the first cycle after
it, is answered by ``make partition-reset`` (``runs/partition_reset.rst``):
it found ``trig_ready_o`` high in reset, which release 1.3.1 corrects.

The release run R43 (``--release`` on the same build) drew the same thirty
mutants and the same five survivors, 25 of 30, and 20 of 20 in control logic
(two proved equivalent). With nothing allowed to be open it ends
``SIGNOFF FAIL dcb (not signed off): 30 passed; failed: mutants``, with the
record check passing against R42 (18 of 18).

Release 1.4
-----------

The groups' count and expiry copies and the column end's first count stage
now load on the top's strobes (Clock gate enables from the strobes). The
partition's run (``signoff run signoff/dcol.toml --only mutants,coverage``
on the working build) draws the same mutants as release 1.3.1's, none of
them in a changed line, and catches 29 of 30 (one more proved equivalent)
and 19 of 20 in control logic (two proved equivalent), both above their
bars. The survivors are release 1.3.1's two, and the first is read again
because its gate changed.

* ``bx_count_copy`` never reset (``dcol_group.sv:86``, all). The copy now
  loads only when ``bx_tick_i`` is high, so without its reset it keeps its
  old value through the core reset and after the release until the first
  tick, not for one cycle as before. ``bx_track`` is cleared by the same
  reset release as the partition, so ``bx_count_i`` is 0 after it and
  ticks when the synchronised Gray count arrives three cycles later, or at
  the next crossing if that count is 0. With ``clk_bx`` running, the copy
  has loaded by the eighth edge after the release. A cell takes a hit only
  while the group's flush copy is low, and ``trig_ctrl`` holds ``flush_i``
  high through its 8-cycle restart, so the first timestamp is written at the
  eleventh edge at the earliest. If the crossing domain is in reset as well,
  the flush lasts until the count has restarted and ticked. No timestamp is
  written from the stale copy, and the mutant changes no output while
  ``clk_bx`` runs. The command's proof cannot see the tick's relation to the
  count, which the top makes, and counts the mutant as a survivor.
* ``match_copy`` never reset (``dcol_group.sv:102``, control). The control
  gate did not change, and release 1.3.1's reason holds.

The top's run (``--only lock,design,mutants`` on the same sources) catches
25 of 30 and 20 of 20 in control logic, with run R42's five survivors (the
third status entry now at ``dcol_end.sv:263``), so the row
``dcb:mutants:all`` stands as it is. Its draw lost one control mutant, the
count gate's enable stuck at 1, which R42 had proved equivalent: the enable
is now the bare ``bx_tick`` input.

Without the groups' control gates and the column end's stamp gate (Clock
gates taken out of the partition, section "Control and stamp gates") the
partition's run catches 29 of 30 (one more proved equivalent) and 18 of 20
in control logic (two proved equivalent), both above their bars. The draw
moved with the changed lines. The survivors are:

* ``bx_count_copy`` never reset (``dcol_group.sv:75``, group 3, all). Its
  gate is unchanged and the reason above holds.
* ``match_copy`` never reset in groups 0 and 1 (``dcol_group.sv:93``,
  control), the second one new. The copy now loads ``match_strobe`` at every
  edge, and without its reset it does so through the core reset as well. The
  column end clears ``match_strobe`` in the same reset, so the copy holds 0
  from the first edge of the reset on, as the unchanged copy does. Before
  that edge a stale 1 meets only slots that the reset holds empty, and if
  the clock stood still through the whole reset, it meets them once more at
  the first edge after the release, where no slot is valid yet. A match
  needs a valid, closed slot, so no match bit is set and the slot gate's
  extra opening loads nothing. From a start of zeros both copies follow
  ``match_strobe`` alike. The mutant changes no output, and the command's
  proof did not decide it within its limit.

The top's whole runs of release 1.4 (R46 and after, on the sources without
the control and stamp gates) draw anew, and catch 24 of 30 with six
survivors: release 1.1's four unobservable ones, the clock inverted at a
stamp gate's pin (``make stamp-clock-proof``), and ``block_copy`` never
reset (``dcol_group.sv:42``, group 5 of column 3). The last is the mutant
that ``make mutant-proof`` stands in for since release 1.2: the copy loads
``block`` at every edge, also through the reset, and the proof shows the
group with it never reset equal to the unchanged group at every output,
from reset and from all registers at zero. Its lines did not change; the
draw came to it because the changed lines moved every later site. The
command's own proof did not decide it within its limit, as in releases 1.3
and 1.3.1, so it counts as a survivor. The row ``dcb:mutants:all`` names it
with the stamp gate's clock.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
     - verdict
   * - F1 (commit ``6b637a3``, before the reset copies)
     - 26 of 30, ``block_copy`` proved equivalent
     - 19 of 20
     - pass
   * - 1, new bench
     - 25 of 30, 1 equivalent, ``block_copy`` undecided
     - 20 of 20
     - fail (all)
   * - 2, new bench, ``patience = 3``
     - 25 of 30, 1 equivalent, ``block_copy`` undecided
     - 20 of 20
     - fail (all)
   * - 3, new bench
     - 25 of 30, 1 equivalent, ``block_copy`` undecided
     - 20 of 20
     - fail (all)
   * - 4, ``patience = 3``, sign-off command 1.6d, commit ``18e26ac``
     - 25 of 30, 1 equivalent, ``block_copy`` undecided
     - 20 of 20
     - fail (all)
   * - R20, tried again after the command's help was corrected, 1.6d,
       ``--only mutants`` on the working build, commit ``491dcb4``
     - 25 of 30, 1 equivalent, ``block_copy`` undecided
     - 20 of 20
     - fail (all), open

   * - R16, release 1.2 top, first RTL form
     - 26 of 30, 2 equivalent (another draw)
     - 20 of 20
     - pass
   * - R17 and R18, release 1.2 top, window form
     - 25 of 30, 1 equivalent, ``block_copy`` undecided
     - 20 of 20
     - fail (all), open in R18
   * - R19, release 1.2 top, clean clone
     - 26 of 30, 1 equivalent, ``block_copy`` set aside and replaced
     - 20 of 20
     - pass

The release 1.2 top with the window form draws the same thirty mutants as
release 1.1, so its survivors are release 1.1's five and none lies in the
changed ``trig_ctrl``. Its own row in ``signoff/pending`` carries release
1.1's reason. In the clean clone of R19 the command set the ``block_copy``
mutant aside and drew a replacement, which the bench caught. On the working
build it did not (R17, R18), and neither did the release 1.1 top's run in the
same clean clone. What decides this was not found. The draw of R16, on the
first RTL form, was a different one, and all its mutants were caught or
proved equivalent.

Run 4 repeated run 2 with the installed command, to see whether the proof's
limit now follows ``patience``. The proof's command lines still read
``prlimit --cpu=20`` (51 of them) and ``prlimit --cpu=44`` (6), both logs of
mutant 30 stayed empty, and the check took 361 s. The setting was taken out
again and the pending row stands.

Each mutant run took about ten minutes with ``-j 4``. ``evt_merge.sv:201``
was caught by the ``ready`` run in all three.

Bench time
----------

The twelve runs take 16.3 to 18.1 s in Verilator as the sign-off command
measures them (``rtl_simulation_s``), against 5.2 s before and a limit of
40 s. The ``wrap`` run takes 13 to 16 s of it, for 65,544 events over
3.9 ms. Triggers with nothing to match are served in eight core cycles each,
so the run sends three in every seven crossings, which is within 0.3% of
that rate and refuses none. Coverage stays at 100% of lines and 98.3% of
branches. The four-state simulator passes all twelve runs with seed 1 (33 s
for ``wrap``), and ``ready``, ``reset_ring`` and ``latency`` also with seeds 2
and 3. The gate-level runs were not repeated here.
