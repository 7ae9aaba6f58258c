One uninterrupted ``make signoff`` from a clean checkout
========================================================

``make signoff`` was run once, untouched, in a fresh clone of commit 50bf00d ("README: the CI run of this session") with an empty build folder and the locked limits beside it. Nothing in the flow was changed or run by hand while it ran. It builds the lane from synthesis to GDS with its three repair rounds and its views, signs the lane off beside the top's flow on those views, then signs off the top and runs the own checks and ``make views``. Threads were pinned as ``make signoff`` sets them: flow 8, lane sign-off 6, top sign-off 12. The same flow at commit 1c55b3b had given the figures of ``2026-12-21-lane-signoff`` and ``2026-12-21-top-signoff``, but in a run that was changed while it ran.

Lane
----

Started at 10:41 (UTC) and written as views at 14:44:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - What the log says
   * - synthesis, floorplan, placement
     - 10:42, 10:43, 10:56
     -
   * - clock tree
     - 11:00
     - ``clock slew: 17 nets split to groups within 300 um``; 1,900 hold buffers
   * - global route, detailed route, GDS
     - 11:12, 12:01, 12:06
     - 3,247,099 µm of global route; 0 router violations
   * - repair round 1 on sign-off's SPEF
     - 13:10
     - setup +0.16 ns, hold −0.01 ns read; 47 cells resized, 44 buffers, 15 hold buffers; 404 nets routed again
   * - repair round 2
     - 13:55
     - setup +0.17, hold +0.02 ns read; 31 drivers sized up, 17 SRAM inputs buffered, 4 hold buffers; 1,522 nets routed again
   * - repair round 3
     - 14:39
     - setup +0.18, hold +0.04 ns read; 4 drivers sized up, 43 SRAM inputs buffered, 3 hold buffers; 1,502 nets routed again
   * - sign-off's SPEF, views
     - 14:41, 14:44
     - mean late clock arrival 3.153 ns slow, 2.036 typical, 1.423 fast (``dbf_lane_*.insertion``)

Every count above equals that of ``2026-12-21-lane-signoff``, whose lane had its third round added while it ran: the flow repeats exactly at 8 threads.

``signoff run signoff/dbf_lane.toml -j 6 --record``, from 14:46 to 15:28 beside the top's flow:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=44988 die_area_um2=2.352e+06 core_area_um2=2.3201e+06
            cell_area_um2=7.7661e+05 wire_length_um=2.4403e+06 power_mw=48.484 period_ns=8.68
            setup_slack_ns=0.13452 hold_slack_ns=0.049214 timed_endpoints=30040 exceptions=6
            excepted_endpoints=9602 max_delays_ns=48.68
   SIGNOFF PASS dbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed in this run (2 of 2 items). ``record`` wrote the same figures that ``runs/signoff.csv`` already held, so the file is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - setup / hold, slow corner
     - +0.135 / +0.225 ns
   * - hold, fast corner
     - +0.049 ns
   * - clock slew, typical corner (limit 150 ps)
     - 97.6 ps
   * - worst SRAM input slew, slow corner (limit 0.595 ns)
     - 0.588 ns, ``g_cube[1]`` ``A_DIN[24]``
   * - clock arrival at the registers, slow / typical / fast
     - 3.208 / 2.054 / 1.417 ns
   * - port-register skew, slow (limit 0.5 ns)
     - 0.276 ns
   * - cell area, utilization after routing
     - 776,607 µm², 63.5%
   * - power, typical corner, workload
     - 48.48 mW
   * - static IR drop (limit 2.0%)
     - 0.054%
   * - DRC (main deck), LVS, router
     - 0, clean, 0
   * - gatesim, coverage, mutants
     - 24 of 24, 99.6% / 99.3%, 28 of 30 and 19 of 20

Release run of the lane
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dbf_lane.toml --release -j 6 --out build/signoff/dbf_lane.release`` on the same databases, from 14:46 to 15:27, at the same time as the run above:

.. code-block:: text

   SIGNOFF PASS dbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared the figures with ``runs/signoff.csv`` and passed. Its figures equal those above.

Top
---

The top's flow started at 14:44 on the lane's views of this run, beside the lane's sign-off, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - What the log says
   * - synthesis, floorplan, placement
     - 14:45, 14:45, 15:02
     -
   * - clock tree
     - 15:06
     - lanes on their branch behind a chain of 22 stages (−0.019 ns from the top's ``clk`` registers on placement parasitics), ``clk_csr`` behind 57 (−0.073 ns slow); the fanout rule split 3 nets and the leaf rule 29, latches counted; 1,770 hold buffers (the first run's tree, built on the lane's second-round views and before latches were counted, took 329)
   * - global route, detailed route, GDS
     - 15:19, 16:09, 16:11
     - no overflow (Metal2 33.0%, Metal3 23.9%, Metal4 29.5%), 2,336,234 µm; 0 router violations
   * - repair round 1 on sign-off's SPEF
     - 16:34
     - setup −0.41 ns read at ``g_spine[3].u_east.out_slot``, hold −0.19 ns; chains trimmed by 7 stages (lanes, +0.731 to +0.013 ns) and 8 (``clk_csr``, +0.836 to +0.030 ns); 29 cells resized, 7 buffers, 16 more resized for setup (+0.069 ns on the flow's wire-load estimate of the changed nets); 153 nets routed again
   * - repair round 2
     - 16:53
     - setup −1.19 ns read, behind three round-1 buffers (``sg13g2_buf_1``) driving up to 1.63 ns of slew; hold +0.06 ns; ``clk_csr`` chain one stage shorter (−0.008 ns slow, −0.018 ns fast from ``clk``); the three drivers sized up, 11 cells resized (+0.047 ns); 29 nets routed again
   * - scripted change (``top-eco``)
     - 17:05
     - setup +0.06 ns and hold +0.06 ns read (flow constraints, lane inputs with 0.10 ns more hold uncertainty); no clock net over the leaf rule's limit, nothing to change

Round 1 sized its new buffers on wire-load models (EST-0027), as in the first run, and round 2 sized them again on sign-off's extraction; the scripted change found nothing left.

``signoff run signoff/dbf.toml -j 12 --record`` on ``results/.../dbf/eco`` with the lanes' views of this run, from 17:05 to 17:35:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=6934 die_area_um2=1.1371e+07 core_area_um2=1.108e+07
            cell_area_um2=3.9278e+05 wire_length_um=1.9848e+06 power_mw=219.66 period_ns=8.68
            setup_slack_ns=0.13443 hold_slack_ns=0.054952 timed_endpoints=15200 exceptions=8
            excepted_endpoints=790 max_delays_ns=48.68
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote the top's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``2026-12-21-top-signoff``)
     - This run
   * - setup, slow corner
     - +0.136 ns
     - +0.134 ns
   * - hold, fast / slow corner
     - +0.051 / +0.248 ns
     - +0.055 / +0.389 ns
   * - clock slew, typical corner (limit 150 ps)
     - 78.1 ps
     - 78.1 ps, ``g_spine[2].u_west.table_read_data[4]``
   * - ``clk_csr`` against ``clk``, mean arrival, slow / typical / fast
     - −18 / −27 / −11 ps
     - +9 / −17 / −10 ps
   * - port-register skew of ``clk``, slow (limit 0.5 ns)
     - (not recorded)
     - 0.453 ns, ``u_distributor.beat_valid``
   * - worst data slew, slow corner (limit 2.507 ns)
     - (not recorded)
     - 0.982 ns
   * - cell area of the top's own cells, utilization with the lanes
     - 389,813 µm², 88.4%
     - 392,785 µm², 88.5%
   * - power, typical corner, workload
     - 219.61 mW
     - 219.66 mW
   * - static IR drop (limit 1.0%)
     - 0.045%
     - 0.043%
   * - DRC (main deck), LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - gatesim, coverage, mutants
     - 24 of 24, 99.9% / 99.6%, 29 of 30 and 18 of 20
     - 24 of 24, 99.9% / 99.6%, 29 of 30 and 18 of 20

Own checks
----------

``make own-checks``, run by ``make signoff`` after the top's sign-off, on both levels' sign-off netlists and SPEF:

.. code-block:: text

   own checks:
     check-reset-x PASS
     check-flat-timing PASS
     check-targets PASS
     check-scan PASS
   own checks: PASS

- Flat timing, whole design, in 12 STA sessions: setup +0.102 ns at the slow corner in func mode (the top alone +0.134 ns), hold +0.225 ns slow and +0.055 ns fast; every port of all four lanes meets setup and hold at both corners in both modes (``doc/generated/flat_timing.rst``, regenerated by this run, with 68 rows where flat slack is worse than the lane's own). SRAM read paths +0.644 ns slow, SRAM input hold +0.072 ns fast, flat.
- Targets: clock skew across levels 83 ps slow (top 5.674 ns, lanes 5.676 to 5.756 ns) and 34 ps fast; ``clk_csr`` to ``clk`` +9 ps slow, −17 ps typical, −10 ps fast (limit 50 ps); IR drop 0.054% + 0.043% = 0.097% (limit 3.0%); channels 37.80 µm; aspect 1.275; five-cycle latencies 5 and 2 cycles.
- Scan shift in simulation: lane 8 chains of 599 to 600 (4,793 of 4,793 flip-flops), top 8 chains of 2,792 to 2,796 through all four lanes (22,342 of 22,342).
- Four-state reset, on the RTL of both levels in Icarus: every output takes its reset value.

End of the run
--------------

``make views`` then wrote every view of both levels into ``build/views`` (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC for func and shift). ``make signoff`` ended at 17:45 with exit status 0 and these lines:

.. code-block:: text

   make signoff: dbf_lane: SIGNOFF PASS dbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: dbf: SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
   make signoff: own check check-reset-x PASS
   make signoff: own check check-flat-timing PASS
   make signoff: own check check-targets PASS
   make signoff: own check check-scan PASS
   make signoff: views: PASS, every view in build/views

Release run of the top
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dbf.toml --release -j 10 --out build/signoff/dbf.release`` on the same databases, from 17:25 to 17:52, started while the top's sign-off above was running its DRC and LVS:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=6934 die_area_um2=1.1371e+07 core_area_um2=1.108e+07
            cell_area_um2=3.9278e+05 wire_length_um=1.9848e+06 power_mw=219.66 period_ns=8.68
            setup_slack_ns=0.13443 hold_slack_ns=0.054952 timed_endpoints=15200 exceptions=8
            excepted_endpoints=790 max_delays_ns=48.68
   SIGNOFF PASS dbf: 31 passed; not applicable: frozen, rebuilt, faults

Its ``record`` check compared the figures with those that the run above had written to ``runs/signoff.csv`` and passed (16 of 16 items). With the lane's release run, both levels pass ``signoff run --release``.
