Runs
====

Each row is one run of the flow; its record, where one was written, is beside this file. Slack is setup at the slow corner, hold at the fast corner, with 5% derates and 0.25 ns setup and 50 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm²)
   * - ``2026-12-20-lane-trial``
     - ``dbf_lane``
     - global placement
     - +0.69
     - 0
     - −0.30 before repair
     - not run
     - not run
     - 1,259,842 (57.4%)
   * - ``2026-12-20-lane-scan``
     - ``dbf_lane``
     - clock tree (trial outline, scan)
     - no violation after repair
     - 0
     - +0.08 (flow)
     - not run
     - not run
     - 1,421,328 (65%)
   * - ``2026-12-20-lane-route``
     - ``dbf_lane``
     - GDS, sign-off
     - −0.54 (flow −0.16)
     - −1.85 (flow −0.24)
     - −0.09 (flow −0.15 at slow)
     - 0
     - 0 (router)
     - 1,445,011 (62%)
   * - ``2026-12-20-top-trial``
     - ``dbf``
     - global placement
     - +0.97
     - 0
     - not judged before the tree
     - not run
     - not run
     - 9,127,083 with the lanes (92% of the core), die 10,207,070
   * - ``2026-12-20-top-route``
     - ``dbf``
     - detailed route (fill, GDS and sign-off not finished)
     - +0.14 at global route
     - 0
     - −0.29 at global route
     - 0
     - 0 (router)
     - die 11,371,000 (3,807.84 × 2,986.20), 88.2% of the core with the lanes
   * - ``2026-12-20-top-signoff-trial``
     - ``dbf``
     - GDS of the first routed top, sign-off's logic, layout and timing groups
     - −1.50 (sign-off)
     - −71.47 (sign-off)
     - −0.22 fast, −0.39 slow (sign-off)
     - 0
     - 0 (router; decks not run)
     - cells 368,183; die 11,370,972
   * - ``2026-12-20-lane-signoff``
     - ``dbf_lane``
     - GDS, two repair rounds after routing, whole sign-off: SIGNOFF PASS
     - +0.119 (sign-off)
     - 0
     - +0.053 fast, +0.238 slow (sign-off)
     - 0
     - 0 (main deck), LVS clean
     - 768,362 (63.1%)
   * - ``2026-12-20-top-signoff``
     - ``dbf``
     - GDS, two repair rounds after routing, whole sign-off: SIGNOFF FAIL on electrical, clocks, gatesim
     - +0.078 (sign-off)
     - 0
     - +0.073 fast, +0.309 slow (sign-off)
     - 0
     - 0 (main deck), LVS clean
     - 367,643 of the top's own cells; 88.2% of the core with the lanes
   * - ``2026-12-21-top-clock`` (development top)
     - ``dbf``
     - GDS on the first lane's views, clock branch and chains, two repair rounds, whole sign-off
     - +0.169 (sign-off)
     - 0
     - +0.064 fast, +0.384 slow (sign-off)
     - 0
     - 0 (main deck), LVS clean
     - 388,458 of the top's own cells
   * - ``2026-12-21-lane-signoff``
     - ``dbf_lane``
     - GDS from ``make signoff``, three repair rounds after routing, whole sign-off: SIGNOFF PASS
     - +0.135 (sign-off)
     - 0
     - +0.049 fast, +0.225 slow (sign-off)
     - 0
     - 0 (main deck), LVS clean
     - 776,607 (63.5%)
   * - ``2026-12-21-top-signoff``
     - ``dbf``
     - GDS from ``make signoff`` on the lane's views, two repair rounds and a scripted clock and hold change after routing, whole sign-off: SIGNOFF PASS, every own check PASS (the first scripted change missed flat hold by 0.021 ns)
     - +0.136 (sign-off)
     - 0
     - +0.051 fast, +0.248 slow (sign-off); +0.051 fast flat
     - 0
     - 0 (main deck), LVS clean
     - 389,813 of the top's own cells; 88.4% of the core with the lanes
   * - ``2026-12-21-clean-signoff``
     - ``dbf_lane``
     - one uninterrupted ``make signoff`` from a fresh clone of 50bf00d: GDS, three repair rounds, whole sign-off SIGNOFF PASS, and ``--release`` SIGNOFF PASS
     - +0.135 (sign-off)
     - 0
     - +0.049 fast, +0.225 slow (sign-off)
     - 0
     - 0 (main deck), LVS clean
     - 776,607 (63.5%)
   * - ``2026-12-21-clean-signoff``
     - ``dbf``
     - the same ``make signoff``: GDS on the lane's views of that run, two repair rounds and the scripted change after routing, whole sign-off SIGNOFF PASS, and ``--release`` SIGNOFF PASS; every own check PASS
     - +0.134 (sign-off)
     - 0
     - +0.055 fast, +0.389 slow (sign-off); +0.055 fast flat
     - 0
     - 0 (main deck), LVS clean
     - 392,785 of the top's own cells; 88.5% of the core with the lanes
   * - ``2026-12-21-liberty-0.1.4``
     - both, flat
     - release 1.0 rebuilt with ``make layouts`` from a5edbb2, timed under cell Liberty 0.1.4 (sign-off's timing group, views written again, flat timing); no design change
     - lane −0.202, top −0.075, flat −0.202 (sign-off, own)
     - flat −1.648
     - +0.007 lane, +0.006 top and flat, fast
     - not run
     - not run
     - as release 1.0
   * - ``2026-12-21-release-1.1-signoff``
     - ``dbf_lane``
     - one uninterrupted ``make signoff`` from a fresh clone of c971f96 under cell Liberty 0.1.4: GDS, three repair rounds, whole sign-off SIGNOFF PASS, and ``--release`` SIGNOFF PASS
     - +0.192 (sign-off)
     - 0
     - +0.051 fast, +0.265 slow (sign-off)
     - 0
     - 0 (main deck), LVS clean
     - 789,351 (64.0%)
   * - ``2026-12-21-release-1.1-signoff``
     - ``dbf``
     - the same ``make signoff``: GDS on the lane's views of that run, two repair rounds and the scripted change after routing, whole sign-off SIGNOFF PASS, and ``--release`` SIGNOFF PASS; every own check PASS
     - +0.063 (sign-off)
     - 0
     - +0.061 fast, +0.384 slow (sign-off); +0.052 fast flat
     - 0
     - 0 (main deck), LVS clean
     - 395,430 of the top's own cells; 88.5% of the core with the lanes
   * - ``2026-12-22-hold-cells-1.1``
     - both
     - release 1.1's final layouts measured with ``make hold-cells``: every hold delay cell by endpoint class; no design change
     - as release 1.1
     - 0
     - as release 1.1
     - not run
     - not run
     - delay cells 47,653 a lane, 38,463 at the top
   * - ``2026-12-22-hold-recovery``
     - ``dbf_lane``
     - trials of the tree step on release 1.1's placed lane: SRAM legs, scan order, skew of 1.5 and 1.8 ns
     - setup met after repair (placement parasitics)
     - 0
     - 602 delay cells after the tree step at 1.8 ns, against 2,701
     - not run
     - not run
     - not measured
   * - ``2026-12-22-hold-recovery``
     - ``dbf``
     - trial of the whole top on release 1.1's lane views with hold repaired after a first global route at 0.15 ns and recovery in the final round; timed on its own extraction (OpenSTA, func mode)
     - +0.29
     - 0
     - +0.05 fast, +0.29 slow
     - 0
     - not run
     - 1,190 delay cells at the end, against 2,351
   * - ``2026-12-22-power-recovery``
     - ``dbf_lane``
     - the lane's third repair round again with sizing for power (commit 2a74c2e), routed; sign-off's timing and power only
     - +0.237
     - 0
     - +0.054
     - 0
     - not run
     - power 48.315 mW against 48.430 mW
   * - ``2026-12-22-release-1.2-signoff``
     - ``dbf_lane``
     - sign-off, SIGNOFF PASS (80e2a01)
     - +0.235
     - 0
     - +0.043
     - 0
     - 0 (main deck), LVS clean
     - 754,072; 758 delay cells
   * - ``2026-12-22-release-1.2-signoff``
     - ``dbf``
     - first sign-off failed port skew (0.529 ns); with the stage of 107b982, SIGNOFF PASS
     - +0.077
     - 0
     - +0.054
     - 0
     - 0 (main deck), LVS clean
     - 373,587 of the top's own cells; 1,111 delay cells
   * - ``2026-12-22-release-1.2-clean-signoff``
     - ``dbf_lane``
     - sign-off from an empty build folder, SIGNOFF PASS (e0d2bd9); ``--release`` PASS
     - +0.235
     - 0
     - +0.043
     - 0
     - 0 (main deck), LVS clean
     - 754,072; 758 delay cells
   * - ``2026-12-22-release-1.2-clean-signoff``
     - ``dbf``
     - sign-off from an empty build folder, SIGNOFF PASS (e0d2bd9); ``--release`` PASS
     - +0.077
     - 0
     - +0.054
     - 0
     - 0 (main deck), LVS clean
     - 373,587 of the top's own cells
   * - ``2026-12-22-setup-stage``
     - ``dbf``
     - ``setup`` round on the clean run's layout, limit 0.20 ns, routed; sign-off's timing group only
     - +0.356
     - 0
     - +0.054
     - 0
     - not run
     - 2 cells off, 2 hold buffers added
   * - ``2026-12-22-setup-stage``
     - ``dbf``
     - ``setup`` round, limit 0.30 ns (607b5be), routed; sign-off's timing group only
     - +0.356
     - 0
     - +0.054
     - 0
     - not run
     - 3 cells off, 2 hold buffers added
   * - ``2026-12-22-release-1.2-final-signoff``
     - ``dbf_lane``
     - sign-off from an empty build folder, SIGNOFF PASS (607b5be); ``--release`` PASS
     - +0.235
     - 0
     - +0.043
     - 0
     - 0 (main deck), LVS clean
     - 754,072; 758 delay cells
   * - ``2026-12-22-release-1.2-final-signoff``
     - ``dbf``
     - sign-off from an empty build folder, SIGNOFF PASS (607b5be); ``--release`` PASS
     - +0.356
     - 0
     - +0.054
     - 0
     - 0 (main deck), LVS clean
     - 373,563 of the top's own cells; 1,111 delay cells
   * - ``2026-12-23-bridge-reset-signoff``
     - ``dbf_lane``
     - sign-off from an empty build folder, SIGNOFF PASS (ff647a9, lane unchanged); ``--release`` PASS
     - +0.235
     - 0
     - +0.043
     - 0
     - 0 (main deck), LVS clean
     - 754,072
   * - ``2026-12-23-release-1.3-signoff``
     - ``dbf_lane``
     - sign-off from an empty build folder, SIGNOFF PASS (af343b6); ``--release`` PASS
     - +0.235
     - 0
     - +0.043
     - 0
     - 0 (main deck), LVS clean
     - 754,072; 758 delay cells
   * - ``2026-12-23-release-1.3-signoff``
     - ``dbf``
     - ``setup`` layout from an empty build folder, SIGNOFF PASS (af343b6); ``--release`` PASS
     - +0.546
     - 0
     - +0.053
     - 0
     - 0 (main deck), LVS clean
     - 371,892 of the top's own cells
   * - ``2026-12-23-release-1.3-signoff``
     - ``dbf``
     - ``antenna`` stage on that layout, SIGNOFF PASS (b39a027, 38db6c6)
     - +0.532
     - 0
     - +0.053
     - 0
     - 0 (main deck), LVS clean
     - 374,180 of the top's own cells; 421 diodes added
   * - ``2026-12-24-boundary-check``
     - ``dbf_lane``
     - sign-off from an empty build folder with the boundary check in the bench, SIGNOFF PASS (955d8c3); ``--release`` PASS
     - +0.235
     - 0
     - +0.043
     - 0
     - 0 (main deck), LVS clean
     - 754,072; 758 delay cells
   * - ``2026-12-24-boundary-check``
     - ``dbf``
     - ``antenna`` layout from an empty build folder with the boundary check in the bench, SIGNOFF PASS (955d8c3); ``--release`` PASS
     - +0.532
     - 0
     - +0.053
     - 0
     - 0 (main deck), LVS clean
     - 374,180 of the top's own cells; 421 diodes added
