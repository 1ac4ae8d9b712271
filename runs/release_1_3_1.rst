Release 1.3.1
=============

Release 1.3.1 closes a verification gap of release 1.3 and the one fault
that its new checks found. The bench that counts at a release now tests
masks and column enables in every group (``runs/bench_masks_enables.rst``).
A test at the partition's boundary found ``trig_ready_o`` high while the core
reset held the column (``runs/partition_reset.rst``), so the column end was
corrected and both levels were laid out again on release 1.1's outline, pins
and abstract. The area that release 1.3 added is measured in
``runs/area_budget.rst``, and the clock-pin mutant that the sign-off command
cannot judge has its own proof (``runs/stamp_clock_proof.rst``).

Layout
------

The corrected column end adds one flop to each partition and changes no
port. Five layouts were needed, each from synthesis of both levels or from
the partition's ECO stage (``make build/dcol/final.gds build/dcb/final.gds``,
7 to 13 minutes with 8 threads).

L1, commit ``3396761``. The partition closed at once (ECO stage: setup
+0.688 ns at slow, hold +0.090 ns at fast, no marker). The top's route stage
left ``clk_core_east_trunk`` on Metal3 and Metal4 across the south strip
through all 21 trunk rounds, as release 1.3's route stage had done too. In
release 1.3 the ECO stage's rerouting around release 1.1's pin wires had
happened to put it back on Metal5. Here it did not, and the ECO's trunk
mending went the other way: each round widens the blockages of a net that
comes back by half a micron on Metal2 to Metal4 and TopMetal2, and the
blocked passes left 12, then 182, 696 and up to 18,014 markers in the first
ECO round and 121,704 in the second. The run was stopped there.

The net's wires after the route stage, 22 pieces on Metal4 and 32 on Metal3
between x = 1,030 and 1,857 um at y = 130 to 246 um, showed that the router
had simply taken the cheaper layers where signal wires fill the strip's
Metal5 tracks. Routed again alone with the router's first-nets option and
without timing, the net kept to Metal5 and TopMetal1 and left no marker. With
timing it kept them too, but another trunk net then left its layers. The trunk
hook now gives every blocked mending pass of the route and ECO stages that
option for the nets being mended (``trunk_first``, commits ``f904040`` and
``f26e22c``).

L2, commit ``f26e22c``. The top's ECO stage closed in two rounds: setup
+0.308 ns, hold +0.089 ns, no marker, no trunk net off its rule. Flat timing
then failed in ``shift`` at slow::

  FAIL flat timing shift slow: setup -0.315 ns, see build/dcb/reports/flat_shift_slow.setup.rpt and build/dcb/reports/flat_shift_slow.hold.rpt

The path is the core reset bound of 7.0 ns from ``rst_core_n`` to every flop,
which in ``shift`` runs around the synchronisers and through each
partition's reset tree. Only flat timing judges it, because the partition's
own constraints timed ``rst_core_n`` against the 40 ns shift period and the
top's model check leaves the reset pins out in ``shift``
(``runs/partition_models.rst``).

.. list-table::
   :header-rows: 1

   * - layout
     - top, pin to the partition's pin
     - partition, its pin to the flop
     - recovery
     - slack
   * - release 1.3 (R38), ``u_dcol3``
     - 2.497 ns
     - 3.963 ns
     - 0.310 ns
     - +0.230 ns
   * - L2, ``u_dcol0``
     - 2.770 ns
     - 4.250 ns
     - 0.295 ns
     - -0.315 ns
   * - L3, ``u_dcol0``
     - 2.736 ns
     - 3.269 ns
     - 0.295 ns
     - +0.679 ns

The partition's reset tree ends in a chain of six ``sg13g2_buf_1``, which
nothing in its own sign-off held short. Its constraints now give
``rst_core_n`` in ``shift`` the partition's share of the top's bound, 3.8 ns
from its pin including recovery, as ``disc_i`` has 5.5 ns of the top's 7.0
ns (commit ``e6529ef``, specification "Timing budgets"). The sign-off
configuration lists the pin as an asynchronous input of that mode. On L2's
partition the partition's own run then failed the new bound (recovery at
slow in ``shift``, -0.593 ns), as it should.

L3, commit ``e6529ef``. Partition: setup +0.699 ns (``func``) and +0.335 ns
(``shift``, the new bound), hold +0.083 ns. Top: setup +0.423 ns, hold
+0.097 ns, two ECO rounds, no marker, no trunk net off its rule. Flat timing
passes in both modes at both corners (+0.434 ns ``func`` and +0.679 ns
``shift`` at slow). The top's abstract check passes on all 617 pins.

L3's partition then failed its own sign-off run on slew alone (``electrical``,
4 pins at slow in both modes)::

  fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer771/A 0.9494 ns (at most 0.9), u_queue.capture_data0[18]$_DFF_PN0_/SCE 0.9485 ns (at most 0.9)

The net is part of the scan enable tree, an ``sg13g2_inv_1`` driving three
loads over 718 um of wire. The scan and test enables are held constant by
case analysis in both modes, so the repairs after the clock tree stage and
the ECO stage's measure never read their slew, while sign-off does. L4
(commit ``d1d87f5``) kept a fifth of each limit in the clock tree stage's
repair of those nets. The net still read 0.907 ns, because its estimate at
placement lay well below the limit. L5 (commit ``9060afd``) gives the
partition's ECO stage a first round that repairs the enable trees with the
case analysis lifted and sets it again afterwards; the partition's
``electrical`` check then passes (19 of 19 items), with setup +0.671 ns
(``func``) and +0.454 ns (``shift``) at slow and hold +0.083 ns at fast.

Sign-off
--------

All three runs are on L5's build, whose sources equal commit ``6513df8``'s.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - last line
     - mutants (all, control)
   * - R41, ``--record``
     - dcol
     - ``SIGNOFF PASS dcol: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
     - 29 of 30 (1 equivalent), 19 of 20 (2 equivalent)
   * - R42, ``--record``
     - dcb
     - ``SIGNOFF OPEN dcb (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record``
     - 25 of 30 (bar 26), 20 of 20 (1 equivalent, 1 set aside)
   * - R43, ``--release``
     - dcb
     - ``SIGNOFF FAIL dcb (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults``
     - 25 of 30, 20 of 20 (2 equivalent)

The first whole run of the partition on L5 was stopped after its lock check
failed: the working build's copy of the locked files still held release
1.3's bench, which the lock no longer holds. With a fresh copy the lock
check passes.

Figures against release 1.3 (R29 for the partition, R38 for the top):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - dcol setup at slow, ``func`` / ``shift``
     - +0.688 / +4.365 ns
     - +0.701 / +0.445 ns (the new 3.8 ns reset bound)
   * - dcol hold at fast
     - +0.100 ns
     - +0.098 ns
   * - dcol power, cell area
     - 8.841 mW, 382,202 um2
     - 8.773 mW, 382,570 um2
   * - dcb setup at slow, ``func`` / ``shift``
     - +0.377 / +2.175 ns
     - +0.391 / +1.944 ns
   * - dcb hold at fast
     - +0.116 ns
     - +0.077 ns
   * - dcb power, energy per hit
     - 53.007 mW, 0.504 nJ
     - 52.298 mW, 0.497 nJ
   * - dcb IR drop
     - 0.297%
     - 0.296%
   * - utilization, block / partition
     - 53.89% / 54.57%
     - 53.84% / 54.61%
   * - flat timing, setup at slow ``func`` / ``shift``, hold at fast
     - +0.324 / +0.230 / +0.095 ns
     - +0.234 / +0.461 / +0.076 ns

The own checks (``make own-checks`` on L5's build) pass except the two
utilization bands, which ``signoff/pending`` explains. The model check reads
at most +0.000 ns (setup) and +0.007 ns (hold) against flat timing in both
modes, and the abstract check finds all 617 pins equal to release 1.1's.

Clean clone and CI
------------------

R44 is ``make signoff`` in a clean clone of commit ``6513df8`` (61 min 33 s,
``THREADS=10``, exit 2). Both levels came out byte for byte as the working
build (SHA-256: ``dcb`` DEF ``e22fb4b6...``, GDS ``de911fd7...``; ``dcol`` DEF
``043592c1...``, GDS ``d7e52bca...``). The partition's run ended ``SIGNOFF
PASS dcol: 30 passed; not applicable: frozen, rebuilt, levels, faults`` with
the record check among the passed, and the top's ``SIGNOFF OPEN dcb (not
signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt,
faults``, with R41's and R42's figures and the same mutant counts. The own
checks failed only on the two utilization bands, as ``signoff/pending``
says; the abstract check, the stamp clock proof and its failing inputs, the
partition reset test and its failing copy passed there too.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
``6513df8`` in 16 min 53 s, while R44 ran on the same machine, and on a
clean clone of the records' commit ``e5d5e7e`` in 15 min 57 s with nothing
else running.

