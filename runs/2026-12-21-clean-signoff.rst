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
