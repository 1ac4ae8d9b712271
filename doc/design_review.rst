Ptarmigan-DCB design review
===========================

Before design work started, reviewers who had only the requirements and the
plan worked concrete cases through it, and the plan was fixed for every fault
they could show. Cases R1 to R12 come from that review, and C1 to C5 from a
second review of the revised plan. Cases D1 to D10 are weaknesses found while
closing the layout on the outline fixed at RTL freeze, E1 is the finding
that release 1.2 fixes, P1 release 1.3's, V1 and E2 release 1.3.1's, A1
release 1.4's, and F1 to F3 release 1.5's. The specification carries every fix. The test names are runs of the top-level testbench, which
checks every event against the reference model. All twelve runs pass in the
sign-off bench check, in Verilator, and in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Each end of event was a word in the column queue and cost a merge
       cycle. With 16 hits per column an event took 4 x 9 = 36 merge cycles,
       and the workload gave 64 / 36, about 1,778 hits per 1,000 cycles, below
       the bound of 1,800.
     - high
     - End-of-event entries go to a four-entry status queue per column, read
       beside the hit words. The merge sees all four at once, and a column
       without hits costs no cycle.
     - ``workload`` (``hits_per_kcycle`` at least 1,800, measured 1,896)
     - passes
   * - R2
     - Same cause. A single hit in the last column served waited behind three
       end words and reached the port 17 cycles after the pop, 20 from the
       trigger edge, against 19.
     - high
     - As R1. The single hit now reaches the port 14 or 15 cycles after the
       trigger edge.
     - ``latency``, single-hit events in every ordered pair of columns, so the
       merge pointer stands in every position (``trigger_to_hit_cycles`` at
       most 19, measured 14)
     - passes
   * - R3
     - Expiry protected only queued timestamps, so once a trigger was popped
       expiry could pass it while its matches were draining, losing hits or
       reading a refilled slot. The count and the write pointer also crossed
       through separate synchronisers and could race.
     - high
     - Expiry holds at the timestamp in service until all four columns have
       ended it, stays two crossings below count minus latency, and never
       frees a slot whose match bit is set.
     - ``workload``, and ``wrap`` with triggers on adjacent crossings over
       full slots, every event against the model
     - passes
   * - R4
     - With ``evt_ready_i`` low for more than 236 crossings, new hits took the
       timestamp of a queued trigger after the 8-bit count wrapped, and were
       read out under it without a flag.
     - high
     - Cells take no hits while the count runs more than 240 crossings ahead of
       expiry, and count them as cell overflow. C1 completes the fix.
     - ``backpressure``, ready low for more than 256 crossings with hits
       arriving, then drained, ``OV`` flags expected
     - passes
   * - R5
     - After a crossing-domain reset the flush came with the first trigger of
       the new epoch, so new hits were lost. Two resets in a row restored the
       old epoch, and a stale hit met a new trigger.
     - high
     - No epoch bit. ``rst_bx_n`` starts a flush that serves queued triggers
       without hits, drops every stored hit and blocks new ones. Capture
       accepts triggers again only after the flush.
     - ``reset_bx``, alone in mid-traffic, twice in quick succession, and a
       trigger in the first cycle after release
     - passes
   * - R6
     - A core reset dropped accepted triggers without trace, and the refused
       count had no defined way into the core.
     - medium
     - Trigger numbers are given at capture, and the refused count rides in
       each FIFO entry. Triggers lost to a core reset show as a gap in the
       numbers.
     - ``reset_core`` in mid-traffic with events backed up, checking the gap
       and the first event after release. ``overflow`` fills the trigger FIFO
       and checks the refused count, and ``backpressure`` saturates it at 255.
     - passes
   * - R7
     - A ring load was accepted while the core was in reset, and the core later
       copied a chain that was being shifted again.
     - medium
     - The core reset has a synchroniser in ``clk_ring``. While it is asserted
       ``ring_load_i`` is ignored and a pending request is cancelled. The
       controller waits 10 ring cycles after a load.
     - ``reset_core``, a load during the core reset, then a load that takes
       effect. ``reset_xfer``, a core or ring reset in each cycle of a load
       handshake.
     - passes
   * - R8
     - A hit stored before its pixel was masked was still reported.
     - medium
     - The match bit is qualified by the active mask bit, so such hits expire
       unread.
     - ``masks``, a hit, then a load through the ring that masks the pixel,
       then the matching trigger
     - passes
   * - R9
     - Bypassing an output buffer or queue that looked empty while a read was
       in flight reordered beats. Reading a queue row in the cycle the other
       port writes it is undefined for the 2P macro.
     - medium
     - Empty means nothing stored and no read in flight. No bank row is read in
       the cycle in which it is written.
     - ``ready``, ``evt_ready_i`` in every pattern of period two to four. The
       sign-off gate-level check runs the bench on the synthesized and final
       netlists with the kit's SRAM models.
     - passes, at gate level in both levels
   * - R10
     - Ring port budgets of 50 ns and 35 ns cannot hold in ``shift``, where
       ``clk_ring`` runs at 40 ns.
     - medium
     - In ``shift`` every port has 10 ns (25% of 40 ns).
     - early sign-off run in both modes at both levels
     - passes in continuous integration
   * - R11
     - The trunk check failed on every trunk, because the via stacks from the
       cell pins up to Metal5 land on Metal2 to Metal4.
     - medium
     - The non-default rule applies on every layer that a trunk touches, and
       the report lists pin-access stacks apart.
     - trunk report on each routed database, and once on a layout routed
       without the rule, where it must fail
     - passes on both routed levels, and fails at each level without the
       rule
   * - R12
     - With the 1P macros under the partitions, about 230 signals of each
       partition had to cross or go round them. The strip above the keep-out
       is only about 114 um tall, less than the macro.
     - medium
     - The 1P macros sit on the south edge west of the keep-out, mirrored so
       that their pins face north, and the logic band lies directly under the
       partitions.
     - global route of the placed top without overflow, floorplan check of
       keep-out and macro orientation
     - passes
   * - C1
     - After a stall of more than 256 crossings the 240-crossing guard, taken
       from the 8-bit difference of count and expiry, wrapped itself. Cells
       took hits again, and a trigger reported hits from the wrong crossing.
     - high
     - An exact 10-bit saturating lag count drives the guard. Past 240
       crossings, new triggers are marked and give ``OV`` events without hits,
       and the core restarts once the unmarked triggers have been served and the
       FIFO is empty.
     - ``backpressure``, a stall of more than 256 crossings with untriggered
       hits on crossings that later triggers alias, then traffic
     - passes
   * - C2
     - An asynchronous assertion of ``rst_bx_n``, or of the core reset's copy
       in ``clk_bx``, could hit the FIFO write side or the trigger number,
       which survive one of the two resets, in mid-update.
     - high
     - Both resets are synchronised on both edges inside ``clk_bx``.
     - ``reset_min``, resets at their minimum length, alone and together,
       from a random start state. ``reset_xfer``, a reset in each cycle of a
       trigger's transfer between the clocks. ``reset_bx``.
     - passes
   * - C3
     - The flush ended while the last old trigger was still in service, so a
       hit of the new count matched the old trigger.
     - high
     - The flush ends only when the reset is released, the FIFO is empty and
       all four columns have ended the last popped trigger.
     - ``reset_bx``, released while a 128-hit trigger is in service, with more
       triggers queued behind it
     - passes
   * - C4
     - At short trigger latencies, hits still counting ToT had not closed when
       their trigger matched, and were lost without a flag.
     - medium
     - The active latency is the loaded one clamped to 17 to 200 crossings.
     - ``masks``, loads of 5 and 250 clamped to 17 and 200, with hits
       matched at both. No run has a ToT 15 hit at a latency of 17.
     - passes, ToT 15 at 17 not covered
   * - C5
     - The cell-overflow flag was set on whichever event ended next, not on the
       events whose crossing had lost a hit.
     - medium
     - Each column keeps the timestamp of its newest dropped hit and flags
       every event until expiry passes it.
     - ``overflow``, full slots with each pair alone in its column, the flag
       checked against the model
     - passes
   * - D1
     - On the frozen outline the grid stage ran the strip's regular TopMetal1
       straps through the partitions, where they touched the partitions' clock
       spines (567 faults at the partitions' edges in the top's LVS). The grid
       check passed, because those straps were also what joined the TopMetal2
       straps over the partitions to the strip.
     - high
     - The grid stage cuts the strip's straps back at the partitions' halo and
       gives each channel a strap of its own, VSS, VDD and VSS from west to
       east, which joins the straps over the partitions to the strip.
     - the top's whole sign-off run (LVS and grid), the grid check of the
       placed top
     - passes
   * - D2
     - The core reset reached the partitions from the synchroniser through a
       chain of repair buffers across the strip, 2.6 ns after the clock at the
       partition's pin, where the partition's constraints allow 1.5 ns. The
       flat recovery margin into group 7 of a partition was 0.085 ns.
     - medium
     - One release register for each partition, boxed under its reset pin, and
       one for the top's own logic, so that the whole block leaves reset at
       the third ``clk_core`` edge after ``rst_core_n`` rises.
     - flat timing of the routed block (recovery into the partitions
       +1.364 ns at slow), ``reset_core``, ``reset_min`` and ``reset_xfer``
     - passes
   * - D3
     - With the strip 19 um lower, the placer put 274 of the strip's
       registers into the north buffer band and routed their nets up the
       channels (global route 6,135 tracks over capacity on 2,455 edges).
     - medium
     - The band is blocked until the clock tree stage places the port buffers
       in it.
     - global route of the placed top (4 tracks on 4 edges, all with free
       tracks)
     - passes
   * - D4
     - The detailed router left trunk runs off Metal5 and TopMetal1, or at
       the plain width, where the trunk's spacing was tight: beside a
       TopMetal1 strap up a channel that stood off the regular pattern, along
       the keep-out's edge, and where a spine wandered over four tracks. The
       rerouting rounds did not settle.
     - medium
     - The partition's spine buffers are fixed in a strap gap, the channel
       straps stop just below the partitions, the keep-out's blockage on
       Metal5 and TopMetal1 has a margin of the trunk's spacing, and a net that
       returns to the rounds gets wider blockages each time.
     - trunk report of each clock at both levels
     - passes
   * - D5
     - The ring's west input pins and east output pins stood at different
       heights, so neighbouring blocks in the row could not join by abutment.
     - medium
     - Each ``ring_*_i`` pin faces its ``ring_*_o`` pin at the same height,
       just above the keep-out.
     - floorplan check of the routed top, seen to fail on the first pass's
       layout (``ring_data_i`` at 344.82 um against ``ring_data_o`` at
       242.34 um)
     - passes
   * - D6
     - The row whose lower edge lay on the rounded keep-out's upper edge put
       its cells' supply rails 0.22 um into the rounded keep-out. They stayed
       outside the specification's one tenth of the height.
     - low
     - Rows keep the 10 um halo above the keep-out as well, and the floorplan
       check counts the rails' overhang and each wire's width.
     - floorplan check of the routed top
     - passes
   * - D7
     - After the release register of D2, the sign-off command no longer
       decides in its time limit that mutant ``dcol_group.sv:38``
       (``block_copy`` never reset) is equivalent, and the top catches 25 of
       30 against a bar of 26. The merge pointer mutant is now caught.
     - medium
     - None in the design. The equivalence is argued in the survivors'
       record and proved at the group's outputs by ``make mutant-proof``.
     - ``make mutant-proof``
     - open, listed in ``signoff/pending``
   * - D8
     - On one intermediate layout the thinnest flat path was the merge's pop
       register into a partition's queue count (+0.076 ns at slow): 1 to
       1.2 mm across the strip, then 4 ns inside the partition. The
       partition's timing model read it about 0.27 ns more optimistically than
       flat timing did, so the top's own repair did not see it. Measured on
       every input of a partition, the model read setup up to 0.56 ns and
       hold up to 0.09 ns better than flat timing, because its setup and hold
       arcs were written without the grade's derates, which the top applies
       to delay arcs only.
     - medium
     - The partition's views, its early model and the block's hand-off model
       take their setup and hold arcs from a model written with the derates in
       force, and the top was laid out again with them. A model may now read
       an input at most 20 ps (setup, slow) or 60 ps (hold, fast) better than
       flat timing.
     - ``make dcb-model-check`` (+0.001 ns setup, +0.053 ns hold on the
       final layout; from release 1.3 both modes, +0.001 ns and +0.009 ns
       with flat timing on the top's port references), flat timing of the
       routed block
     - passes
   * - D9
     - Flat timing took the top's port references from the mean clock
       arrival over every register, the partitions' included, while the
       top's sign-off takes the mean over its own registers, with the
       partitions as models. The two timed the ports from other registers,
       which showed as 53 ps of hold on the partitions' scan inputs that the
       model check allowed for. In ``shift`` the model check failed at the
       reset pins by 1.9 ns, because the reset bound ignores clock latency
       and a model's recovery arc has it taken off.
     - low
     - Flat timing reads a copy of the top's constraints that names the
       reference registers of the model session of the same mode and corner.
       The model check runs in both modes at 20 ps for setup and hold, and
       leaves out the reset pins in ``shift``, whose bound flat timing
       judges.
     - ``make dcb-model-check`` (+0.001 ns setup, +0.009 ns hold, both
       modes), ``make dcb-flat-timing`` (+0.094 ns on the reset bound in
       ``shift`` at slow on run R35's build, +0.230 ns on run R38's),
       ``runs/partition_models.rst``
     - fixed in release 1.3
   * - D10
     - Release 1.3 laid the top out again with the south pins and every port
       buffer at release 1.1's places, and still 24 of 617 pins' antenna
       figures in its abstract differed from release 1.1's, which the chip
       had checked: the clock ports' first buffers and diodes, the scan
       enable's and test mode's first cells, and nineteen ports whose wires
       the router laid a few tracks apart (``clk_ring``'s cumulative area
       ratio 852 to 1,191, ``scan_en_i``'s 64 to 131).
     - low
     - The clock tree stage gives every port net release 1.1's first cells
       at their places, the route stage the clock ports' diodes, and the ECO
       stage release 1.1's wires as fixed wiring, with the cells that the new
       placement had put under them moved aside.
     - ``make dcb-abstract-check`` (all 617 pins equal on run R38's
       build), ``runs/release_1_3.rst``
     - fixed in release 1.3
   * - E1
     - A ring controller that raises the latency and resumes triggers at
       once gets events that look complete and are not. With the latency
       raised from 20 to 110 crossings and triggers resumed right after the
       load, every trigger captured up to 87 crossings after the load names a
       crossing whose hits the expiry has already freed, and its event
       arrives with no hits and no flag. Every other loss of the block is
       flagged.
     - medium
     - From release 1.2 the top flags an event whose trigger timestamp has
       expired when the trigger is served with the cell-overflow bits of all
       four double columns (specification, "Latency cut"). The usage rule
       stays. The change is a patch to ``trig_ctrl`` and an ECO on the routed
       top, and the partition does not change.
     - ``masks`` (rise 20 to 110 and fall 200 to 20), ``reset_core`` (rise,
       then core reset), ``reset_bx`` (rise copied during a flush), the
       model's latency-cut tests, the release 1.2 sign-off run
     - fixed in release 1.2
   * - P1
     - Release 1.2 used 68.40 mW on the workload at typical, 74% of it in the
       four partitions. In each partition 1,039 of 3,087 flip-flops saw every
       clock edge, among them the groups' broadcast copies (1.30 mW), which
       change once a crossing, and the edge flip-flops (0.75 mW), which
       change only with a discriminator. Between bursts a partition still
       used 70% of its burst power.
     - medium
     - Release 1.3 gates the partition's slot timestamps, edge flip-flops,
       broadcast copies, drain data, column end and queue registers through
       ``cg_cell`` (65 gates), each open only in cycles in which a register
       behind it changes, and lays both levels out again on release 1.1's
       outline and pins. The top's own gates were tried and taken out again,
       because their trunk nets did not route under the grade's rule.
     - the power budget before and after (``runs/power_budget.rst``), runs
       R26 and R27, the bench's twelve runs on RTL and netlists
     - fixed in release 1.3
   * - V1
     - The bench that counts at a release tested masks on 8 of the 512
       pixels and a disabled double column with hits in row 7 alone, one
       group of eight. Release 1.3 gave every group a copy of the column
       enable for its clock gates, and a copy stuck at 1 in any of groups 1
       to 7 let a disabled column report hits without a failing run. The
       drawn mutant of that kind in group 4 of column 2 survived at a
       release, where the column enable bench did not count.
     - medium
     - The bench's ``masks`` run masks one pixel on each side of every
       group of every double column, with its pair and the neighbouring
       pairs hit in the same crossing, and disables each double column in
       turn with hits in every group before and after the disabling load
       and after the load that enables it again. Every planned event is
       checked hit by hit. The column enable bench was folded in and
       removed. The interface states the outcomes that the checks rely on.
     - ``masks``, ``make bench-faults`` (eight stuck enable copies and two
       ignored masks fail), ``runs/bench_masks_enables.rst``, the mutant
       runs of release 1.3.1
     - fixed in release 1.3.1
   * - E2
     - The partition's ``trig_ready_o`` was high while the core reset held
       the column, because that was its reset value. A trigger offered at
       the partition's boundary in any cycle of the reset completed the
       handshake and left no end-of-event entry, so it was lost. Inside the
       block ``trig_valid_i`` comes from a flop of the same reset and is low
       then, so the block's own ports never showed it, but the partition's
       port broke the rule that no port takes a transfer while the logic
       behind it is in reset.
     - low
     - ``trig_ready_o`` resets low and rises at the first ``clk_core`` edge
       after the release (one flop). Both levels were laid out again on
       release 1.1's outline and pins, with the top's abstract unchanged.
     - ``make partition-reset`` (a trigger offered in each cycle of the
       reset and in the first cycle after it, from
       ``tests/cases/trigger_in_reset.txt``), ``make
       partition-reset-fails``, ``runs/partition_reset.rst``
     - fixed in release 1.3.1
   * - A1
     - Release 1.3's power work left the routed cells at 54.61% of the
       partition's frozen core and 53.84% of the block's, over the bands of
       53.5% and 52.5%. Its causes, read in release 1.3.1's layouts: the
       tree builder's 150 um spacing gave one gated tree seven levels and
       set every other entry's delay chain; chains stitched before the tree
       crossed subtrees and each such link took a hold buffer at slow; hold
       was padded on estimates and into the SRAMs with 0.1 ns more than the
       constraints ask; 17 gates opened on eight-bit compares; the top's
       length-limited repair of the constant enable trees cut every other
       net at 400 um (956 cells), and every scan enable driver had been
       raised to the fourth strength.
     - medium
     - Leaf trees at 300 um with buffers up to the eighth strength; chains
       ordered by clock path after the tree; the SRAMs clocked 0.4 ns ahead;
       hold repaired to zero before routing; strobe enables in place of 17
       compares; the top's length limit held to the enable trees, and nets
       over 1,000 um of routed wire cut at 800 um in the ECO stage; scan
       enable drivers raised by measured slew;
       power recovery on global routes; the column end's stamp gate and the
       eight control gates taken out in the order of the gate ranking.
     - trial layouts X0 to X13 and layouts L6 to L8
       (``runs/release_1_4.rst``), ``make dcol-check-floorplan-routed dcb-check-floorplan``,
       ``make enable-proof enable-proof-fails``, ``make area-budget-1-4``,
       ``runs/gate_ranking.rst``, ``runs/gate_removal.rst``, the sign-off
       runs of release 1.4
     - fixed in release 1.4
   * - F1
     - The cell-overflow record took the eight-bit stamp of every drop and
       cleared when expiry stepped to it. During an overrun the count runs
       more than 256 crossings ahead of expiry, so a drop under the block at
       ``s + 255`` wrote the stamp ``s - 1``. Expiry stepped to that stamp
       while the trigger of ``s``, accepted before the overrun, still
       waited, and its event went out without the cell-overflow bit of the
       column that had dropped a hit in crossing ``s``.
     - medium
     - A drop under the block, taken two edges late as the drop flags are,
       sets the record and keeps its stamp, and the record does not clear
       while the block is up. The restart's cover takes every crossing up
       to the restart count. No other eight-bit stamp meets expiry across a
       lag over 256: the cells take no hits under the block, and the
       triggers served normally lie within 240 crossings of expiry.
     - ``backpressure`` (the case above, with the drop judged a sure cell
       overflow and the trigger during the overrun checked for ``OV``); on
       the column end of release 1.4 the run fails with "cell overflow of
       column 3 missing"
     - fixed in release 1.5
   * - F2
     - The last stage of the ``clk_bx`` reset synchroniser cleared the
       crossing counter and fed the core's crossing-state synchroniser at
       the same edge. The Gray count jumped to zero in several bits while
       the flag fell, and the two crossed through separate synchronisers, so
       a core edge could take the cleared or a mixed count one edge before
       the flag, with ``bx_tick`` high and trigger control running: a
       trigger popped then took its latency cut from that count, and a hit
       taken then was stamped with it.
     - medium
     - One ``clk_bx`` flop behind the flag clears the counter one edge
       later, with its test-mode bypass. The count's clear then reaches the
       core at least a crossing after the flag. No other multi-bit value is
       cleared at the edge of the flag that guards it.
     - ``make bx-clear-order`` (ten crossing resets at random phases in
       traffic and four in test mode, checked at every ``clk_bx`` edge),
       ``make bx-clear-order-fails`` (the counter cleared by the flag
       itself fails at the first reset)
     - fixed in release 1.5
   * - F3
     - The interface promised that a rising edge less than 6.5 ns after a
       ``clk_bx`` edge takes the previous count and one 15.5 ns or more
       after it the new one, and no constraint or check held either figure.
       On release 1.4's layout the window was 6.81 to 17.02 ns at slow. At
       slow both synchronisers' setup and hold (1.2 ns) and the early and
       late spread of the count and clock arrivals add more than 2 ns to
       the one period that the figures assumed, so no layout meets 15.5 ns
       there.
     - medium
     - The interface states the measured late figure with 0.5 ns for the
       layout, 18.0 ns. The early figure of 6.5 ns holds and stays. The
       routed layout is held to both at slow and fast by an own check of
       ``make signoff``.
     - ``make stamp-window`` (release 1.5: 7.09 to 17.52 ns at slow, 7.30
       to 15.57 ns at fast), ``make stamp-window-fails`` (one discriminator
       2 ns late fails the early figure)
     - the late figure is stated as measured in release 1.5
