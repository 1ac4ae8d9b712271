Ptarmigan-DCB specification
===========================

Ptarmigan-DCB is the hit buffer and trigger matcher under eight pixel columns
of the readout chip. It stores the hits of four double columns (64 pixel pairs
each, 512 pixels), and for every accepted trigger it sends one event with the
hits whose crossing timestamp equals the trigger's timestamp. It is built on
IHP SG13G2 and closed at 137.5 MHz at the slow corner (1.08 V, 125 C), with a
7% late derate on top of 5% OCV.

What is seen at the ports and in the configuration is specified in the
Ptarmigan-DCB interface, and this document does not repeat it. Sizes come
from the first full pass through synthesis, placement and routing, and figures
marked (estimate) are still estimates.

RTL freeze. The RTL is frozen as of this revision. A later change needs a
reason from a run report, a design review or a failing test.

Releases. Release 1.1 is the design without the latency cut below.
Release 1.2 adds that cut to the top and was made as a patch to release
1.1's RTL and an ECO on its routed top, with the partition unchanged. The
RTL in ``rtl/`` is release 1.2's design. Text marked "from release 1.2"
describes the function that release 1.1 lacks.

Levels and names
----------------

One double column with its queue is hardened as the partition ``dcol`` and
placed four times in the same orientation, ``u_dcol0`` to ``u_dcol3`` from west to
east. The top level ``dcb`` holds everything else. ``dcol`` is signed off first,
then ``dcb`` with the partitions' timing views.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - own synthesized cells
     - macros
   * - ``dcb``
     - 1
     - 12,264
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind ``sram_1p_256x64``
   * - ``dcol``
     - 4 (``u_dcol0`` to ``u_dcol3``)
     - 17,471 each
     - two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``sram_2p_256x32``

The block holds 82,148 synthesized cells and ten macros. Scan, the clock trees
and repair add to this in layout.

The parameter ``HIT_SLOTS`` sets the hit slots per pixel-pair cell and moves the
size more than anything else. It is 2, chosen from the cell count of the first
synthesis, and 1 to 3 are accepted. It is never used to pad or trim the
design. The figures below are for 2.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk_core``
     - 137.5 MHz (7.272 ns)
     - 25 MHz
     - cells, column ends, queues, trigger control, merge, formatter, output
       buffer, active configuration
   * - ``clk_bx``
     - 40 MHz (25 ns)
     - 25 MHz
     - crossing counter, trigger capture, trigger FIFO write side and storage
   * - ``clk_ring``
     - 10 MHz (100 ns)
     - 25 MHz
     - configuration shift chain and its control

The three clocks are asynchronous to each other, and each SDC clock takes the
name of its port. Setup uncertainty is 3% of the period (0.219 ns, 0.75 ns and
3.0 ns in ``func``, 1.2 ns in ``shift``) and hold uncertainty is 50 ps. The
modes are ``func`` and ``shift`` (scan shift). In ``shift`` every clock pin is
driven at 25 MHz and every scan chain stays inside one domain, so no lockup
latches are needed.

Resets
------

Each domain has its own active-low reset. The core reset also clears logic in
``clk_bx`` and ``clk_ring``, so it has a copy in each of those domains. The reset
synchronisers sit in ``dcb``, and ``dcol`` receives the released core reset from
a flop of the top, timed as a recovery path.

The core reset is released through two synchroniser flops and one more
register stage. That stage has five flops, one for the top's own logic and one
for each double column, so the release reaches every ``clk_core`` flop of the
block at the same edge, the third after ``rst_core_n`` rises. Each column's
flop is placed at that partition's reset pin. The first routed pass drove the
partitions straight from the synchroniser, across the strip and through a chain
of repair buffers, and the flat recovery margin into the farthest cell group was
0.085 ns. From a flop at the pin, the wire in the top is short and the
partition's own budget of 1.5 ns at its input holds.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - synchroniser (``rst_sync``)
     - clears
   * - ``rst_core_n``
     - ``clk_core``
     - asserted asynchronously, released through two flops and a register stage
     - cells, column ends and queues (through the partitions' ``rst_core_n``),
       FIFO read side, trigger control, merge, formatter, output buffer,
       active configuration
   * - ``rst_core_n``
     - ``clk_bx``
     - synchronised on both edges
     - FIFO write side, read pointer synchroniser, capture's core-reset state
   * - ``rst_core_n``
     - ``clk_ring``
     - synchronised on both edges
     - load request and acknowledge synchroniser
   * - ``rst_bx_n``
     - ``clk_bx``
     - synchronised on both edges
     - crossing counter, trigger number, refused count, capture's flush and
       overrun state, the crossing-domain state flag
   * - ``rst_ring_n``
     - ``clk_ring``
     - synchronised on both edges
     - ring control and forwarding registers (the shift chain has no reset)

Inside ``clk_bx`` both resets are synchronised on assertion as well as on
release, because each of them leaves logic standing that the other clears. The
trigger number survives a core reset and the FIFO write side survives a
crossing-domain reset, and both are written at the same edges from the same
capture decision. An asynchronous assertion of one reset could change the
capture state in the middle of a cycle and corrupt an entry, the Gray write
pointer or the number held by the other. The core reset's copy in
``clk_ring`` is synchronised on both edges for the same reason, because it
clears the load state that holds the shift chain still, and the chain survives
every reset. The synchronised resets drive the flops' asynchronous reset pins
and are timed as recovery and removal paths.

The crossing counter must not jump while the core is still using its count,
because a Gray count that jumps to zero changes several bits at once. The
crossing-domain state flag is the last stage of the ``rst_bx_n``
synchroniser, and one more ``clk_bx`` flop behind it clears the counter, so
the counter is cleared one ``clk_bx`` edge after the flag falls. At the
release the flag rises at one edge and the counter leaves reset at the next,
so the count that the core receives is zero while the flag already shows the
crossing domain running, and then steps by one. The core is therefore in its
flush whenever the count it receives can jump.

``test_mode_i`` high bypasses every reset synchroniser and drives the reset
straight from its pin. Trigger capture and the ring's load logic read the
core reset as data from the last stage of its synchroniser, never through the
bypass. The minimum length of each reset and what a reset of
one domain alone does are given in the Ptarmigan-DCB interface, section
"Clocks and resets".

The bypasses are nine two-input choices in ``rst_sync``, each one
``sg13g2_mux2_1`` in the netlist:

.. list-table::
   :header-rows: 1

   * - net
     - arms (``test_mode_i`` low / high)
     - drives
   * - ``core_rst_n``
     - ``core_copy`` / ``rst_core_n``
     - the top's ``clk_core`` flops, and as data the clock gate of the active
       configuration
   * - ``column_rst_n[3:0]``
     - ``column_copy[d]`` / ``rst_core_n``
     - the reset pin of each partition
   * - ``bx_rst_n``
     - ``u_bx`` last stage / ``rst_bx_n``
     - trigger capture, and the first stage of the core's crossing-domain
       state synchroniser
   * - ``bx_count_rst_n``
     - ``bx_count_state`` / ``rst_bx_n``
     - crossing counter
   * - ``bx_core_rst_n``
     - ``u_bx_core`` last stage / ``rst_core_n``
     - FIFO write side and the overrun synchroniser
   * - ``ring_rst_n``
     - ``u_ring`` last stage / ``rst_ring_n``
     - the ring's control flops, and as data its shift enable

A choice in front of a clear or a synchroniser's first stage can pulse when
its select and an arm change together, and synthesis warns about every such
choice. They stay clean when ``test_mode_i`` changes only while both arms are
at the asserted level: all three reset pins low, each for at least its
minimum length, so that each synchroniser's last stage and
``bx_count_state`` are low as well (three edges of its clock, four for
``bx_count_state``, while ``core_copy`` and ``column_copy`` are cleared by
the pin itself). After a scan shift the synchroniser flops hold scan data,
so the resets stay low for three more edges of each clock with ``scan_en_i``
low before ``test_mode_i`` falls. In functional use ``test_mode_i`` is tied
low.

In a four-state run from power-up, the netlist gives an unknown at
``q_pop_i[1]`` of ``u_dcol1`` and ``u_dcol3`` where the RTL gives a value.
The merge's choice of one or two words (``take_two``) has equal arms there
while its select, formed from the partitions' end-of-event valid flags and the
merge's own record, is still unknown. Every source of that select is a flop
cleared by the core reset, so the unknown ends when the core reset is
asserted, and power-up must assert all three resets.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - module
     - level
     - clock
     - job
   * - ``dcol_cell``
     - ``dcol``, 64
     - ``clk_core``
     - synchronises a pixel pair, stores its hits in ``HIT_SLOTS`` slots
   * - ``dcol_group``
     - ``dcol``, 8
     - ``clk_core``
     - local copies of the column's inputs, 16-slot one-hot, any flag, group
       data, clock gate of its cells
   * - ``dcol_arb``
     - ``dcol``
     - ``clk_core``
     - column-level priority over the eight groups
   * - ``dcol_end``
     - ``dcol``
     - ``clk_core``
     - trigger register, hit word, end of event, cell-overflow record
   * - ``dcol_queue``
     - ``dcol``
     - ``clk_core``
     - 512-word hit queue in two ``sram_2p_256x32``, status queue
   * - ``bx_counter``
     - ``dcb``
     - ``clk_bx``
     - 8-bit crossing counter and its Gray copy
   * - ``bx_track``
     - ``dcb``
     - ``clk_core``
     - core copy of the count (``bx_count``) and the crossing tick
       (``bx_tick``)
   * - ``trig_capture``
     - ``dcb``
     - ``clk_bx``
     - accepts, numbers and marks triggers, counts refused ones
   * - ``trig_fifo``
     - ``dcb``
     - both
     - 16-entry asynchronous FIFO into the core
   * - ``trig_ctrl``
     - ``dcb``
     - ``clk_core``
     - serves triggers, owns expiry, overrun, flush and restart
   * - ``evt_merge``
     - ``dcb``
     - ``clk_core``
     - round-robin merge of the four queues
   * - ``evt_format``
     - ``dcb``
     - ``clk_core``
     - header queue, header, hit and trailer beats
   * - ``out_buf``
     - ``dcb``
     - ``clk_core``
     - 520-beat buffer, 512 of them in two ``sram_1p_256x64``, skid buffer at
       the pins
   * - ``cfg_ring``
     - ``dcb``
     - ``clk_ring``
     - 524-bit shift chain, forwarding, load request
   * - ``cfg_active``
     - ``dcb``
     - ``clk_core``
     - active configuration, load acknowledge
   * - ``rst_sync``
     - ``dcb``
     - each
     - reset synchronisers, built on ``sync_2ff``
   * - ``flop_fifo``
     - ``dcb``
     - ``clk_core``
     - four-entry flop FIFO of the header queue, the merge's item queue and
       the output buffer's read queue
   * - ``sync_2ff``, ``cg_cell``
     - both
     - each
     - two-flop synchroniser and clock gate wrappers
   * - ``sram_2p_256x32``, ``sram_1p_256x64``
     - ``dcol``, ``dcb``
     - ``clk_core``
     - SRAM macro wrappers

Pixel-pair cell
~~~~~~~~~~~~~~~

Each cell synchronises its two discriminators into ``clk_core`` with
``sync_2ff`` and detects rising edges. A rising edge takes a free slot and
writes the core's count (``bx_count_i``), the side and an open flag. The edge
is dropped when no slot is free, when the pixel is masked or the column is
disabled, while ``flush_i`` is high or while ``hit_block_i`` is high. Drops of
an unmasked pixel in an enabled column outside a flush are cell overflows, and
the cell reports them to ``dcol_end``. The flush takes priority over the block,
so no drop during a flush is an overflow. When both sides rise together and
one slot is free, side 0 takes it. A slot freed in a cycle is not reused in
that cycle. The mask bits come straight from ``cfg_mask_i``, and the enable
from the group's copy of ``cfg_enable_i``, one cycle later.

While the pixel stays high, the open slot counts ``bx_tick_i`` as its ToT,
saturating at 15. A tick in the cycle of the rising edge is not counted, and
one in the cycle of the falling edge is. The falling edge, or the 15th tick,
closes the slot. In the match cycle of a trigger, every closed slot whose
timestamp equals the group's trigger copy sets its match bit, qualified by the
pixel's active mask bit and the column enable. A slot is freed when it is read
out, by ``flush_i``, or when ``exp_step_i`` comes with its timestamp on
``exp_ts_i`` while it is closed and its match bit is clear. An open slot never
expires. A slot granted in the cycle of a flush still delivers its word.

Group and drain
~~~~~~~~~~~~~~~

Eight groups of eight cells (rows ``8g`` to ``8g+7``) sit above each other,
group 0 at the north. Each ``dcol_group`` registers its own copy of every
signal that reaches its cells (trigger timestamp and match strobe, count and
tick, expiry, block, flush and column enable). It computes the one-hot of its
first set match bit over its 16 slots and holds a ``cg_cell`` that clocks its
slots only in cycles in which a slot can change. From release 1.3 six more
gates clock the group's slot timestamps (when a cell takes a hit), edge
flip-flops (when a synchronised discriminator differs from its edge
flip-flop), count copy, expiry copy, trigger and control copies and drain
data (when the any flag is set). From release 1.4 the count copy's gate opens
on ``bx_tick_i`` and the expiry copy's on ``exp_step_i`` or ``flush_i``, and
the trigger and control copies lose their gate and load at every edge. Every
gate's test enable is ``test_mode_i``.

The group's any flag is a register kept equal to the OR of its match bits, so
the grant-and-clear loop starts at a flop. ``dcol_arb`` grants the first group
whose any flag is set, and the grant returns to that group, which clears the
chosen match bit in the same cycle. This loop is the critical path of the
block (see "Timing budgets"). The granted slot's hit is registered in the group
and again at the column, one hit per cycle. Within a group the hits come by
row, then side, then slot, so in a pair side 0's hits go before side 1's
whichever slot holds them. This gives the hit order of the Ptarmigan-DCB
interface, section "Event output".

Column end and queue
~~~~~~~~~~~~~~~~~~~~

``dcol_end`` registers the trigger from the top (``trig_valid_i``,
``trig_ts_i``, ``trig_skip_i``) and sends it to the eight group copies.
``trig_ready_o`` is low while ``rst_core_n`` is low and in the first cycle
after its release, rises at the first ``clk_core`` edge after the release, and
falls at the edge that takes a trigger. The port therefore never shows ready
while the column's registers are held in reset, where a trigger taken would be
lost. The column end forms the 19-bit hit word from the granted row, side
and ToT and the timestamp in its trigger register, which equals the slot's by
the match rule. It counts the words written for the event, and ends the event
once no match bit is left and the drain pipeline is empty. It then writes the
end-of-event entry (word count, queue overflow, cell overflow) and raises
``trig_ready_o``. A skipped trigger runs the same sequence without the match
strobe, so no match bit is set.

Counting the edge that takes ``trig_valid_i`` as edge 1, the group copies take
the trigger at edge 2, the match bits are set at edge 3, the first grant comes
at edge 4 and the first hit word at edge 5. Through the bypass of an empty
queue the word reaches ``q_data_o`` at edge 6. The end-of-event entry of an
event with ``N`` hits reaches ``q_end_valid_o`` at edge ``N + 6``, and that of
an empty or skipped trigger at edge 6.

``dcol_end`` also keeps the cell-overflow record of the column, a stamp and a
valid bit. The stamp is the crossing count that the cell held at the drop, and
each drop outside an overrun overwrites it. While the record is valid, every
end-of-event entry carries the cell-overflow bit. The expiry step of the stamp
clears it, and a drop in the same cycle wins over the clear. During an
overrun the count can run more than 256 crossings ahead of expiry, so a stamp
taken then could alias an older crossing. A drop while the cells' block is up
therefore sets the valid bit and keeps the stamp, and the record does not
clear while the block is up. The column end delays ``hit_block_i`` by two
cycles for both, in step with the drop flags. The restart's record (section
"Restart") covers every crossing up to the restart. A flush does not clear the
record, but the core reset does. A restart can move the expiry timestamp past
the stamp, and the bit then stays set until expiry comes round to the stamp
again, up to one further wrap of the count, which the interface allows.

``dcol_queue`` holds 512 hit words in two ``sram_2p_256x32``, interleaved by
word address. The 512 count every word that the partition holds, in the banks,
in reads in flight, in the prefetch buffer and at the outputs. Port A writes
one word per cycle. Port B reads both banks at once. A word written at edge
``t`` is read at ``t + 1``, taken by a capture register at the macros' output
pins at ``t + 2`` and shown at ``q_data_o`` at ``t + 3`` from a prefetch buffer
of six words, whose first two are the outputs. The top pops one word or two
per cycle, and ``q_pop_i`` of ``2'b10`` is illegal. While ``q_valid_o`` is low,
``q_data_o`` keeps stale words. The word takes bits ``[18:0]`` of the macro,
and bits ``[31:19]`` are written as zero. No row is read in the cycle in which
its bank writes it, because the macro has no conflict handling. An empty queue
is bypassed, where empty means nothing stored and no read in flight. A matched
hit that finds the queue full is removed from its cell and dropped, and the
entry carries the queue-overflow bit. The macros' ``A_DLY`` and ``B_DLY`` are
tied high and their BIST inputs are tied off.

End-of-event entries go into a status queue of four flop entries, read by the
top through ``q_end_*`` beside the hit words. The queue takes an entry only
when its fourth entry is free at the start of the cycle, so the entry is never
dropped, and until then the column waits with ``trig_ready_o`` low.

Crossing count and trigger capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bx_counter`` counts crossings in ``clk_bx`` and keeps a registered Gray copy.
``bx_track`` synchronises the Gray copy into ``clk_core``, converts it back to
binary and registers ``bx_count``. It raises ``bx_tick`` for one cycle whenever
the count changes. Both go to the columns and to ``trig_ctrl``. For three core
cycles after the core reset the copy holds the synchroniser's reset value, and
it ticks once when the count arrives. The restart of ``trig_ctrl`` outlasts
this. Its ``flush_i`` keeps the cells empty, and it sets the expiry from the
loaded count.

``trig_capture`` samples ``trig_i`` on every ``clk_bx`` edge and writes an
accepted trigger into ``trig_fifo`` at that same edge, because a cycle of
``clk_bx`` more would break the latency bound. An entry holds 33 bits: the
trigger number (16), the raw count (8), the refused count (8) and the overrun
mark (1). The raw count is the counter's value during the ``clk_bx`` cycle that
ends at the sampling edge. Refusals after the last accepted trigger go into
the entry of the next accepted one. A trigger is accepted when the FIFO has
room, the core is out of reset and no flush is running. The capture learns
the flush and the overrun from the core through synchronisers. The flush
synchroniser resets to "flush running" with ``rst_bx_n``, so after that reset
capture refuses and counts for at least two edges after the release, until
the core's flush state arrives.

``trig_fifo`` has 16 entries of flop storage in ``clk_bx``, Gray pointers and
``sync_2ff`` on both pointers. The core reads an entry only after the
synchronised write pointer shows it, so the entry has been stable for at least
two core edges when it is read.

Trigger control
~~~~~~~~~~~~~~~

``trig_ctrl`` pops the oldest trigger when all four columns show
``trig_ready_o``, the four-entry header queue has room and no restart is
running. It ignores ``trig_ready_o`` for the two cycles after ``trig_valid_i``,
because the columns lower it only once their trigger register has taken the
trigger. It subtracts the active latency from the raw count to get the trigger
timestamp and sends it to the four columns in one cycle. Triggers served
during a flush and triggers with the overrun mark go out with ``trig_skip_i``.

``trig_ctrl`` clamps the loaded latency to 17 to 200 crossings and registers
it, and the header's latency field is the clamped value. The event's header
fields (trigger number, timestamp, refused count, ``TR``, ``OV``, latency) and
the restart flag go into the header queue, which sits in the formatter.
``trig_ctrl`` also owns the expiry timestamp, the lag count, the overrun, the
flush and the restart, which the next section gives. Every signal it sends to
the partitions comes from a flop.

Merge and format
~~~~~~~~~~~~~~~~

``evt_merge`` takes the end-of-event entries of all four columns in one cycle,
with ``q_end_ready_i`` high on all four, so a column with no hits costs no
cycle. It serves the columns that still hold words for the current event
round-robin, and never the same column on two consecutive cycles, because a
popped column shows its next words only after the pop edge. It takes two
words when at least two remain and both are valid, and one when exactly one
remains. It takes the words that are valid before the entries arrive, because
the words of the next event can only be written after every column has ended
the current one. The event is complete when all four entries are in and their
word counts have been taken. The trailer's hit count is the sum of the four
entries' word counts.

``evt_format`` sends the header beat, the hits two per beat (packing across
columns when a column ends on an odd word), and the trailer beat with the hit
count and the columns' flags. It expands each 19-bit word to the 32-bit hit
with its double column number. While the header's restart flag is set, the
trailer carries all four cell-overflow bits.

Output buffer
~~~~~~~~~~~~~

``out_buf`` is a FIFO of 520 beats, 512 in two ``sram_1p_256x64`` and 8 in
flops (a two-beat write buffer, a four-beat read queue and the two-entry skid
buffer). Bit 0 of the beat address selects the bank, so writes and reads
alternate between the banks and one beat per cycle flows in and out with
single-port macros. A read wins a bank conflict, and the write waits a cycle.
A capture register at the macros' output pins takes each read. An empty buffer
is bypassed, where empty again means nothing stored, no read in flight and an
empty read queue, so beats never overtake each other. A bypassed beat reaches
``evt_data_o`` two edges after the formatter's register. The skid buffer next
to the south pins drives ``evt_valid_o`` and ``evt_data_o`` from flops and takes
``evt_ready_i`` only into flops.

Configuration
~~~~~~~~~~~~~

``cfg_ring`` holds the 524-bit shift chain in ``clk_ring`` and the forwarding
flops for ``ring_data_o``, ``ring_shift_o`` and ``ring_load_o``. The chain has
no reset, and ``rst_ring_n`` clears the forwarding flops, ``ring_data_o``
included. A load starts a four-phase handshake. The request crosses into
``clk_core`` through ``sync_2ff``, ``cfg_active`` copies the whole chain into
the active configuration in one cycle, and the acknowledge returns through
``sync_2ff``. The chain bits cross qualified by the request, so the chain holds
still from the edge that samples ``ring_load_i`` until the handshake has
completed. An edge with ``ring_load_i`` high never shifts, even when the load
is refused. A load is refused during the core reset and while the acknowledge
of an earlier handshake is still high, which a ring reset can leave behind.
The handshake takes 7 ring cycles, and the ring controller waits 10.

``cfg_active`` holds the loaded values unchanged, and ``trig_ctrl`` clamps the
latency. Its registers sit behind a ``cg_cell`` that opens in the copy cycle
and also during the core reset, so that the reset values are applied at clock
edges. The active mask registers of each double column sit under its
partition and drive its ``cfg_mask_i`` directly.

Expiry, overrun and flush
-------------------------

A slot must stay until every trigger that can still match it has been served,
and must be freed before the 8-bit count comes round to its timestamp again.
``trig_ctrl`` keeps these rules with an expiry timestamp ``E``, the last
timestamp that has expired, which it drives on ``exp_ts_i``, and an exact lag
count.

Lag count
~~~~~~~~~

``L = count - E`` is kept as a 10-bit saturating counter. It rises by one with
every ``bx_tick`` and falls by one with every expiry step (both in one cycle
leave it unchanged). It does not wrap, so it stays exact after stalls longer
than 256 crossings. It can only saturate during an overrun, which ends with a
restart that sets it exactly.

Expiry step
~~~~~~~~~~~

A step moves ``E`` on by one crossing, at most once per cycle, and drives
``exp_step_i`` for one cycle with the new ``E`` on ``exp_ts_i``. Every closed
slot with that timestamp and a clear match bit is freed. ``E`` steps only when
all of the following hold:

* ``L > latency + 2``, counting a step still in flight, so ``E`` stays at least
  two crossings below the count minus the latency. The two crossings cover the
  race between the count's and the write pointer's synchronisers.
* The next ``E`` differs from the timestamp of the trigger in service, unless
  that trigger is skipped, until all four columns have ended it.
* The next ``E`` differs from the timestamp of the trigger at the FIFO head.
* No flush or restart is running.

A marked trigger at the head holds expiry too, except during an overrun, when
unmarked triggers may still follow the marked ones. This costs at most a few
crossings after a restart.

Latency range
~~~~~~~~~~~~~

The active latency is the loaded value clamped to 17 to 200 crossings. At 17,
every hit of the trigger's crossing has closed before its match, because ToT
is at most 15 crossings. An open slot does not match, so a shorter latency
would lose hits without a flag. At 200 the normal lag (latency plus two, plus
the wait of the oldest pending trigger) stays below the 240-crossing guard as
long as the oldest trigger waits less than 38 crossings (about 130 core
cycles).

The latency is changed only while no trigger is in flight. A rise does not
bring back hits that have already expired, so triggers are resumed no earlier
than the new latency in crossings after the load. This usage rule is the way
to get complete events, and the latency cut below flags the events that a
controller breaking it gets.

Latency cut (from release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A served trigger whose timestamp ``T`` lies at or behind ``E`` has lost every
hit of its crossing, because the expiry step of ``T`` has freed them or is
about to. ``trig_ctrl`` tests this when it pops the trigger and, for a trigger
that is not skipped, sets the same header bit as the restart's record, so the
event's trailer carries the cell-overflow bits of all four double columns.

The test works in 8 bits on the raw count, like the head comparison of the
expiry step, so that only comparisons follow the FIFO's read multiplexer. A
trigger has expired when its raw count lies in the circular window from
``count - bx_tick + 2`` up to ``E + latency`` (modulo 256). The upper end is
``T = E``. A trigger that has not expired lies at most
``count - E - latency`` crossings ahead of ``E``, so its raw count lies just
below the window, and counts above the window are newer than the count. The
lower end equals ``E + lag - exp_step + 2``, since the lag is ``count - E``
with the tick and the step still in flight. When the lag is 254 or more above
the latency the window is the upper end alone, and when the lag is below the
latency every count is in it. The bounds and the window's wrap come from
registers. The test is exact for every trigger served
within 254 crossings of its capture. A trigger that has expired and waited
longer can go unflagged. That needs a latency rise and ``evt_ready_i`` held
low for about 900 core cycles with the trigger queued behind an expired one,
because any other trigger that waits so long holds ``E`` below itself.

What each kind of change does, with ``K`` the core's count when the new
latency takes effect (the copy of the load), ``Lo`` and ``Ln`` the old and new
clamped latencies, and ``C`` a trigger's raw count:

* Unchanged latency. Nothing is flagged. ``E`` steps only while the next
  ``E`` differs from the timestamp at the FIFO head and from the one in
  service, so ``E`` stays below every queued trigger, and later triggers have
  later timestamps.
* Rise. ``E`` stands still until the count is ``Ln + 3`` crossings ahead of
  it. At the change ``E`` is ``K - Lo - 2``, or ``K - Lo - 3`` in the two
  cycles after a tick, when no trigger waits. A trigger then expires if
  ``C - Ln`` is at most that, so every trigger captured up to
  ``K + (Ln - Lo) - 3`` is flagged, one captured at ``K + (Ln - Lo) - 2`` may
  be, and a later one is not. A trigger that waits two crossings or more
  behind a flagged one is flagged too, since ``E`` moves on past it once the
  count allows. A trigger waiting at the FIFO head holds ``E`` below its old
  timestamp, so fewer crossings expire and fewer events are flagged. A rise
  of one or two crossings can flag nothing.
* Fall. Nothing is lost and nothing is flagged. Every queued trigger's
  timestamp moves later, ``E`` still stops below the head, and 17 crossings
  remain enough for the hits of ``T`` to close.
* Change while a trigger is in service. The trigger in service keeps its
  timestamp and old latency, and ``E`` holds below it until all four columns
  have ended it, so it loses nothing. The triggers behind it take the new
  latency and follow the rise or fall rule.
* Change across a restart. The restart sets ``E`` from the latency in force
  at its end, so a rise during a flush or before the core reset's restart
  loses nothing to the rise. Triggers served during a flush are skipped and
  flagged ``TR`` instead, and the restart's record covers the events after
  it as before.

The flag can therefore only mark events whose crossing has expired, and it
marks every such event with the one exception above.

Guard and overrun
~~~~~~~~~~~~~~~~~

When ``L`` exceeds 240, ``trig_ctrl`` enters the overrun. It raises
``hit_block_i`` and holds it until the restart that ends the overrun, even if
``L`` falls back under the guard, and the cells take no new hits and count
them as cell overflow. Trigger capture learns of the overrun through a
synchroniser and marks every trigger that it accepts while it sees the
overrun, so ``OV`` is the overrun state seen in ``clk_bx`` at capture. A marked
trigger gives an event flagged ``OV`` with no hits, and one served during a
flush carries both ``TR`` and ``OV``. Unmarked triggers captured before are
served normally. This is safe because their timestamps lie within 240
crossings of ``E``, so the comparison in the cells does not alias.

The overrun lasts at least 16 core cycles, long enough for every trigger that
capture accepted before it saw the overrun to reach the core. It ends with a
restart once that time has passed, the FIFO is empty and no trigger is in
service. Triggers accepted before capture sees the end of the overrun are
still marked.

Flush
~~~~~

The core enters the flush when it sees the crossing-domain state flag low. It
holds ``flush_i`` back until the trigger in service has ended, so that trigger
completes normally and its header carries no ``TR``. Then ``flush_i`` is high,
so every stored hit is dropped and the cells take none, without cell
overflow. Every trigger popped during the flush gives an event flagged ``TR``
with no hits. The flush ends only when the crossing-domain reset has been
released, the FIFO is empty and all four columns have ended the last popped
trigger. Ending it earlier would let a hit
of the new count match a trigger of the old one. The end reaches capture
through a synchroniser, and capture accepts triggers again only then.

Restart
~~~~~~~

After the core reset is released, after a flush and at the end of an overrun,
the core restarts expiry. The restart lasts 8 cycles with ``flush_i`` high,
which drops every stored hit, and no trigger is popped during it. ``flush_i``
is also high during the core reset. At the end of the restart ``E`` is set to
``count - latency - 2`` without a step, ``L`` to ``latency + 2``, and
``hit_block_i`` falls. This removes any timestamp that the 8-bit count may
have aliased during a long stall.

A restart drops hits that triggers accepted just after it may still ask for.
``trig_ctrl`` therefore records the count in the last cycle that ``flush_i`` is
high, and fixes a restart flag in each header when its trigger is served.
Every event served before ``E`` passes the recorded count carries all four
cell-overflow bits.

Clock-domain crossings
----------------------

Every crossing and asynchronous input is bounded by ``set_max_delay`` of 7.0 ns
(below one core period) with its hold check removed.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``disc_i`` (asynchronous)
     - ``clk_core``
     - 512 discriminators, in ``dcol_cell``
     - ``sync_2ff``
   * - ``rst_core_n``, ``rst_bx_n``, ``rst_ring_n``
     - each domain they clear
     - reset assertion and release
     - ``rst_sync`` (see "Resets")
   * - ``clk_bx``
     - ``clk_core``
     - crossing count (Gray), FIFO write pointer (Gray), crossing-domain state
       flag
     - ``sync_2ff``
   * - ``clk_bx``
     - ``clk_core``
     - FIFO entries
     - qualified by the synchronised write pointer
   * - ``clk_core``
     - ``clk_bx``
     - FIFO read pointer (Gray), flush state, overrun state
     - ``sync_2ff``
   * - ``clk_ring``
     - ``clk_core``
     - load request
     - ``sync_2ff``
   * - ``clk_ring``
     - ``clk_core``
     - the chain's 524 bits
     - qualified by the synchronised load request
   * - ``clk_core``
     - ``clk_ring``
     - load acknowledge
     - ``sync_2ff``

Timing budgets
--------------

The core period is 7.272 ns. Setup uncertainty takes 0.219 ns, which leaves
7.05 ns for a register-to-register path. The grade's late derate multiplies
every cell and macro delay at the slow corner by 1.05 x 1.07 = 1.1235.

Grant-and-clear loop. The loop starts at the groups' any flag registers, and
the farthest group is about 1 mm above ``dcol_arb``.

.. list-table:: Loop budget (estimate)
   :header-rows: 1

   * - part
     - budget
   * - clock to output and setup
     - 0.7 ns
   * - wire up and back, about 1 mm each way, buffered
     - 1.5 ns
   * - about ten gate levels (8-way priority, grant AND one-hot at the slot,
       match bit and any flag update)
     - 2.5 ns
   * - sum
     - 4.7 ns
   * - after the late derate
     - 5.1 to 5.3 ns (5.3 with every repeater derated)

This leaves at least 1.75 ns for skew and for the loop's placement, about a
quarter of the period. On the routed partition the loop from group 0's any
flag through the priority and the grant back to group 6's any flag takes
5.44 ns, with 1.42 ns of slack at the slow corner (``make dcol-timing-summary``
on the signed-off build), so the placement took about 0.35 ns more than the
estimate allowed.

SRAM read. The 2P macro's clock to output is 5.25 ns at the slow corner, and
5.25 x 1.05 x 1.07 = 5.90 ns after the derate. Of the 7.05 ns, 1.15 ns remain,
and with 0.2 ns of clock skew 0.95 ns is left for the output wire and the
capture flop's setup, so the capture register sits at the macro's output pins.
The 1P macro's 5.15 ns becomes 5.79 ns and leaves 1.26 ns. The macros' input
hold time is 0.85 to 1.03 ns at the slow corner. From release 1.4 the macros
are clocked 0.4 ns ahead of the registers at slow (section "Clock
structure"), which gives the read 0.4 ns more and takes it from the writes,
which had 1.6 ns or more to spare. Hold on their address, data and control
inputs is repaired with delay cells to the constraints' own margin.

Trigger broadcast. The column's trigger register drives eight group copies,
and each copy drives 16 slots, so no net has more than 16 loads and none
drives all 128 slots.

Ports. The external delays below are the block's budgets. The last column is
what remains inside the block after the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - external delay
     - inside the block
   * - ``evt_data_o``, ``evt_valid_o``
     - ``func``
     - ``clk_core``
     - output 3.3 ns
     - 3.75 ns
   * - ``evt_ready_i``
     - ``func``
     - ``clk_core``
     - input 3.6 ns
     - 3.45 ns
   * - ``trig_i``
     - ``func``
     - ``clk_bx``
     - input 10 ns
     - 14.25 ns
   * - ``ring_data_i``, ``ring_shift_i``, ``ring_load_i``
     - ``func``
     - ``clk_ring``
     - input 50 ns
     - 47.0 ns
   * - ``ring_data_o``, ``ring_shift_o``, ``ring_load_o``
     - ``func``
     - ``clk_ring``
     - output 35 ns
     - 62.0 ns
   * - scan ports and ``test_mode_i``
     - both
     - the clock of each flop they reach
     - 25% of the period
     - 72% of the period
   * - every port
     - ``shift``
     - its clock at 40 ns
     - 10 ns
     - 28.8 ns
   * - ``disc_i``
     - both
     - none
     - asynchronous
     - ``set_max_delay`` 7.0 ns to the first synchroniser stage

Inputs are driven by ``sg13g2_buf_4`` and every output sees 20 fF. The event
stream and ``evt_ready_i`` end in flops next to the south pins.

Partition boundary. Both sides are registered. Every ``dcol`` output comes from
a flop, and every ``dcol`` input except ``disc_i``, ``scan_en_i`` and
``test_mode_i`` is driven by a flop of the top with only a few gates after the
pin. The partition's constraints give its inputs an external delay of 1.5 ns
for the top's clock to output and wire, and its outputs 4.5 ns for the top's
wire and setup. ``disc_i`` is bounded by 5.5 ns to the first synchroniser
stage, which leaves the top's wire room within the 7.0 ns.

In ``shift`` the core reset is not a flop of the top. ``test_mode_i`` takes
``rst_core_n`` around the synchronisers, and the 7.0 ns bound then runs from
the block's pin through the top's port buffer, wire and bypass multiplexer
and through the partition's reset tree to every flop. The partition holds its
share in its own constraints, 3.8 ns from its ``rst_core_n`` pin including
recovery, which leaves the top 3.2 ns. The top's part measured 2.5 to 2.8 ns
on release 1.3's layouts, and the partition's tree had grown to 4.3 ns when
only flat timing judged it.

Latency
-------

The latency is counted in ``clk_core`` edges, from edge 1, the first edge
after the ``clk_bx`` edge at which ``trig_i`` is sampled and the entry is
written.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - module
   * - 1, 2
     - write pointer through the synchroniser
     - ``trig_fifo``
   * - 3
     - pop, timestamp, trigger flops towards the partitions
     - ``trig_ctrl``
   * - 4
     - column trigger register
     - ``dcol_end``
   * - 5
     - group copies
     - ``dcol_group``
   * - 6
     - match bits and any flags
     - ``dcol_cell``, ``dcol_group``
   * - 7
     - first grant and clear, group data
     - ``dcol_group``, ``dcol_arb``
   * - 8
     - column hit word
     - ``dcol_end``
   * - 9
     - bypass of the empty queue, first word at ``q_data_o``
     - ``dcol_queue``
   * - 10
     - merge item queue
     - ``evt_merge``
   * - 11
     - formatter's hold register (a single hit waits for a second word or the
       end of its event)
     - ``evt_format``
   * - 12
     - formatter register
     - ``evt_format``
   * - 13
     - write buffer, bypass of the empty output buffer
     - ``out_buf``
   * - 14
     - skid register, first hit beat at ``evt_data_o``
     - ``out_buf``

The path takes 14 edges, or 15 when the synchroniser misses edge 1, and one
edge more when the first beat pairs two hits of one column, against a bound
of 19. Since end-of-event entries do not pass through the merge, a
single hit arrives at the same edge whichever column holds it. The testbench
prints ``FIGURE trigger_to_hit_cycles`` for uncontended triggers, port to port.

Throughput
----------

The drain gives one hit per cycle per column, each queue two words per cycle,
and the output one beat (two hits) per cycle. The sustained workload sends
bursts of four triggers two crossings apart, each matching 16 hits in every
double column, at a latency of 20 crossings, with ``evt_ready_i`` held high.

* An event has 64 hits, so 32 hit beats, a header and a trailer, 34 beats.
* A burst is 136 beats. The window runs from the burst's first hit beat (its
  second beat) to its last beat, 135 beats.
* At one beat per cycle the window is 135 cycles, so 256 hits in 135 cycles
  give 1,896 hits per 1,000 cycles.
* The bound of 1,800 allows 142 cycles, or 7 idle cycles per burst.

The output is the bottleneck. The four columns drain an event's 64 hits in 16
cycles and the merge takes them in 32, while the output needs 34. A column
ends an event of 16 hits 22 edges after it takes the trigger, so the next
trigger goes out about 23 cycles after the previous pop. The columns drain
event ``n + 1`` while event ``n`` is still being sent, and the four triggers of
a burst (about 7 cycles apart) are all queued before the first event ends. The
testbench prints ``FIGURE hits_per_kcycle`` over the bursts' windows, and the
workload run gives 1,896, so the output has no idle cycle inside a window.

Power
-----

Power is judged on the sustained workload above, at the typical corner
(1.20 V, 25 C) with the routed netlist's parasitics, as the sign-off
command's ``power_mw``. The top counts each partition at the partition's own
run. The workload runs 19.5 us: eight bursts 1.8 us apart, each about 1.6 us
from its first hit to the end of its drain, and 3.7 us of idle time after
the last event. Release 1.2 used 68.40 mW (workload energy 1,332 nJ, 0.65 nJ
per delivered hit), 50.79 mW of it in the four partitions. Most of it is
clock: a scan flip-flop whose clock toggles every core cycle costs about
5.5 to 5.9 uW, against under 1 uW behind a closed clock gate, and in
release 1.2 only the cells' hit slots and the ring's active copy were gated.
Between bursts the top used 95% and a partition 70% of its power in a
burst.

Release 1.3 holds the block to at most 58.0 mW, 15% below release 1.2, and
each partition to at most 10.7 mW. The budget by unit, in mW, with release
1.3's figures (partition run R29, top run R31), is:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2
     - budget
     - release 1.3
   * - cells: synchronisers (clocked every cycle)
     - 1.51
     - 1.55
     - 1.52
   * - cells: edge flip-flops
     - 0.75
     - 0.30
     - 0.02
   * - cells: slot timestamps
     - 0.93
     - 0.35
     - 0.09
   * - cells: slot state and ToT
     - 0.99
     - 1.00
     - 1.00
   * - groups: broadcast copies
     - 1.30
     - 0.70
     - 0.48
   * - groups: cell and drain logic, gates
     - 0.71
     - 0.80
     - 0.62
   * - column end
     - 0.64
     - 0.45
     - 0.19
   * - queue, with its macros
     - 1.24
     - 0.80
     - 0.72
   * - partition clock tree
     - 4.22
     - 3.60
     - 3.73
   * - partition repair buffers and logic
     - 0.40
     - 0.45
     - 0.48
   * - **one partition**
     - **12.70**
     - **10.0 (goal 10.7)**
     - **8.84**
   * - output buffer, with its macros
     - 4.24
     - 1.50
     - 4.24
   * - merge
     - 1.97
     - 0.80
     - 1.98
   * - formatter
     - 1.67
     - 0.70
     - 1.68
   * - trigger path
     - 1.45
     - 0.80
     - 1.45
   * - crossing counter, ring and reset synchronisers
     - 0.57
     - 0.60
     - 0.57
   * - top clock tree (clk_core, clk_bx, clk_ring)
     - 6.71
     - 5.00
     - 6.55
   * - top repair buffers and logic
     - 1.00
     - 1.00
     - 1.13
   * - **top's own cells**
     - **17.61**
     - **10.4**
     - **17.60**
   * - **block**
     - **68.40**
     - **50.4 (goal 58.0)**
     - **52.96**

The block's goal is met by clock gating in the partition, in the order of
its lines above; the top's lines are release 1.2's, as below. Every
gate is a ``cg_cell`` with its test enable on ``test_mode_i``, so in scan
shift every gated flip-flop is clocked and stays on its chain. A gate's
enable is high in every cycle in which a register behind it would take a new
value, so no port sees a change in any cycle. Where no load condition
exists, the enable compares the register's input with its output.

* Each cell's slot timestamps are behind a gate of their own, open in the
  cycle in which the cell takes a hit.
* Each group's edge flip-flops are behind a gate that opens when one of the
  group's synchronised discriminators differs from its edge flip-flop. The
  synchronisers' two stages stay ungated, because a discriminator can change
  in any cycle.
* Each group's count and expiry copies are behind a gate each. The count
  copy's opens on ``bx_tick_i`` and the expiry copy's on ``exp_step_i`` or
  ``flush_i``. The trigger and control copies are ungated from release 1.4
  (below).
* The column end's count delay for the overflow stamp has two stages. The
  first is behind a gate that opens on ``bx_tick_i``. The second is ungated
  from release 1.4.
* The top's own registers stay ungated. Gates for each entry of its register
  FIFOs and of the trigger FIFO and for the output buffer's, merge's and
  formatter's wide registers were built and laid out, but the registers
  behind one gate follow their data paths along the strip, and the strip's
  trunk nets could not be routed under the grade's rule with them. The top's
  budget lines were therefore not met, and the partition's gating carries
  the block's goal alone.

From release 1.4 the group's count and expiry gates and the column end's
first count stage open on the top's strobes instead of a compare, which
takes 17 eight-bit compares (two in each group, one in the column end) out
of each partition. The strobes must keep two rules at the partition's pins,
which the top's count tracker and trigger control keep and which the enable
proof checks at every group and column end of the top:

* ``bx_tick_i`` is high in every cycle in which ``bx_count_i`` differs from
  its value in the cycle before.
* ``exp_step_i`` or ``flush_i`` is high in every cycle in which
  ``exp_ts_i`` differs from its value in the cycle before. A step moves the
  expiry timestamp, and the end of a restart sets it while ``flush_i`` is
  still high.

The rules hold from the release of the column's reset, which the top
releases at the same edge as its own logic, with the count and the expiry
timestamp at zero as the copies are.

Release 1.4 also takes out the nine gates of each partition that save the
least power for their area, because the partition still lies over its
utilization band after every change that costs no power. The clock gate
ranking note ranks all 65 gates of release 1.3.1's layout by the power that
each saves on the workload per um2 of gate, enable and gated tree. Once the
count, expiry and first delay gates open on strobes, the poorest are the
ones that still compare 8 to 11 bits to open:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - gate and enable um2
     - saving on the workload
   * - column end ``u_stamp_gate`` (``bx_delay != bx_stamp``)
     - ``bx_stamp``
     - 176.0
     - 36.0 uW
   * - ``u_control_gate`` of each group (four compares)
     - ``trig_ts_copy``, ``match_copy``, ``flush_copy``, ``enable_copy``
     - 1,879.8 for all eight
     - 805.3 uW for all eight (96.0 to 105.6 uW each)

Their registers load at every edge of the unit's plain clock, with their
names, reset values and scan chains unchanged. A copy whose gate opens
whenever its input differs from it already holds its input of the cycle
before in every cycle, so no register takes another value in any cycle and
no port sees a change. The ranking's figures are taken from release 1.3.1's
routed layout. In each partition the change frees about 2,056 um2 of gates
and enables and costs about 0.84 mW on the workload, so the partition is
expected near 9.61 mW (goal 10.7 mW) and the block near 55.7 mW (goal
58.0 mW). The registers keep their clock tree, whose area stays.

The SRAM macros are a small line in the command's figures, because the
activity it uses gives each pin a duty and takes the macro's access
conditions as independent, and the write and macro enables are one signal.
From the typical Liberty energies (33.4 pJ per write, 26.0 pJ per read of the
two-port 256x32) and the workload's 0.080 writes and reads per cycle on each
queue bank, the eight banks would use about 5.2 mW, against 0.6 mW in the
command's figures. The output buffer's macros are not accessed on the
workload, which never holds ``evt_ready_i`` low. Each queue bank reads as
many words as it writes, with no macro enable outside an access, and words
that find the queue empty bypass the banks, so no access is left to remove.

Area and floorplan
------------------

The outline was fixed at RTL freeze from the first routed pass of both
levels. In that pass the clock tree, timing repair, hold buffers and port
buffers grew the partition's cells by 9.1% and the top's own cells by 20.8%
over the scan netlist (the north band's 512 port buffers included), and the
block's cells and macros filled 49.3% of its core. The floorplan scripts now
size each outline from the synthesized netlist with those measured growths in
place of an allowance.

* ``dcol``: synthesized cells plus the area that the scan swap adds, times
  1.091, plus the two macros, over 0.53, at 1 wide by 2.92 tall. The partition
  is planned a point denser than the block, because the channels, the north
  band and the keep-out lie inside the block's core and hold no cells.
* ``dcb``: the width is four partition outlines and three channels of 9.60 um.
  The height gives the block 52.2% with the routed partitions' own contents
  and the top's cells times 1.208. The north band and the strip under the
  partitions are what remains of that height, so both count inside the 52%.
  The aim lies half a point inside the target's band because the die-area
  goal of 5.34 mm2 allows no less than about 51.95% at these areas.

Each die adds ten sites at the west and east edges and one row at the south
and north edges. Utilization counts the standard cells of all five layouts
(no fill, decap or antenna cells) plus the ten macros, over the core area, and
the project's own script measures it. After routing it must lie within half a
point of its target (53% for the partition, 52% for the block).

.. list-table::
   :header-rows: 1

   * - item
     - synthesized cells
     - macros
     - outline
   * - ``dcol``
     - 17,471 (289,825 um2), 3,087 registers
     - 2 x 702.83 x 136.97 um, 0.193 mm2
     - core 600.48 x 1,753.92 um, die 610.08 x 1,761.48 um (1.075 mm2)
   * - ``dcb`` own
     - 12,340 (235,186 um2), 3,119 registers
     - 2 x 784.48 x 118.78 um, 0.186 mm2
     - strip 355.32 um tall under the partitions, north band 18.90 um
   * - block
     - 82,224
     - 10, 0.957 mm2
     - core 2,469.12 x 2,135.70 um, die 2,478.72 x 2,143.26 um (5.313 mm2)

The block is 1.16 wide by 1 tall, and the partitions 1 by 2.92. A band of
five rows (18.90 um) between the partitions and the north edge takes a buffer
for each ``disc_i`` pin, two rows of buffers filled to at most a third over
each partition and three rows of halo. The band is closed to the placer until
the clock tree stage places the port buffers, so that no register of the
strip lands there and routes up a channel.

.. list-table:: Regions in die coordinates
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - ``u_dcol0``
     - 4.80 to 614.88
     - 359.10 to 2,120.58
   * - ``u_dcol1``
     - 624.48 to 1,234.56
     - 359.10 to 2,120.58
   * - ``u_dcol2``
     - 1,244.16 to 1,854.24
     - 359.10 to 2,120.58
   * - ``u_dcol3``
     - 1,863.84 to 2,473.92
     - 359.10 to 2,120.58
   * - north band
     - 4.80 to 2,473.92
     - 2,120.58 to 2,139.48
   * - top strip
     - 4.80 to 2,473.92
     - 3.78 to 359.10
   * - west 1P macro
     - 4.80 to 789.28
     - 3.78 to 122.56
   * - east 1P macro
     - 1,373.76 to 2,158.24
     - 3.78 to 122.56
   * - keep-out
     - 2,168.64 to 2,478.72
     - 0 to 215.46

The keep-out in the southeast corner is one eighth of the die's width by one
tenth of its height, rounded outward onto the site and row grid (about 310 x
215 um). Rows keep a 10 um halo from it. Nothing of the block lies in it on any layer (cells, wires, vias,
power straps, pins), because the radiation monitor goes there in every fifth
block and one layout serves all forty.

Inside ``dcol`` the two 2P macros stand rotated in the south part, one against
each side wall, 137 um wide and 703 um tall. Their pins are on Metal2 along the
long edge that is south in the kit's view, so the west macro is placed R90 and
the east one R270, both with their pins facing inward. The column end, the
queue logic, the capture registers and the partition's south pins sit in the
channel between them (266 um once the 30 um halos are taken off), with
``dcol_arb`` at its north end. The eight groups are stacked above the macros,
group 0 at the north, in bands of about 130 um, so the grant loop spans about
1 mm rather than the full height. The placer does not keep this order by
itself, so each group is fenced in its band for the first global placement
and released before the incremental pass, because bands left in place starve
repair of room. Metal1 and Metal3 are blocked over the rotated macros' pins,
so pin access is proven early by a routing trial of the floorplan.

In the top strip the logic band lies directly under the partitions, so the
roughly 220 signals of each partition enter it without crossing a macro. The
two 1P macros sit on the south edge, one at the west end and one just west of
the keep-out. Their pins are on the kit's south edge, so they are mirrored
(MX) to face north into the band. The floorplan script refuses a strip lower
than twice the macro's height with its halos, so that a logic band remains
above them. The merge and the formatter sit under the partitions, the ring
runs west to east along the band with each column's active mask registers
under its partition, and the crossing-domain logic sits near ``clk_bx`` and
``trig_i``. The south pins use the gap of about 620 um between the macros. The
skid registers are held at half density in the middle of that gap, with the
event pins right below them.

Pins
~~~~

.. list-table:: ``dcb`` pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north
     - Metal2
     - ``disc_i[511:0]`` in bit order from west to east, each group of 128
       above its partition
   * - south, west of the keep-out
     - Metal2
     - ``clk_core``, ``clk_bx``, ``clk_ring``, ``rst_core_n``, ``rst_bx_n``,
       ``rst_ring_n``, ``trig_i``, ``evt_data_o[63:0]``, ``evt_valid_o``,
       ``evt_ready_i``, ``scan_en_i``, ``test_mode_i``, ``scan_in_i[10:0]``,
       ``scan_out_o[10:0]`` (97 pins)
   * - west
     - Metal3
     - ``ring_data_i``, ``ring_shift_i``, ``ring_load_i``
   * - east, above the keep-out
     - Metal3
     - ``ring_data_o``, ``ring_shift_o``, ``ring_load_o``

``dcol`` has ``disc_i[127:0]`` on its north edge in bit order from west to
east, and every other port (about 220 pins) on its south edge between the two
macros.

Layers and power
----------------

* ``dcol`` routes signals and supplies on Metal1 to Metal5 and TopMetal1.
  ``dcb`` adds TopMetal2.
* The ``dcol`` grid has Metal1 rails, horizontal Metal5 straps and vertical
  TopMetal1 straps. The rotated macros' Metal4 supply pins run horizontally and
  are reached by TopMetal1 straps through Metal5. The partition's supply pins
  are its TopMetal1 straps.
* The ``dcb`` grid has horizontal TopMetal2 straps over the whole block, which
  are the block's supply pins. They join the partitions' TopMetal1 pins and the
  strip's own TopMetal1 straps. The strip has Metal5 straps only over the two
  output-buffer macros, whose Metal4 supply pins they reach, so that the clock
  trunks keep Metal5 elsewhere. The strip's TopMetal1 straps stop 10 um from
  the partitions. Each channel carries one TopMetal1 strap of its own (VSS,
  VDD and VSS from west to east), which joins the north band and the TopMetal2
  straps over the partitions to the strip's grid. It starts at the first
  TopMetal2 strap of its supply below the partitions, because further down in
  the strip it would stand off the regular pattern and take the trunk tracks
  beside it. TopMetal2 straps are added where the regular pattern leaves the
  north band without one. There is no core ring, and no strap enters the
  keep-out.
* TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
  for more than 50 um, power straps included.
* Static IR drop is shared out as 1.5% per level, 3% per rail in all. ``dcb``
  is measured with its TopMetal2 straps fed at their west and east ends, where
  the chip's grid meets them in the row of blocks, and ``dcol`` with its
  TopMetal1 pins fed where the top's TopVia2 arrays land on them.

Clock structure
---------------

* Every clock net above the leaf level is a trunk. Trunks run on Metal5 and
  TopMetal1 at twice the minimum width, by a non-default rule applied on every
  layer that the trunk touches. The via stacks from a cell pin up to Metal5 are
  pin access and are listed apart in the trunk report.
* In ``dcol`` the trunk rises from the south clock pin up the partition's centre
  on TopMetal1 and branches on Metal5 to the groups. TopMetal1 trunk tracks lie
  at a third of the straps' spacing, two in each gap between straps, and the
  spine's buffers are fixed in the middle of the gap nearest the clock pin, so
  that the spine runs straight up that gap.
* After detailed routing, a trunk net with a run off Metal5 and TopMetal1, or a
  narrow run, farther than two rows from a pin is routed again with that run
  blocked, the blockage growing each time the net comes back, for at most
  twenty rounds. The ECO stage checks every trunk net again after its own
  routing.
* In ``dcb``, ``clk_core`` runs from its south pin along the strip on Metal5 to
  the four partition clock pins and the strip's logic. The top's tree is
  balanced against the partitions' insertion delay from their timing views.
  ``clk_bx`` and ``clk_ring`` stay in the strip.
* Leaf clusters have at most 8 sinks.
* The tree builder is given a skew bound, because left free it spends skew on
  timing. Skew is at most 0.2 ns for ``clk_core``, measured flat across the
  hierarchy, and at most 0.5 ns for ``clk_bx`` and ``clk_ring``.
* Clock slew is at most 0.4 ns at every pin of every tree. The tree is built to
  meet it at the slow corner.
* Clock gates (``sg13g2_slgcp_1`` behind ``cg_cell``, with test enable) gate
  each group's slots and the active configuration registers, and from
  release 1.3 most other registers (65 gates in each partition up to
  release 1.3.1, 56 from release 1.4, and 43 in the top; section "Power"
  gives what each gate opens on).
* In the partition each band's gates (six from release 1.4) hang on a
  gating buffer of the band, beside its tap, and the column end's and
  queue's gates on a ninth in the channel. In the top the active configuration's gate hangs on the
  spine, and the other gates on four gating buffers, one for each quarter of
  them from west to east. A gate of the top drives a tree one level deep,
  with leaf buffers beside it for runs of eight registers, so that the only
  net above the leaf level behind it stays a few rows long under the trunk
  rule.
* The leaf trees are built with buffers up to the eighth strength and up to
  300 um between buffers (from release 1.4; 150 um before, which gave the
  queue's capture gate seven levels and set the latency of every other
  entry).
* The trees are balanced by chains of delay cells (about 0.6 ns each at
  slow) and buffers, in front of the taps and gating buffers and, within a
  set of gates, behind the earlier gates.
* The SRAMs are clocked ahead of the registers: their entries are balanced
  to 0.4 ns before the others at slow, by their own buffer in ``dcol`` and by
  their two buffers in ``dcb`` (from release 1.4). Their inputs ask up to
  0.84 ns of hold at slow and had 1.6 ns or more of setup to spare, while
  their read paths were the worst setup paths of both levels. The lead stays
  inside the 0.5 ns that registers on port paths may lie from the mean
  arrival.

Grade
-----

The chip serves ten years in an inner tracker layer, so one build-time script
writes a tightened copy of the kit settings under ``build/``, which the flow and
sign-off use.

* The 7% late derate at the slow corner is applied in the SDC as a late cell
  derate of 1.05 x 1.07 on every cell and macro, on top of 5% OCV.
* The SDC sets a maximum transition of 0.9 ns on the design and 0.4 ns on clock
  paths.
* The trunk rule (twice the minimum width on Metal5 and TopMetal1) is defined
  from the kit's minimum widths.

A script reads the routed databases and reports every trunk segment with its
layer and width. It lists the pin-access stacks apart, and fails on any other
trunk wire that is off Metal5 and TopMetal1 or narrower than twice the
minimum.

Scan
----

Scan is mux-D, with ``sg13g2_sdfrbpq_1``. Flops are swapped after the
floorplan, and chains are stitched by location after a first global
placement, one clock domain per chain. Once the clock tree stands, each
chain is cut into windows of 16 neighbouring flops, and the flops of a
window are ordered by their clock path, so that a link mostly joins flops
of one leaf (from release 1.4; links between subtrees that part near the
root took a hold buffer each). A synchroniser's first stage feeds only
its second stage, in the chain as in function, so no chain ends on a first
stage and the scan path adds no load to a node that may be metastable.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - domain
     - contents
   * - ``dcol`` 0, 1
     - ``dcol``
     - ``clk_core``
     - the partition's 3,087 flops, split about evenly
   * - ``dcb`` 0 to 7
     - ``dcb``
     - ``clk_core``
     - ``dcb`` chain ``2d + k`` is chain ``k`` of ``u_dcol<d>``
   * - ``dcb`` 8
     - ``dcb``
     - ``clk_core``
     - the top's core flops
   * - ``dcb`` 9
     - ``dcb``
     - ``clk_bx``
     - counter, capture, FIFO storage and write side
   * - ``dcb`` 10
     - ``dcb``
     - ``clk_ring``
     - shift chain, ring control and forwarding

A shift simulation flushes a pattern through every chain and checks it at the
chain's output.

Checks of our own
-----------------

The sign-off command judges what it covers. Our own scripts cover the rest,
and a check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - scan flush
     - a pattern shifted through every chain of both levels arrives intact
   * - four-state simulation
     - after all three resets at their minimum lengths, ``evt_valid_o``,
       ``ring_shift_o``, ``ring_load_o`` and the partitions' ``trig_ready_o``,
       ``q_valid_o`` and ``q_end_valid_o`` are known from then on
   * - flat timing
     - the assembled block (top and four partitions with parasitics) meets
       setup and hold in both modes at both corners
   * - utilization
     - 52% as defined under "Area and floorplan", failing outside 47 to 57% at
       placement, before the clock tree and hold buffers
   * - channels
     - at most 30 um between partitions
   * - keep-out
     - nothing of the block in the southeast rectangle on any layer
   * - pin sides
     - every pin on the edge and layer of the pin table
   * - macro orientation
     - 2P macros R90 (west) and R270 (east) in ``dcol``, 1P macros MX in
       ``dcb``
   * - clock-tree slew
     - at most 0.4 ns at every tree pin (buffers, gates, muxes and clock pins),
       every corner and mode, read from the final layout
   * - skew and insertion delay
     - within the limits of "Clock structure", insertion delay reported per
       clock and level
   * - trunk report
     - as under "Grade"
   * - TopMetal2 spacing
     - 5 um where a line is wider than 5 um and runs beside another for more
       than 50 um
