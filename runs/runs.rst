Runs
====

One row per run that reached a stage worth keeping. Slack is in ns at the
slow corner for setup and the fast corner for hold, from the flow's own
report for placement and global route, and from the sign-off command for the
whole runs. Area is the standard-cell area from the same report. The commit
is the one the working tree was at; where the tree held later edits, the
record says so.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - commit
     - record
   * - P1
     - dcol
     - placement, global route, route trial
     - +0.799 (slack)
     - 0
     - not repaired
     - 0
     - 0 (trial)
     - 289,825 (synthesis)
     - ``a5bd3ab``
     - ``dcol_first_placement.rst``
   * - P2
     - dcb
     - placement, global route
     - +0.617 (slack)
     - 0
     - -0.27 (not repaired)
     - 0
     - not routed
     - 232,358 (synthesis)
     - ``5b68d99``
     - ``dcb_first_placement.rst``
   * - S1
     - dcol
     - GDS, whole sign-off (FAIL)
     - +0.497 (slack)
     - 0
     - +0.096
     - 0
     - 0
     - 363,230
     - ``e80d70a`` + edits
     - ``dcol_signoff_1_2.rst``
   * - S2
     - dcol
     - GDS, whole sign-off (FAIL: mutants)
     - +0.529 (slack)
     - 0
     - +0.095
     - 0
     - 0
     - 365,075
     - ``2f24c21`` + edits
     - ``dcol_signoff_1_2.rst``
   * - S3
     - dcb
     - GDS, whole sign-off (FAIL)
     - +0.327 (slack)
     - 0
     - +0.067
     - 0
     - 0
     - 327,991
     - ``17d6811`` + edits
     - ``dcb_signoff_1.rst``
   * - S4
     - dcb
     - GDS, whole sign-off (FAIL: port buffers, levels, record)
     - +0.509 (slack)
     - 0
     - +0.095
     - 0
     - 0
     - 337,945
     - ``8d64030`` + edits
     - ``dcb_signoff_2.rst``
   * - S5
     - dcol
     - GDS, whole sign-off, recorded (FAIL only on stale pending rows)
     - +0.529 (slack)
     - 0
     - +0.095
     - 0
     - 0
     - 365,075
     - ``75171f7``
     - ``dcol_signoff_3.rst``
   * - S6
     - dcol
     - GDS, whole sign-off, recorded: SIGNOFF PASS
     - +0.529 (slack)
     - 0
     - +0.095
     - 0
     - 0
     - 365,075
     - ``af6e5cd``
     - ``dcol_signoff_4.rst``
   * - S7
     - dcb
     - GDS, whole sign-off, recorded (FAIL: one antenna net)
     - +0.448 (slack)
     - 0
     - +0.073
     - 0
     - 0
     - 342,385
     - ``b6ae9d6`` + edits
     - ``dcb_signoff_3.rst``
   * - F1
     - dcb
     - GDS, whole sign-off, recorded: SIGNOFF PASS
     - +0.448 (slack)
     - 0
     - +0.073
     - 0
     - 0
     - 342,385
     - ``6b637a3``
     - ``dcb_signoff_4.rst``
   * - O1
     - dcol
     - GDS on the frozen outline (trunk report FAIL)
     - +0.458 (slack)
     - 0
     - +0.066
     - 0
     - 0
     - 363,290
     - ``e5d6bdd`` + edits (committed as ``9a96755``)
     - ``outline_closure.rst``
   * - O2
     - dcol
     - GDS, spine in a strap gap, trunk rounds
     - +0.486 (slack)
     - 0
     - +0.067
     - 0
     - 0
     - 363,426
     - ``b92aa30``
     - ``outline_closure.rst``
   * - O3
     - dcb
     - global route (overflow, then north band blocked)
     - +0.674 (slack)
     - 0
     - not repaired
     - 6,135, then 4
     - not routed
     - not read
     - ``9a96755``
     - ``outline_closure.rst``
   * - O4
     - dcb
     - GDS (trunk report FAIL)
     - +0.471 (slack)
     - 0
     - +0.089
     - 0
     - 0
     - not read
     - ``9a96755``
     - ``outline_closure.rst``
   * - O5
     - dcb
     - GDS, ring pins, keep-out rows (trunk rounds unsettled)
     - +0.308 (slack)
     - 0
     - +0.064
     - 0
     - 0
     - not read
     - ``d1af429`` + edits
     - ``outline_closure.rst``
   * - O6
     - dcb
     - route trials A to C, then channel strap cut short
     - +0.345 to +0.360 (slack)
     - 0
     - +0.115
     - 0
     - 0
     - not read
     - scratch copies
     - ``outline_closure.rst``
   * - O7
     - dcb
     - route trials D and E
     - not read
     - 0
     - not read
     - 0
     - 0
     - not read
     - scratch copies
     - ``outline_closure.rst``
   * - O8
     - dcb
     - GDS, growing trunk blockages, trunk report PASS
     - +0.506 (slack)
     - 0
     - +0.076
     - 0
     - 0
     - not read
     - ``4dbdd27``
     - ``outline_closure.rst``
   * - R1
     - dcol
     - GDS, whole sign-off, recorded: SIGNOFF PASS
     - +0.550
     - 0
     - +0.108
     - 0
     - 0
     - 363,426
     - ``3b834df``
     - ``dcol_signoff_5.rst``
   * - O9
     - dcb
     - GDS, whole sign-off (FAIL: LVS, strip straps over the partitions; stopped)
     - not read
     - 0
     - not read
     - 0
     - not read
     - not read
     - ``3b834df``
     - ``outline_closure.rst``
   * - O10
     - dcb
     - GDS, grid cut back at the partitions (one trunk run left)
     - +0.265 (slack)
     - 0
     - +0.037, +0.101 after ECO
     - 0
     - 0
     - not read
     - ``4dbdd27`` + edits (committed as ``3ebbed8``)
     - ``outline_closure.rst``
   * - O11
     - dcb
     - GDS, keep-out margin on the trunk layers
     - +0.471 (slack)
     - 0
     - +0.082
     - 0
     - 0
     - 345,282
     - ``3ebbed8``
     - ``outline_closure.rst``
   * - R2
     - dcb
     - whole sign-off, recorded (FAIL: levels, LVS of the partition's GDS; mutants open)
     - +0.507
     - 0
     - +0.111
     - 0
     - 0
     - 345,282
     - ``3ebbed8``
     - ``dcb_signoff_5.rst``
   * - R3
     - dcol
     - whole sign-off, recorded: SIGNOFF PASS
     - +0.550
     - 0
     - +0.108
     - 0
     - 0
     - 363,426
     - ``65980b9``
     - ``dcol_signoff_5.rst``
   * - R4
     - dcb
     - whole sign-off, recorded: SIGNOFF OPEN (mutants, pending as a fault of the command)
     - +0.507
     - 0
     - +0.111
     - 0
     - 0
     - 345,282
     - ``6363746``
     - ``dcb_signoff_5.rst``
   * - R5
     - both
     - make signoff from a clean clone: dcol SIGNOFF PASS, dcb FAIL (partition's typical model not built), own checks pass
     - +0.550, +0.507
     - 0
     - +0.108, +0.111
     - 0
     - 0
     - 363,426, 345,282
     - ``6777769``
     - ``release_1_0.rst``
   * - R6
     - dcb
     - whole sign-off on the release build after the fix (FAIL: record of the first pass; mutants open)
     - +0.507
     - 0
     - +0.111
     - 0
     - 0
     - 345,282
     - ``14d14f9``
     - ``release_1_0.rst``
   * - R7
     - dcol
     - whole sign-off --release: SIGNOFF PASS
     - +0.550
     - 0
     - +0.108
     - 0
     - 0
     - 363,426
     - ``14d14f9``
     - ``release_1_0.rst``
   * - R8
     - dcb
     - whole sign-off --release: SIGNOFF FAIL (mutants)
     - +0.507
     - 0
     - +0.111
     - 0
     - 0
     - 345,282
     - ``4e514e9``
     - ``release_1_0.rst``
   * - R9
     - dcb
     - whole sign-off on the release build: SIGNOFF OPEN (mutants), then make handoff
     - +0.507
     - 0
     - +0.111
     - 0
     - 0
     - 345,282
     - ``4e514e9``
     - ``release_1_0.rst``
   * - R10
     - dcol
     - whole sign-off --record, feed points for IR: SIGNOFF PASS
     - +0.550
     - 0
     - +0.108
     - 0
     - 0
     - 363,426
     - ``4754ea8``
     - ``supply_feed.rst``
   * - R11
     - dcb
     - whole sign-off --record, feed points for IR: SIGNOFF OPEN (mutants)
     - +0.507
     - 0
     - +0.111
     - 0
     - 0
     - 345,282
     - ``4754ea8``
     - ``supply_feed.rst``
   * - R12
     - dcb
     - layout rebuilt with merged partition models, whole sign-off --record: SIGNOFF OPEN (mutants)
     - +0.466
     - 0
     - +0.077
     - 0
     - 0
     - 344,228
     - ``63104b6``
     - ``partition_models.rst``
   * - R13
     - dcol, dcb
     - clean-clone make signoff: dcol SIGNOFF PASS, dcb SIGNOFF OPEN (mutants), own checks pass
     - +0.550, +0.466
     - 0
     - +0.108, +0.077
     - 0
     - 0
     - 363,426, 344,228
     - ``caa2c77``
     - ``release_1_1.rst``
   * - R14
     - dcol
     - whole sign-off --release: SIGNOFF PASS
     - +0.550
     - 0
     - +0.108
     - 0
     - 0
     - 363,426
     - ``caa2c77``
     - ``release_1_1.rst``
   * - R15
     - dcb
     - whole sign-off --release: SIGNOFF FAIL (mutants)
     - +0.466
     - 0
     - +0.077
     - 0
     - 0
     - 344,228
     - ``caa2c77``
     - ``release_1_1.rst``
   * - R16
     - dcb_eco
     - whole sign-off, first RTL form: SIGNOFF FAIL (record, no row yet)
     - +0.235
     - 0
     - +0.078
     - 0
     - 0
     - 347,802
     - ``fab822a``
     - ``release_1_2.rst``
   * - R17
     - dcb_eco
     - whole sign-off --record, window form: SIGNOFF FAIL (mutants)
     - +0.435
     - 0
     - +0.078
     - 0
     - 0
     - 347,692
     - ``e6be3a9``
     - ``release_1_2.rst``
   * - R18
     - dcb_eco
     - whole sign-off --record: SIGNOFF OPEN (mutants)
     - +0.435
     - 0
     - +0.078
     - 0
     - 0
     - 347,692
     - ``1a0f8a1``
     - ``release_1_2.rst``
   * - R19
     - all
     - clean-clone make signoff: dcol PASS, dcb OPEN (mutants), dcb_eco PASS, own checks pass
     - +0.435
     - 0
     - +0.078
     - 0
     - 0
     - 347,692
     - ``1a0f8a1``
     - ``release_1_2.rst``
   * - R20
     - dcb
     - ``--only mutants`` on the working build, tried again: 25 of 30, open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``491dcb4``
     - ``mutant_survivors.rst``
   * - T1
     - dcb_eco
     - ECO with held wiring, scratch folder, not released
     - -0.089, +0.069, +0.052 (stage)
     - n/a
     - +0.056 (stage, fast)
     - n/a
     - 0
     - not read
     - ``491dcb4`` with ``eco/trials/held_wiring``
     - ``release_1_2.rst``
   * - T1b
     - dcb_eco
     - ECO with held wiring, scratch folder, not released
     - -0.121, -0.201, +0.002 (stage)
     - n/a
     - +0.056 (stage, fast)
     - n/a
     - 0
     - not read
     - ``491dcb4`` with ``eco/trials/held_wiring``
     - ``release_1_2.rst``
   * - T2
     - dcb_eco
     - ECO with held wiring, scratch folder, not released
     - +0.052, -0.011, +0.177 (stage); flat -0.071
     - n/a
     - +0.056 (stage, fast)
     - n/a
     - 0
     - not read
     - ``491dcb4`` with ``eco/trials/held_wiring``
     - ``release_1_2.rst``
   * - T2b
     - dcb_eco
     - ECO with held wiring, scratch folder, not released
     - +0.066 (stage)
     - n/a
     - +0.056 (stage, fast)
     - n/a
     - 0
     - not read
     - ``491dcb4`` with ``eco/trials/held_wiring``
     - ``release_1_2.rst``
   * - T3
     - dcb_eco
     - ECO with held wiring, scratch folder, not released
     - +0.022, +0.156, +0.022 (stage)
     - n/a
     - +0.056 (stage, fast)
     - n/a
     - 0
     - not read
     - ``491dcb4`` with ``eco/trials/held_wiring``
     - ``release_1_2.rst``
   * - T4
     - dcb_eco
     - ECO with held wiring, scratch folder, not released
     - +0.022 to +0.066 (stage)
     - n/a
     - +0.056 (stage, fast)
     - n/a
     - 0
     - not read
     - ``491dcb4`` with ``eco/trials/held_wiring``
     - ``release_1_2.rst``
   * - T5
     - dcb_eco
     - ECO with held wiring and the cone drawn in, scratch folder, not released
     - +0.133, +0.077, +0.077 (stage)
     - n/a
     - +0.056 (stage, fast)
     - n/a
     - 0
     - not read
     - ``337ac0b`` with ``eco/trials/held_wiring``
     - ``release_1_2.rst``
   * - R21
     - dcb_eco
     - whole sign-off --record, stage with the first blockages: SIGNOFF PASS (31 passed); its abstract failed on the ``clk_core`` pin's antenna figures
     - +0.417
     - 0
     - +0.078
     - 0
     - 0
     - 347,661
     - ``5f75580``
     - ``release_1_2.rst``
   * - R22
     - dcb_eco
     - whole sign-off --record, the release's stage: SIGNOFF PASS (31 passed); own checks and hand-off pass, abstract held
     - +0.399
     - 0
     - +0.078
     - 0
     - 0
     - 347,664
     - ``55a32fd``
     - ``release_1_2.rst``
   * - R23
     - all
     - clean-clone make signoff: dcol PASS, dcb OPEN (mutants), dcb_eco PASS (32 passed), own checks pass; handoff-eco passes
     - +0.399
     - 0
     - +0.078
     - 0
     - 0
     - 347,664
     - ``55a32fd``
     - ``release_1_2.rst``
   * - R24
     - dcb_eco
     - whole sign-off --release on R22's build: SIGNOFF PASS (32 passed), mutants 26 of 30
     - +0.399
     - 0
     - +0.078
     - 0
     - 0
     - 347,664
     - ``55a32fd``
     - ``release_1_2.rst``
   * - W1
     - dcol
     - power check alone, activity from 3247 to 4900 ns (burst window): 14.42 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``316668a``
     - ``power_budget.rst``
   * - W2
     - dcol
     - power check alone, activity from 16000 to 18800 ns (idle window): 10.09 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``316668a``
     - ``power_budget.rst``
   * - W3
     - dcb_eco
     - power check alone, activity from 3247 to 4900 ns (burst window): 69.01 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``316668a``
     - ``power_budget.rst``
   * - W4
     - dcb_eco
     - power check alone, activity from 16000 to 18800 ns (idle window): 67.56 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``316668a``
     - ``power_budget.rst``
   * - B2
     - both
     - release 1.3 layout with per-cell stamp gates and the top gated: partition outline grew to 614.40 x 1,776.60 um, 1,033 delay buffers, branch fanout 29
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``eda12ba``
     - ``release_1_3.rst``
   * - B3
     - dcb
     - top with 43 gates on the spine, chains behind each gate: 12,000 router markers, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``afa1928``
     - ``release_1_3.rst``
   * - B5
     - both
     - gating buffers (partition per band, top four on the spine): partition 8.61 mW; top trunk rounds diverging, stopped
     - +1.013 (dcol flow)
     - 0
     - +0.079
     - n/a
     - 0 (dcol)
     - n/a
     - ``fda9a8b``
     - ``release_1_3.rst``
   * - R25
     - dcol
     - whole sign-off --record on B5: SIGNOFF FAIL (stale GDS in drc and lvs, 1.45 ns slew on the gates' test enables, 0.658 ns port skew)
     - +1.075
     - 0
     - +0.100
     - 0
     - n/a
     - 380,930
     - ``fda9a8b``
     - ``release_1_3.rst``
   * - B8
     - dcb
     - top gated trees one level deep beside each gate: clean after the ECO stage, but nine loads on a branch and 512 pins' antenna figures moved
     - +0.265 (flow)
     - 0
     - +0.060
     - 0
     - 0
     - n/a
     - ``b74c9af``
     - ``release_1_3.rst``
   * - B12
     - dcb
     - as B8 with the gates 20 um apart: trunk rounds diverging around the trigger FIFO, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``a6895bc``
     - ``release_1_3.rst``
   * - B13
     - dcb
     - without the trigger FIFO's gates: 143 runs off the trunk layers in round 1, stopped; the top's gates taken out
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``66c8b0e``
     - ``release_1_3.rst``
   * - B15
     - dcb
     - top ungated, plain buffer chains: the east branch net found no Metal5 track (222 wires off)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``9c00388``
     - ``release_1_3.rst``
   * - R26
     - dcol
     - whole sign-off --record: SIGNOFF PASS (29 passed), 8.841 mW; later overtaken by the top's RTL change
     - +0.688
     - 0
     - +0.100
     - 0
     - 0
     - 382,202
     - ``fd76049``
     - ``release_1_3.rst``
   * - B16
     - dcb
     - delay cells in the chains, eight taps: routed clean; flat hold -0.016 ns at slow
     - +0.330 (flow)
     - 0
     - +0.114
     - 0
     - 0
     - n/a
     - ``4bbb7d7``
     - ``release_1_3.rst``
   * - R27
     - dcb
     - whole sign-off --record on B16: SIGNOFF FAIL (levels: the partition's run older than the top's RTL change; mutants 24 of 30), 52.843 mW
     - +0.365
     - 0
     - n/a
     - 0
     - 0
     - 353,850
     - ``4bbb7d7``
     - ``release_1_3.rst``
   * - B18
     - dcb
     - balance with the late derate, partition branches: routed clean, flat timing positive
     - +0.350 (flow)
     - 0
     - +0.108
     - 0
     - 0
     - n/a
     - ``147d78a``
     - ``release_1_3.rst``
   * - R29
     - dcol
     - whole sign-off --record: SIGNOFF PASS (29 passed), 8.841 mW, mutants 29 of 30
     - +0.688
     - 0
     - +0.100
     - 0
     - 0
     - 382,202
     - ``147d78a``
     - ``release_1_3.rst``
   * - R30
     - dcb
     - whole sign-off --record on B18: SIGNOFF FAIL (antenna at three partition pins, slew 0.98 ns on seven pins), 52.823 mW
     - +0.364
     - 0
     - +0.106
     - 0
     - 0
     - 349,635
     - ``147d78a``
     - ``release_1_3.rst``
   * - R31
     - dcb
     - whole sign-off on B19 (diodes at broadcast pins): antenna passes, five scan enable pins at 0.98 ns; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ``6fb2b11``
     - ``release_1_3.rst``
   * - R32
     - dcb
     - whole sign-off --record on B20 (scan enable trees raised): SIGNOFF OPEN (29 passed; open: mutants), 52.961 mW
     - +0.372
     - 0
     - +0.129
     - 0
     - 0
     - 359,899
     - ``b78058c``
     - ``release_1_3.rst``
   * - W5-W8
     - both
     - power check alone in the burst and idle windows: dcol 10.07 and 6.42 mW, dcb 53.66 and 51.98 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b78058c``
     - ``release_1_3.rst``
   * - CI
     - all
     - .ci/run on a clean clone with an empty HOME: passed in 979 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``64559ac``
     - ``release_1_3.rst``
   * - R33
     - all
     - clean-clone make signoff of 3c5a226: both levels byte for byte as the working build; dcol SIGNOFF PASS (30 passed); dcb SIGNOFF FAIL on record only (R30's older record), open mutants; own checks fail only on the pending rows
     - +0.372
     - 0
     - +0.129
     - 0
     - 0
     - 359,899
     - ``3c5a226``
     - ``release_1_3.rst``
   * - R34
     - dcb
     - make dcb-signoff in the same clone after pulling the records: SIGNOFF OPEN (30 passed; open: mutants), record passes
     - +0.372
     - 0
     - +0.129
     - 0
     - 0
     - 359,899
     - ``5bdbf9c``
     - ``release_1_3.rst``
   * - R35
     - dcb
     - whole sign-off --record on R32's build, with the column enable bench: SIGNOFF OPEN (29 passed; open: mutants, a tool row), 25 of 30 mutants, 52.961 mW
     - +0.372
     - 0
     - +0.129
     - 0
     - 0
     - 359,899
     - ``efa7a50``
     - ``release_1_3.rst``
   * - R36
     - dcb
     - --release on the same build: SIGNOFF FAIL (30 passed; failed: mutants), 24 of 30, the extra bench not counted
     - +0.372
     - 0
     - +0.129
     - 0
     - 0
     - 359,899
     - ``efa7a50``
     - ``release_1_3.rst``
   * - R37
     - all
     - clean-clone make signoff of 8a105a3: both levels byte for byte as the working build; dcol SIGNOFF PASS (30 passed); dcb SIGNOFF OPEN (30 passed; open: mutants, a tool row), record passes; own checks fail only on the pending rows
     - +0.372
     - 0
     - +0.129
     - 0
     - 0
     - 359,899
     - ``8a105a3``
     - ``release_1_3.rst``
   * - CI
     - all
     - .ci/run on a clean clone with an empty HOME, the column enable bench included: passed in 927 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``8a105a3``
     - ``release_1_3.rst``
   * - R38
     - dcb
     - whole sign-off --record, release 1.1's pin wires and first cells: SIGNOFF OPEN (29 passed; open: mutants, a tool row), 25 of 30 mutants, 53.007 mW; all 617 pins' antenna figures equal release 1.1's abstract
     - +0.377
     - 0
     - +0.116
     - 0
     - 0
     - 361,574
     - ``e7684b3``
     - ``release_1_3.rst``
   * - R39
     - dcb
     - --release on the R38 build: SIGNOFF FAIL (30 passed; failed: mutants), 24 of 30, the extra bench not counted; record 18 of 18
     - +0.377
     - 0
     - +0.116
     - 0
     - 0
     - 361,574
     - ``e7684b3``
     - ``release_1_3.rst``
   * - R40
     - all
     - clean-clone make signoff of f05968f: both levels byte for byte as the working build; dcol SIGNOFF PASS (30 passed); dcb SIGNOFF OPEN (30 passed; open: mutants, a tool row), record passes; abstract check passes; own checks fail only on the utilization bands
     - +0.377
     - 0
     - +0.116
     - 0
     - 0
     - 361,574
     - ``f05968f``
     - ``release_1_3.rst``
   * - CI
     - all
     - .ci/run on a clean clone of 49568a5 with an empty HOME: passed in 985 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``49568a5``
     - ``release_1_3.rst``
   * - L1
     - all
     - layout from synthesis with the corrected column end; the top's ECO trunk mending diverged (up to 121,704 markers in its blocked passes), stopped
     - dcol +0.688
     - 0
     - dcol +0.090
     - 0
     - n/a
     - n/a
     - ``3396761``
     - ``release_1_3_1.rst``
   * - L2
     - all
     - layout with the trunk nets routed first in mending passes: both levels closed; flat timing shift slow -0.315 ns on the core reset bound
     - dcb +0.308
     - 0
     - dcb +0.089
     - 0
     - 0
     - n/a
     - ``f26e22c``
     - ``release_1_3_1.rst``
   * - L3
     - all
     - layout with the partition's 3.8 ns share of the reset bound in shift: flat timing passes (+0.434 func, +0.679 shift at slow); the partition's sign-off failed slew on one scan enable net (0.949 ns)
     - dcb +0.423
     - 0
     - dcb +0.097
     - 0
     - 0
     - n/a
     - ``e6529ef``
     - ``release_1_3_1.rst``
   * - L4
     - all
     - layout with a fifth of each limit kept in the partition's enable tree repair: the net still read 0.907 ns
     - dcb +0.344
     - 0
     - dcb +0.091
     - 0
     - 0
     - n/a
     - ``d1d87f5``
     - ``release_1_3_1.rst``
   * - L5
     - all
     - layout with the partition's ECO round on the enable trees: electrical passes; flat timing +0.234 func and +0.461 shift at slow, hold +0.076 fast; abstract check passes
     - dcb +0.331
     - 0
     - dcb +0.083
     - 0
     - 0
     - n/a
     - ``9060afd``
     - ``release_1_3_1.rst``
   * - R41
     - dcol
     - whole sign-off --record on L5: SIGNOFF PASS (29 passed), 8.773 mW, mutants 29 of 30 and 19 of 20
     - +0.445 (shift), +0.701 (func)
     - 0
     - +0.098
     - 0
     - 0
     - 382,570
     - ``9060afd``
     - ``release_1_3_1.rst``
   * - R42
     - dcb
     - whole sign-off --record on L5: SIGNOFF OPEN (29 passed; open: mutants, a tool row), 25 of 30 and 20 of 20 by the bench of design.json alone, 52.298 mW, 0.497 nJ per hit
     - +0.391
     - 0
     - +0.077
     - 0
     - 0
     - 357,312
     - ``9060afd``
     - ``release_1_3_1.rst``
   * - R43
     - dcb
     - --release on the L5 build: SIGNOFF FAIL (30 passed; failed: mutants, 25 of 30); record 18 of 18
     - +0.391
     - 0
     - +0.077
     - 0
     - 0
     - 357,312
     - ``bbf80bb``
     - ``release_1_3_1.rst``
   * - R44
     - all
     - clean-clone make signoff of 6513df8 (61 min 33 s, exit 2 on the utilization bands only): both levels byte for byte as the working build; dcol SIGNOFF PASS (30 passed); dcb SIGNOFF OPEN (30 passed; open: mutants, a tool row), record passes; own checks pass but the utilization bands
     - +0.391
     - 0
     - +0.077
     - 0
     - 0
     - 357,312
     - ``6513df8``
     - ``release_1_3_1.rst``
   * - CI
     - all
     - .ci/run on a clean clone of 6513df8 with an empty HOME: passed in 1,013 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``6513df8``
     - ``release_1_3_1.rst``
   * - CI
     - all
     - .ci/run on a clean clone of e5d5e7e with an empty HOME, alone on the machine: passed in 957 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e5d5e7e``
     - ``release_1_3_1.rst``
   * - X0-X13
     - all
     - trial layouts in scratch builds from release 1.3.1's sources and the changes of release 1.4, one at a time (partition 54.61% to 53.36%, block 53.84% to 52.43%)
     - see record
     - 0
     - see record
     - 0
     - 0
     - n/a
     - ``several``
     - ``release_1_4.rst``
   * - L6
     - all
     - layout of release 1.4's sources: partition 53.36%, block 52.43%; ECO stages closed, partition byte for byte as trial X13
     - dcb +0.469 (ECO)
     - 0
     - dcb +0.086 (ECO)
     - 0
     - 0
     - n/a
     - ``cce3ef2``
     - ``release_1_4.rst``
   * - R45
     - dcol
     - whole sign-off --record on L6: SIGNOFF PASS (29 passed), 8.588 mW, mutants 29 of 30 and 18 of 20
     - +0.581 (func), +0.705 (shift)
     - 0
     - +0.083
     - 0
     - 0
     - 369,401
     - ``e3af482``
     - ``release_1_4.rst``
   * - R46
     - dcb
     - whole sign-off --record on L6: SIGNOFF FAIL (28 passed; failed: electrical, 6 pins of one 1,895 um net at 0.954 ns; open: mutants), 50.521 mW
     - +0.376
     - 0
     - +0.090
     - 0
     - 0
     - 336,304
     - ``d9dde16``
     - ``release_1_4.rst``
   * - L7
     - dcb
     - top cut at 800 um in the clock tree stage: ECO trunk mending diverged (8,819 markers), stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 8,819
     - n/a
     - ``c1b6308``
     - ``release_1_4.rst``
   * - L8-L10
     - dcb
     - long-net round in the ECO stage with the design open to its repair: diverged (L8), +0.051 ns (L9), stopped (L10)
     - +0.051 (L9, ECO)
     - 0
     - +0.085 (L9, ECO)
     - 0
     - 0 (L9)
     - n/a
     - ``c0ae83a``
     - ``release_1_4.rst``
   * - L11
     - dcb
     - long-net round on 14 nets over 1,600 um alone: ECO closed in three rounds, block 52.43%
     - +0.349 (ECO)
     - 0
     - +0.086 (ECO)
     - 0
     - 0
     - n/a
     - ``3dd4d01``
     - ``release_1_4.rst``
   * - R47
     - dcb
     - whole sign-off --record on L11: SIGNOFF OPEN (29 passed; open: mutants, a tool row), 24 of 30 and 20 of 20, 50.520 mW, 0.481 nJ per hit
     - +0.396
     - 0
     - +0.094
     - 0
     - 0
     - 336,453
     - ``09ce241``
     - ``release_1_4.rst``
   * - R48
     - dcb
     - --release on the L11 build: SIGNOFF FAIL (30 passed; failed: mutants, 24 of 30); record passes
     - +0.396
     - 0
     - +0.094
     - 0
     - 0
     - 336,453
     - ``b63d686``
     - ``release_1_4.rst``
   * - R49
     - all
     - clean-clone make signoff of b63d686 (70 min 24 s, exit 0): both levels byte for byte as the working build (dcol DEF 9074ce40, GDS 4702dddc; dcb DEF 62178647, GDS 27b7e304); dcol SIGNOFF PASS (30 passed); dcb SIGNOFF OPEN (30 passed; open: mutants, a tool row), record passes; every own check passes, the utilization bands among them
     - +0.396
     - 0
     - +0.094
     - 0
     - 0
     - 336,453
     - ``b63d686``
     - ``release_1_4.rst``
   * - CI
     - all
     - .ci/run on a clean clone of 7a08adc with an empty HOME, beside run R49: passed in 846 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``7a08adc``
     - ``release_1_4.rst``
   * - CI
     - all
     - .ci/run on a clean clone of 317c926 with an empty HOME, alone on the machine: passed in 801 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``317c926``
     - ``release_1_4.rst``
   * - L12
     - all
     - release 1.4 (``106507c``) rebuilt on this machine: both DEFs byte for byte R49's (dcol ``9074ce40``, dcb ``62178647``); timestamp window 6.806 to 17.016 ns at slow, 7.193 to 15.407 ns at fast
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ``106507c``
     - ``release_1_5.rst``
   * - L13
     - all
     - release 1.5's RTL, flow of release 1.4: partition 53.25%, ECO +0.300 ns; top 52.36%, ECO +0.158 ns, sign-off slack +0.144 ns, flat timing -0.065 ns (func slow); window 6.955 to 17.298 ns at slow
     - +0.158 (ECO)
     - 0
     - +0.085 (ECO)
     - 0
     - 0
     - n/a
     - ``5f028bd``
     - ``release_1_5.rst``
   * - R50
     - dcol
     - whole sign-off --record on L13: SIGNOFF FAIL (28 passed; failed: electrical, one pin at 0.924 ns on the 1,682 um port net of cfg_mask_i[1]), 8.482 mW, mutants 29 of 30 and 18 of 20
     - +0.700 (func), +0.363 (shift)
     - 0
     - +0.088
     - 0
     - 0
     - 368,340
     - ``dd744cb``
     - ``release_1_5.rst``
   * - L14
     - dcb
     - L13's top with its ECO stage repairing setup to 0.25 ns (an edit that did not land as such; 0.35 ns landed): ECO +0.251 ns, flat timing -0.002 ns (func slow) on a path inside the top
     - +0.251 (ECO)
     - 0
     - +0.085 (ECO)
     - 0
     - 0
     - n/a
     - ``98fbc89``
     - ``release_1_5.rst``
   * - L15
     - all
     - partition's ECO with the long-net round (7 nets), top from the clock tree with setup repaired to 0.35 ns: partition 53.27%, top 52.31%, ECO +0.301 and +0.373 ns, flat timing +0.198 ns (func slow); window 7.089 to 17.516 ns at slow
     - +0.373 (ECO)
     - 0
     - +0.117 (ECO)
     - 0
     - 0
     - n/a
     - ``56037a3``
     - ``release_1_5.rst``
   * - R51
     - dcol
     - whole sign-off --record on L15: SIGNOFF PASS (29 passed), 8.483 mW, mutants 29 of 30 and 18 of 20, coverage 100% and 96.0%
     - +0.415 (func), +0.364 (shift)
     - 0
     - +0.088
     - 0
     - 0
     - 368,476
     - ``f34cf3b``
     - ``release_1_5.rst``
   * - R52
     - dcb
     - whole sign-off --record on L15: SIGNOFF OPEN (29 passed; open: mutants, a tool row), 24 of 30 and 20 of 20, 49.576 mW, 0.472 nJ per hit, coverage 100% and 96.6%
     - +0.346 (func), +2.183 (shift)
     - 0
     - +0.097
     - 0
     - 0
     - 333,866
     - ``f34cf3b``
     - ``release_1_5.rst``
   * - R53
     - dcb
     - --release on the L15 build: SIGNOFF FAIL (30 passed; failed: mutants, 24 of 30); record 18 of 18
     - +0.346
     - 0
     - +0.097
     - 0
     - 0
     - 333,866
     - ``f34cf3b``
     - ``release_1_5.rst``
   * - R54
     - all
     - clean-clone make signoff of 04336ea (91 min 25 s, exit 0, CI running beside it for its first 17 min): both levels byte for byte as the working build (dcol DEF 514716af, GDS a0559072; dcb DEF a6d1b2b6, GDS 2da1f3d3); dcol SIGNOFF PASS (30 passed); dcb SIGNOFF OPEN (30 passed; open: mutants, a tool row), record passes; every own check passes, the utilization bands, the stamp window and the crossing clear order among them
     - +0.346
     - 0
     - +0.097
     - 0
     - 0
     - 333,866
     - ``04336ea``
     - ``release_1_5.rst``
   * - CI
     - all
     - .ci/run on a clean clone of 04336ea with an empty HOME, beside run R54: passed in 1,021 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``04336ea``
     - ``release_1_5.rst``
