Ptarmigan-DCB interface
=======================

Ptarmigan-DCB stores the hits of four double columns (512 pixels) and, for
every accepted trigger, sends one event that holds the hits whose crossing
timestamp equals the trigger's timestamp. This note gives everything that is
seen at the block's ports and configuration, fully enough to verify the block
from it. The partition interface (``dcol``) is given at the end, because the top
and the partition are signed off apart.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 137.5 MHz (7.272 ns)
   * - ``clk_bx``
     - in
     - bunch-crossing clock, 40 MHz (25 ns), asynchronous to ``clk_core``
   * - ``clk_ring``
     - in
     - configuration ring clock, 10 MHz (100 ns), asynchronous to both
   * - ``rst_core_n``
     - in
     - core reset, active low
   * - ``rst_bx_n``
     - in
     - crossing-domain reset, active low
   * - ``rst_ring_n``
     - in
     - ring reset, active low

In scan shift every clock runs at 25 MHz.

Minimum reset lengths. Every reset may be asserted at any time and in any
combination. Its effect is only guaranteed when it is held low for at least:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - why
   * - ``rst_core_n``
     - 400 ns
     - it is synchronised, on both edges, into ``clk_ring`` (three 100 ns edges) and ``clk_bx``
   * - ``rst_bx_n``
     - 100 ns
     - it is synchronised on both edges into ``clk_bx`` (three 25 ns edges), and the core must see the crossing domain in reset for at least one ``clk_bx`` cycle
   * - ``rst_ring_n``
     - 300 ns
     - it is synchronised on both edges into ``clk_ring`` (three 100 ns edges)

Inside ``clk_core`` the core reset is asserted asynchronously and released at
the third ``clk_core`` edge after ``rst_core_n`` rises (a two-flop synchroniser
and one register stage). Inside ``clk_bx`` and ``clk_ring`` every reset (the
domain's own and the copy of the core reset) is synchronised on both edges, so
that flops which survive one of them, such as the trigger FIFO's write side,
the trigger number and the ring's shift chain, only see changes on a clock
edge. Inputs of ``clk_bx`` and ``clk_ring`` sampled at the first three edges
of their clock after a reset pin falls or rises may still see the old state,
and from the fourth edge they see the new one. The crossing counter follows
one edge later: it reads zero from the fourth or fifth ``clk_bx`` edge after
``rst_bx_n`` falls, and counts again from the fourth or fifth edge after it
rises. ``test_mode_i`` high bypasses every reset synchroniser.

What a reset of one domain alone does:

* ``rst_core_n`` clears the cell hits, the column queues, trigger control, the
  merge, the formatter and the output buffer, and drops every trigger in
  flight. ``evt_valid_o`` is low. The trigger FIFO is emptied on both sides.
  While it is low, triggers are refused and counted, and ``ring_load_i`` is
  ignored. A load request that is pending when the core reset reaches
  ``clk_ring`` is cancelled. The active configuration returns to its reset
  values. Trigger numbers and the refused count live in ``clk_bx`` and survive,
  so the triggers lost to a core reset show as a gap in the trigger numbers.
* ``rst_bx_n`` restarts the crossing counter at zero and puts the core into a
  flush. During the flush, every trigger already in the FIFO still gives its
  event, with no hits and the flag ``TR``. All stored hits are dropped and the
  cells take no new hits. The flush ends once the reset is released, the FIFO is
  empty, and the columns have ended the last trigger that was popped. A
  trigger that is in service when the flush starts is completed normally before
  any stored hit is dropped. Only then
  does trigger capture accept triggers again. Triggers sampled while the
  crossing domain is held in reset are not counted. Triggers sampled after its
  synchroniser releases and before the flush has ended are refused and counted.
* ``rst_ring_n`` clears the ring's control and forwarding registers. The shift
  chain has no reset and holds its contents. The active configuration is kept.
  ``ring_shift_i`` and ``ring_load_i`` are ignored while the ring is in reset.

After the core reset, after a flush and at the end of an overrun, the core
restarts expiry. Every stored hit is dropped, and the expiry timestamp is set
two crossings below the current count minus the latency. Because a trigger
served after a restart can name a crossing whose hits were dropped, every
event sets the cell overflow bits of all four double columns until the expiry
timestamp passes the count at the restart.

Pixel inputs
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``disc_i[511:0]``
     - in
     - discriminator outputs, asynchronous. Bit ``128*d + 2*r + s`` is double column ``d`` (0 to 3), row ``r`` (0 to 63), side ``s`` (0 or 1)

A hit is a rising edge of ``disc_i`` after synchronisation into ``clk_core``. A
pulse must stay high for at least two ``clk_core`` cycles and low for at least
two between pulses to be seen as one hit.

Timestamp. The hit is stamped with the crossing count as the cells see it.
The count reaches the cells through a Gray-code synchroniser and two register
stages, two ``clk_core`` cycles more than the discriminator takes through its
own synchroniser. Let edge ``n`` of ``clk_bx`` set the counter to ``c(n)``. A
rising edge that reaches ``disc_i`` less than 6.5 ns after edge ``n`` is stamped
``c(n-1)``. One that arrives 18.0 ns or more after edge ``n`` (and before edge
``n+1``) is stamped ``c(n)``. Between 6.5 and 18.0 ns it may be stamped with
either, depending on the phase of ``clk_core``. Without delays the window is
one ``clk_core`` period, 7.27 to 14.54 ns. In the layout it moves by the
count's arrival at its first synchroniser stage (the ``clk_bx`` tree and the
counter's clock to output, 1.7 to 2.2 ns at slow) less the discriminator's
path to its own (0.2 to 0.6 ns), and by the difference of the ``clk_core``
arrivals at the two stages. It widens by both stages' setup and hold (together
1.2 ns at slow) and by the spread of early and late delays, so at slow it is
wider than one period by more than 2 ns. On release 1.5's routed layout the
window is 7.09 to 17.52 ns at the slow corner and 7.30 to 15.57 ns at the fast
corner. The late figure keeps about 0.5 ns for the layout, which moves it by
some tenths of a nanosecond from one clock tree to the next.

Time over threshold (ToT). While the pixel stays high, the hit counts crossing
ticks (changes of the core's count), saturating at 15. The falling edge, or a
ToT of 15, closes the hit. ToT is the number of ticks seen while open, so a
pulse of ``k`` whole crossings reports ``k`` or ``k - 1`` (at most 15).

Storage. Each pixel pair has ``HIT_SLOTS`` slots (2). A rising edge takes a
free slot. With no free slot, when the pixel is masked, when the column is
disabled, during a flush, or during an overrun (below), no slot is taken. Such a hit is
dropped. A dropped hit of an unmasked pixel in an enabled column, outside a
flush, is a cell overflow (below). If both pixels of a pair rise in the same
cycle and one slot is free, side 0 takes it and side 1 is dropped.

Masking. The active mask is copied from the ring at a load. A masked pixel
takes no hits, and a hit that was stored before its pixel was masked never
matches and expires unread. A masked pixel takes no slot either, so the other
pixel of its pair and the neighbouring pairs store their hits as if it were
quiet. When both pixels of a pair rise together with one slot free, the
unmasked one takes it. The dropped edges of a masked pixel set no cell
overflow bit.

Trigger and configuration inputs
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``trig_i``
     - in
     - trigger strobe, sampled on every rising edge of ``clk_bx``. Each edge at which it is high is one trigger
   * - ``ring_data_i``
     - in
     - ring data from the west neighbour, sampled on ``clk_ring``
   * - ``ring_shift_i``
     - in
     - shift enable
   * - ``ring_load_i``
     - in
     - load request, one ``clk_ring`` cycle per load
   * - ``ring_data_o``
     - out
     - ring data to the east neighbour
   * - ``ring_shift_o``
     - out
     - ``ring_shift_i`` one ``clk_ring`` cycle later
   * - ``ring_load_o``
     - out
     - ``ring_load_i`` one ``clk_ring`` cycle later

Trigger capture. A trigger sampled at a ``clk_bx`` edge is accepted when the
trigger FIFO (16 entries) has room, the core is out of reset, and no flush is
running. An accepted trigger takes the next trigger number (16 bits, wrapping,
starting at 0 after ``rst_bx_n``), and its raw crossing count is the counter's
value in the ``clk_bx`` cycle that ends at that edge, ``c(n-1)`` for edge ``n``.
Refused triggers are counted (8 bits, saturating at 255),
and the count restarts at zero with each accepted trigger, which carries it.
Refusals after the last accepted trigger appear in the header of the next one.
The trigger timestamp is ``raw count - latency`` (modulo 256), with the latency
that is active when the trigger is served.

Configuration ring. The chain has 524 bits, ``c[0]`` next to ``ring_data_i``.
On a ``clk_ring`` edge with ``ring_shift_i`` high (and the ring out of reset,
no load pending and ``ring_load_i`` low), ``c[0]`` takes ``ring_data_i`` and
``c[k]`` takes ``c[k-1]``. ``ring_data_o`` is a flop that takes ``c[523]`` on
every ``clk_ring`` edge out of ring reset (the ring reset clears it), so that
the neighbour, which shifts one cycle later, sees the stream unbroken. The first bit shifted in after 524 shifts sits in ``c[523]``.

.. list-table::
   :header-rows: 1

   * - chain bits
     - field
     - reset value of the active copy
   * - ``c[511:0]``
     - pixel mask, ``c[k]`` masks ``disc_i[k]`` (1 = masked)
     - 0
   * - ``c[519:512]``
     - trigger latency in crossings
     - 20
   * - ``c[523:520]``
     - column enable, ``c[520+d]`` enables double column ``d``
     - 1111

Load. ``ring_load_i`` high at a ``clk_ring`` edge starts a four-phase request
and acknowledge with the core. The core copies the whole chain into the active
configuration in one cycle. From the edge that samples ``ring_load_i`` until the
handshake has completed, the chain ignores ``ring_shift_i`` and a further
``ring_load_i`` is ignored. The ring controller must wait 10 ``clk_ring`` cycles
after ``ring_load_i`` before the next shift or load (the handshake takes at
most 8). A load during a core reset is ignored, and a pending one is cancelled.
The copy falls inside the handshake, so the loaded mask and column enable
apply to every rising edge that arrives, and every trigger served, after the
handshake. Whether a stored hit matches is decided by the mask and column
enable in force when its trigger is served.

Latency range. The active latency is the loaded value clamped to 17 to 200
crossings. 17 ensures that every hit of the trigger's crossing is closed (ToT
at most 15 crossings) before its match. 200 keeps the expiry lag (latency plus
two crossings, plus the triggers in flight) below the 240-crossing guard in
normal running. The latency must only be changed while no trigger is in
flight. An active latency change takes effect at the next trigger served.
After the latency is raised, triggers must not resume until the new latency
has passed, because hits of the crossings in between may already have expired.
Only this gives complete events. Up to release 1.1 such losses are not
flagged.

Latency cut (from release 1.2). An event whose trigger timestamp has already
expired when the trigger is served carries the cell overflow bits of all four
double columns, and delivers none of that crossing's hits. Skipped triggers
(``TR``, ``OV``) are not flagged this way. Let ``K`` be the crossing count
when the load's copy makes the new latency active, ``Lo`` and ``Ln`` the old
and new clamped latencies, and ``C`` the crossing in which a trigger is
captured. With no trigger in flight at the change:

* after a rise, every trigger with ``C <= K + Ln - Lo - 3`` is flagged, one
  with ``C = K + Ln - Lo - 2`` may be, and one with ``C >= K + Ln - Lo - 1``
  is not, unless it is served two crossings or more after its capture while
  a flagged event is still waiting ahead of it;
* after a fall, no event is flagged, and none loses hits.

A trigger in service at the change keeps the old latency and loses nothing.
Triggers waiting in the FIFO take the new latency and are flagged when their
new timestamp has expired, which after a rise is at most the set above. A
rise whose copy falls in a flush flags nothing, because expiry restarts from
the new latency. A load is refused during the core reset. The flag marks no event that
kept its hits. It can miss an event only when its trigger waited more than
254 crossings after a rise, behind an output held back by ``evt_ready_i``.

Column enable. A disabled double column behaves as if all of its pixels were
masked. Its events still carry its end-of-event entry, with no hits. Its
rising edges are dropped without cell overflow and are counted in no event.
A hit stored before the load that disables its column keeps its slot until
it expires, and no trigger served while the column is disabled matches it.
The load that enables the column again brings none of the dropped edges
back. A pixel that is high across that load gives a hit only at its next
rising edge.

Event output
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``evt_data_o[63:0]``
     - out
     - event beat
   * - ``evt_valid_o``
     - out
     - beat valid. Low in reset. Once high, it and ``evt_data_o`` hold until ``evt_ready_i`` takes the beat
   * - ``evt_ready_i``
     - in
     - the aggregator takes the beat at a ``clk_core`` edge where valid and ready are both high

Every accepted trigger gives exactly one event, in trigger order. An event is a
header beat, zero or more hit beats with two hits each, and a trailer beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - ``2'b11``
   * - 61:46
     - trigger number
   * - 45:38
     - trigger timestamp
   * - 37:30
     - refused triggers since the previous accepted one (saturating at 255)
   * - 29
     - ``TR``: timing reset, the trigger was served during a flush and has no hits
   * - 28
     - ``OV``: overrun (a trigger captured during an overrun and served during a flush carries both flags), the trigger was taken while the count ran more than 240 crossings ahead of expiry, and has no hits
   * - 27:20
     - active latency used for the timestamp
   * - 19:0
     - zero

.. list-table:: Hit beat
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - first hit of the pair
   * - 31:0
     - second hit, or zero when the event has an odd number of hits and this is its last hit beat

.. list-table:: Hit (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - ``2'b10``
   * - 29:28
     - double column
   * - 27:22
     - row
   * - 21
     - side
   * - 20:17
     - ToT
   * - 16:9
     - hit timestamp (equals the trigger timestamp)
   * - 8:0
     - zero

.. list-table:: Trailer beat
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - ``2'b01``
   * - 61:46
     - trigger number
   * - 45:36
     - number of hits in the event
   * - 35:32
     - queue overflow, one bit per double column: hits of this event were dropped because the column queue was full
   * - 31:28
     - cell overflow, one bit per double column (rule below)
   * - 27:0
     - zero

Hit order. Within an event, the hits of one double column come in drain order:
group 0 (rows 0 to 7) first, and within a group by slot index, which rises
with row, then side, then slot. Hit pairs may combine hits of two double
columns.

Column order. The double columns take turns round-robin, in the order 0, 1, 2,
3, 0. After taking hits from column ``d``, the block takes the next ones from
the first column after ``d`` that has hits of the event waiting at its queue
output. It takes two hits at a time, or one when only one of the event's hits
is left in that column. A column follows itself only when no other column has
hits waiting. The turn carries on from one event to the next, and an event
without hits leaves it where it was. After the core reset the block starts as
if column 0 had been served last, so column 1 comes first. While a column is
still draining an event, its hits may not be waiting yet, and the block then
passes it over or takes fewer. The order is therefore fixed only when every
hit of the event is queued before the block reaches the event, as it is behind
a full output buffer.

Cell overflow rule. Each double column keeps the timestamp of the newest hit it
dropped as a cell overflow outside an overrun. Every event that the column
ends from the drop until the expiry timestamp passes that timestamp carries
the column's cell overflow bit. During an overrun the count can run more than
256 crossings ahead of expiry, so a hit dropped then sets the bit but keeps
the older timestamp, and the bit stays set at least until the overrun's
restart. The restart's cover (section "Clocks and resets") takes every
crossing up to the restart. An event whose trigger timestamp is a crossing in
which the column dropped a hit therefore always carries it. The bit may also
be set on events that lost nothing. From release 1.2 all four bits are also
set on an event whose trigger timestamp has expired (latency cut, above).

Queue overflow rule. A column's queue holds 512 hit words. A matched hit that
finds the queue full is removed from its cell and dropped, and the current
event carries the column's queue overflow bit. The event itself and its count
of delivered hits are always sent.

Overrun. When ``evt_ready_i`` is held low long enough, the buffers fill,
triggers stop ending and expiry stops. Once the core's count runs more than 240
crossings ahead of the expiry timestamp, the cells take no new hits (counted as
cell overflow) and every trigger captured once capture sees the overrun,
through its synchroniser two or three ``clk_bx`` edges later, gives an event
flagged ``OV`` with no hits. Triggers captured before that are served
normally. Their timestamps lie within 240 crossings of the expiry, so they
cannot alias a stored hit.
When all those triggers have ended and the FIFO is empty, every stored hit is
dropped, expiry restarts and the cells take hits again. A skipped trigger
takes 8 ``clk_core`` cycles, so while triggers arrive faster than that the
FIFO does not empty and the overrun goes on. Triggers captured in
the few crossings before capture sees the end of the overrun are still flagged
``OV``.

Latency. From the first ``clk_core`` edge after the ``clk_bx`` edge that samples
``trig_i`` to the first hit beat at ``evt_data_o`` is at most 19 ``clk_core``
cycles when no other event is in progress and ``evt_ready_i`` is high.

Throughput. Each double column drains one hit per cycle. Each column queue
delivers two hit words per cycle, and the output delivers one beat per cycle
while ``evt_ready_i`` is high. In bursts of four triggers two crossings apart,
each matching 16 hits in every double column, the block delivers at least
1,800 hits per 1,000 core cycles from a burst's first hit beat to its last
beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a rising edge and the read-out of the last occupied slot in the same cycle
     - the freed slot is not reused in that cycle. The hit takes it only if another slot is free, else it is dropped
   * - a rising edge and the expiry of a slot in the same cycle
     - as above
   * - expiry of a slot whose match bit is set
     - the slot is kept until it is read out
   * - a matched hit against a full queue
     - the hit is removed from the cell and dropped, the event carries queue overflow
   * - an end of event against a full status queue
     - the column waits. The end-of-event entry is never dropped
   * - a trigger and a full FIFO, a core reset or a flush
     - refused and counted
   * - a trigger and a crossing-domain reset
     - ignored, not counted
   * - a ring load and a core reset
     - ignored. A pending load is cancelled, the active configuration stays at its reset values
   * - a ring load and a trigger
     - the new configuration applies from the next trigger served. A mask loaded after a hit keeps that hit from matching
   * - a ring shift and a pending load
     - the shift is ignored
   * - a ring reset and a pending load
     - the load completes from the held chain, or is dropped if the request had not yet left the ring. The chain itself is never changed by the reset
   * - two pixels of one pair rising together with one free slot
     - side 0 takes the slot

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en_i``
     - in
     - scan shift enable
   * - ``test_mode_i``
     - in
     - bypasses the reset synchronisers and opens the clock gates' test enable
   * - ``scan_in_i[10:0]``
     - in
     - chain inputs (chains 0 to 7 through the partitions, two each, 8 the top's core flops, 9 ``clk_bx``, 10 ``clk_ring``)
   * - ``scan_out_o[10:0]``
     - out
     - chain outputs, tied low in the RTL and connected when the chains are stitched

Partition interface (``dcol``)
------------------------------

Every ``dcol`` output comes from a flop. Every ``dcol`` input is driven by a flop
of the top, apart from ``disc_i``, ``scan_en_i`` and ``test_mode_i``, which come
from the pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - core clock and the released core reset
   * - ``disc_i[127:0]``
     - in
     - the column's discriminators, bit ``2*r + s``
   * - ``cfg_mask_i[127:0]``
     - in
     - active mask, 1 = masked
   * - ``cfg_enable_i``
     - in
     - column enable
   * - ``bx_count_i[7:0]``, ``bx_tick_i``
     - in
     - the core's crossing count, and a one-cycle pulse when it changes
   * - ``exp_ts_i[7:0]``, ``exp_step_i``
     - in
     - expiry. ``exp_step_i`` for one cycle means that timestamp ``exp_ts_i`` has expired. Every closed slot with that timestamp and a clear match bit is freed
   * - ``hit_block_i``
     - in
     - the cells take no new hits and count them as cell overflow, which sets the column's record without changing its stamp, and the record does not clear (from the start of an overrun until its restart)
   * - ``flush_i``
     - in
     - every stored hit is dropped and the cells take no new hits, without cell overflow
   * - ``trig_valid_i``, ``trig_ts_i[7:0]``, ``trig_skip_i``
     - in
     - a trigger for the column. The top raises ``trig_valid_i`` for one cycle only when ``trig_ready_o`` is high. With ``trig_skip_i`` the column matches nothing and only writes the end-of-event entry
   * - ``trig_ready_o``
     - out
     - the column has ended its previous trigger and takes a new one. Low while ``rst_core_n`` is low and up to the first ``clk_core`` edge after its release
   * - ``q_data_o[37:0]``
     - out
     - the two oldest hit words, word 0 in ``[18:0]``
   * - ``q_valid_o[1:0]``
     - out
     - ``2'b01`` when only word 0 is valid, ``2'b11`` when both are
   * - ``q_pop_i[1:0]``
     - in
     - the top takes word 0 (``2'b01``) or both words (``2'b11``), only among valid words
   * - ``q_end_o[9:0]``
     - out
     - end-of-event entry: ``[7:0]`` hit words written for the event, ``[8]`` queue overflow, ``[9]`` cell overflow, the record in the cycle in which the status queue takes the entry
   * - ``q_end_valid_o``, ``q_end_ready_i``
     - out, in
     - the end-of-event entry is taken at an edge where both are high
   * - ``scan_en_i``, ``test_mode_i``, ``scan_in_i[1:0]``, ``scan_out_o[1:0]``
     - in, in, in, out
     - scan, outputs tied low until stitching

The cells act on ``bx_count_i``, ``bx_tick_i``, ``exp_ts_i``, ``exp_step_i``,
``hit_block_i``, ``flush_i`` and ``cfg_enable_i`` one cycle after they are at
the pins, through the groups' copies, and on ``cfg_mask_i`` and the drain's
grants in the same cycle. The cycles in the rules of the pixel-pair cell
(Ptarmigan-DCB specification, section "Pixel-pair cell") and of "Where
requests meet" are the cells' cycles, so a rising edge writes the
``bx_count_i`` of the cycle before its own. A drop in the cells' cycle ``t``
is in the cell-overflow record from cycle ``t + 2``. ``exp_step_i`` with the
record's stamp on ``exp_ts_i`` clears the record at the end of its own cycle,
unless ``hit_block_i`` was high two cycles earlier or a drop enters the record
in that cycle. A drop while the cells' block is up (``hit_block_i`` high in
the cycle before the cells' cycle) sets the record and leaves its stamp
unchanged.

Hit word (19 bits): ``[18:13]`` row, ``[12]`` side, ``[11:8]`` ToT, ``[7:0]``
timestamp. In the queue macros the word takes bits ``[18:0]`` and bits
``[31:19]`` are written as zero.

The hit words of one event come before the event's end-of-event entry is
written, and every word of event ``n`` lies in the queue ahead of every word of
event ``n+1``. The end-of-event count says how many words the top must pop for
the event.
