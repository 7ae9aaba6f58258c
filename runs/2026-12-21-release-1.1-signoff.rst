Release 1.1: one uninterrupted ``make signoff`` under cell Liberty 0.1.4
========================================================================

``make signoff`` was run once, untouched, in a fresh clone of commit c971f96 ("Lane: restructure the grouper's receiver sum and buffer every cube SRAM input in the strip before repair") with an empty build folder and the locked limits beside it. It is the first run in which sign-off, every flow step, the views and the own checks read the kit's cell Liberty, revision 0.1.4, as ``signoff/cells.toml`` names it. Threads were pinned as ``make signoff`` sets them: flow 8, lane sign-off 6, top sign-off 12. It started at 23:08 (UTC) and ended at 01:25 with exit status 0 and every line PASS, 8,222 s in all. The machine was shared for most of that time: until about 01:05 a rebuild of release 1.0 (``make layouts`` at 8 threads, at lower priority) and its timing under 0.1.4 (``runs/2026-12-21-liberty-0.1.4.rst``) ran beside it, so the run's time on an idle machine is not known.

The commits after c971f96 add the grouper's proof (``make check-grouper``) and documents. The flow, constraints, RTL and benches are those of c971f96.

What changed from release 1.0
-----------------------------

The release 1.0 layouts, timed under 0.1.4, missed setup by 0.202 ns in the lane (the grouper's receiver sum, ``u_grouper.magnitude`` to ``u_grouper.sum``), 0.075 ns at the top (``u_merger.g_fifo[3].u_fifo.count`` to ``u_merger.pc_tdata``, behind three hold delay cells on the count register) and 0.202 ns flat, and hold at the fast corner fell to 6 or 7 ps (``runs/2026-12-21-liberty-0.1.4.rst``). Three things changed for this release:

- The cell Liberty is the kit's revision 0.1.4 at every corner, in sign-off, synthesis, every flow step, the repair rounds, the views and the own checks.
- The grouper's receiver sum restarts on a flag decoded one stage early, adds its upper 10 bits for both carries and selects, and compares with the minimum in three groups of 7 bits. No result or cycle changes (``make check-grouper``, ``doc/spec.rst``).
- Each of the 304 non-constant cube SRAM inputs gets an ``sg13g2_buf_4`` 30 µm in front of its pin after global placement, with the net to the pin kept from later repairs (``flow/dbf_lane/sram_inputs.tcl``).

The top's merger path was not changed. Its repair rounds closed it, and the top's worst path is now of the same class (below).

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - What the log says
   * - synthesis, floorplan
     - 23:09
     - 44,785 cells
   * - placement
     - 23:16
     - ``sram inputs: 304 cube SRAM inputs buffered in the strip``
   * - clock tree
     - 23:18
     - 2 nets split by the leaf rule; setup −0.059 ns read at ``u_compensator.product_qc_7`` before repair, +0.166 ns after; SRAM data-input hold −1.166 ns before repair, met to the 0.15 ns margin after; 2,701 hold delay cells in the database
   * - global route
     - 23:24
     - flow's estimate −0.152 ns at ``u_compensator.product_qc_7`` (release 1.0 read +0.080 ns here)
   * - detailed route, GDS
     - 23:43, 23:45
     - 0 router violations
   * - repair round 1 on sign-off's SPEF
     - 23:59
     - setup +0.15 ns, hold +0.04 ns read; 33 cells resized, 4 buffers, 10 hold buffers; 136 nets routed again
   * - repair round 2
     - 00:09
     - setup +0.19, hold +0.04 ns read; 1 driver sized up, no SRAM input above 0.505 ns, 2 hold buffers; 42 nets routed again
   * - repair round 3
     - 00:18
     - setup +0.19, hold +0.05 ns read; nothing to change, no SRAM input above 0.45 ns
   * - sign-off's SPEF, views
     - 00:19, 00:20
     - mean late clock arrival of the views from the lane's clock pin: see ``doc/integration.rst``

``signoff run signoff/dbf_lane.toml -j 6 --record``, from 00:20 to 00:34 beside the top's flow:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=44785 die_area_um2=2.352e+06 core_area_um2=2.3201e+06
            cell_area_um2=7.8935e+05 wire_length_um=2.3923e+06 power_mw=48.795 period_ns=8.68
            setup_slack_ns=0.19176 hold_slack_ns=0.051043 timed_endpoints=30041 exceptions=6
            excepted_endpoints=9594 max_delays_ns=48.68
   SIGNOFF PASS dbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (0.1.3)
     - Release 1.0 timed under 0.1.4
     - This run (0.1.4)
   * - setup, slow corner
     - +0.135 ns
     - −0.202 ns
     - +0.192 ns, ``u_compensator.sample_q`` to ``u_compensator.product_qc_7[27]``
   * - hold, fast / slow corner
     - +0.049 / +0.225 ns
     - +0.007 / +0.181 ns
     - +0.051 / +0.265 ns
   * - worst SRAM input slew, slow corner (limit 0.595 ns)
     - 0.588 ns, ``g_cube[1]`` ``A_DIN[24]``
     - 0.591 ns
     - 0.381 ns, the corner-turn SRAM's ``A_DIN[30]`` (sign-off's ``max_slew.rpt``); cube SRAMs 0.113 ns at ``g_cube[0]`` ``A_DIN[61]`` (OpenROAD on sign-off's slow SPEF, own)
   * - clock slew, typical corner (limit 150 ps)
     - 97.6 ps
     - 99.9 ps
     - 97.1 ps
   * - port-register skew, slow (limit 0.5 ns)
     - 0.276 ns
     - not read
     - 0.284 ns
   * - cell area, utilization after routing
     - 776,607 µm², 63.5%
     -
     - 789,351 µm², 64.0%
   * - power, typical corner, workload
     - 48.48 mW
     -
     - 48.79 mW
   * - static IR drop (limit 2.0%)
     - 0.054%
     -
     - 0.052%
   * - DRC (main deck), LVS, router
     - 0, clean, 0
     -
     - 0, clean, 0
   * - gatesim, coverage, mutants
     - 24 of 24, 99.6% / 99.3%, 28 of 30 and 19 of 20
     -
     - 24 of 24, 99.6% / 99.3%, 29 of 30 and 19 of 20

The grouper's paths no longer lead the lane. Its worst path is now the compensator's 16 × 16 multiply, which read −0.15 ns on the flow's global-route estimate and +0.192 ns at sign-off.

``signoff run signoff/dbf_lane.toml --release -j 6 --out build/signoff/dbf_lane.release``, from 01:00 to 01:14 on the same databases:

.. code-block:: text

   SIGNOFF PASS dbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The top's flow started at 00:20 on the lane's views of this run, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - What the log says
   * - synthesis, floorplan, placement
     - 00:20, 00:21, 00:25
     - 6,934 cells
   * - clock tree
     - 00:26
     - 2,114 hold delay cells in the database (release 1.0: 1,770)
   * - global route, detailed route, GDS
     - 00:29, 00:48, 00:49
     - 0 router violations
   * - repair round 1 on sign-off's SPEF
     - 00:57
     - setup −0.75 ns, hold −0.19 ns read (release 1.0: −0.41 and −0.19); ``clk_csr`` chain's first buffer ``sg13g2_buf_8``, skew −0.004 ns; 31 cells resized, 6 more for setup, 1 hold buffer; 151 nets routed again
   * - repair round 2
     - 01:02
     - setup +0.06, hold +0.03 ns read; ``clk_csr`` chain's first buffer ``sg13g2_buf_16``; 5 drivers sized up, 1 hold buffer; 18 nets routed again
   * - scripted change (``top-eco``)
     - 01:07
     - setup +0.06, hold +0.06 ns read (flow constraints, lane inputs with 0.10 ns more hold uncertainty); 31 hold buffers; 347 nets routed again

``signoff run signoff/dbf.toml -j 12 --record`` on ``results/.../dbf/eco`` with the lanes' views of this run, from 01:07 to 01:18:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=6934 die_area_um2=1.1371e+07 core_area_um2=1.108e+07
            cell_area_um2=3.9543e+05 wire_length_um=1.9663e+06 power_mw=221.22 period_ns=8.68
            setup_slack_ns=0.062553 hold_slack_ns=0.061157 timed_endpoints=15202 exceptions=8
            excepted_endpoints=794 max_delays_ns=48.68
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (0.1.3)
     - Release 1.0 timed under 0.1.4
     - This run (0.1.4)
   * - setup, slow corner
     - +0.134 ns
     - −0.075 ns
     - +0.063 ns, ``u_merger.frame_cycle[0]`` to ``g_spine[3].u_east.out_slot``
   * - hold, fast / slow corner
     - +0.055 / +0.389 ns
     - +0.006 / +0.321 ns
     - +0.061 / +0.384 ns
   * - clock slew, typical corner (limit 150 ps)
     - 78.1 ps
     - 78.6 ps
     - 77.5 ps
   * - ``clk_csr`` against ``clk``, mean arrival, slow / typical / fast (own check, limit 50 ps)
     - +9 / −17 / −10 ps
     -
     - −4 / −17 / −1 ps
   * - port-register skew of ``clk``, slow (limit 0.5 ns)
     - 0.453 ns
     -
     - 0.364 ns
   * - cell area of the top's own cells, utilization with the lanes
     - 392,785 µm², 88.5%
     -
     - 395,430 µm², 88.5%
   * - power, typical corner, workload
     - 219.66 mW
     -
     - 221.22 mW
   * - static IR drop (limit 1.0%)
     - 0.043%
     -
     - 0.069%
   * - DRC (main deck), LVS, router
     - 0, clean, 0
     -
     - 0, clean, 0
   * - gatesim, coverage, mutants
     - 24 of 24, 99.9% / 99.6%, 29 of 30 and 18 of 20
     -
     - 24 of 24, 99.9% / 99.6%, 28 of 30 and 18 of 20

The five worst setup paths of the top all start in the merger's slot logic (``u_merger.frame_cycle``, +0.063 to +0.295 ns) or the distributor's count (+0.230 ns). The merger's class is the one that failed under 0.1.4 in release 1.0. It passes here with 0.063 ns, less than release 1.0 had under 0.1.3, and was not restructured. Its logic is short. Six hold delay cells make up 3.96 ns of it:

.. code-block:: text

   6.4580 v u_merger.frame_cycle[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   7.2202 v hold10438/X (sg13g2_dlygate4sd3_1)
   7.9405 ^ hold10439/X (sg13g2_dlygate4sd3_1)
  10.9388 v hold12410/X (sg13g2_dlygate4sd3_1)
  11.5679 v hold10446/X (sg13g2_dlygate4sd3_1)
  12.2269 v hold12411/X (sg13g2_dlygate4sd3_1)
  13.0356 v hold10447/X (sg13g2_dlygate4sd3_1)
  14.7201 ^ g_spine[3].u_east.out_slot$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   0.0626   slack (MET)

An OpenROAD session on the final top with sign-off's fast SPEF, the lanes' fast views and the top's constraints in func mode (5% derates) found every hold path through those six cells 0.456 to 1.291 ns positive. Of the top's 2,351 delay cells, 675 sit where the worst hold slack through them is 0.6 ns or more, 1,477 at 0.3 to 0.6 ns, 199 at 0.1 to 0.3 ns and none below 0.1 ns. The top therefore carries setup cost for hold that the final layout does not need. Why hold repair put the cells there was not traced; the tree step repaired hold on placement estimates and on clock chains that the repair rounds trimmed afterwards. Taking surplus delay cells off after routing would be the fix at the cause; it was not tried in this release.

The top's mutants found one new survivor, number 27: bit 8 of the grouper's upper sum stuck at 1 when the lower part gives no carry (README, Surviving mutants).

``signoff run signoff/dbf.toml --release -j 8 --out build/signoff/dbf.release``, from 01:26 to 01:39 on the same databases:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dbf: 31 passed; not applicable: frozen, rebuilt, faults

Its ``record`` check compared the figures with those that the run above had written to ``runs/signoff.csv``. With the lane's release run, both levels pass ``signoff run --release``.

Own checks
----------

``make own-checks``, run by ``make signoff`` after the top's sign-off, on both levels' sign-off netlists and SPEF, with the kit's cell Liberty:

.. code-block:: text

   own checks:
     check-reset-x PASS
     check-flat-timing PASS
     check-targets PASS
     check-scan PASS
   own checks: PASS

- Flat timing, whole design, in 12 STA sessions: setup +0.063 ns at the slow corner in func mode, hold +0.267 ns slow and +0.052 ns fast; every port of all four lanes meets setup and hold at both corners in both modes (``doc/generated/flat_timing.rst``, regenerated by this run, with 74 rows where flat slack is worse than the lane's own). SRAM read paths +0.880 ns slow, SRAM input hold +0.085 ns fast, flat.
- Targets: clock skew across levels 33 ps slow (top 5.955 ns, lanes 5.933 to 5.987 ns) and 33 ps fast (top 2.655 ns, lanes 2.623 to 2.663 ns); ``clk_csr`` to ``clk`` −4 ps slow, −17 ps typical, −1 ps fast (limit 50 ps); IR drop 0.052% + 0.069% = 0.121% (limit 3.0%); lane utilization 56.0% at floorplan; channels 37.80 µm; aspect 1.275; five-cycle latencies 5 and 2 cycles.
- Scan shift in simulation: lane 8 chains of 599 to 600 (4,794 of 4,794 flip-flops, one more than release 1.0 for the grouper's restart flag), top 8 chains of 2,792 to 2,797 through all four lanes (22,346 of 22,346).
- Four-state reset, on the RTL of both levels in Icarus: every output takes its reset value.

End of the run
--------------

``make views`` then wrote every view of both levels into ``build/views``, from revision 0.1.4. ``make signoff`` ended at 01:25 with exit status 0 and these lines:

.. code-block:: text

   make signoff: dbf_lane: SIGNOFF PASS dbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: dbf: SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
   make signoff: own check check-reset-x PASS
   make signoff: own check check-flat-timing PASS
   make signoff: own check check-targets PASS
   make signoff: own check check-scan PASS
   make signoff: views: PASS, every view in build/views
   make signoff exit 0 after 8222 s

The top's sign-off with the kit's SRAM views
--------------------------------------------

``signoff/dbf.toml`` of c971f96 named the two SRAM types without views, so the top's sign-off read the platform's copies of their Liberty, while the lane's and the flow read the kit's. Commit ba6f47c gives the top the kit's SRAM views as well. The top's sign-off and its release run were repeated on the same databases with that file, from 01:49 to 02:01 and from 02:02 to 02:14:

.. code-block:: text

   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dbf: 31 passed; not applicable: frozen, rebuilt, faults    (--release)

Every figure of ``report.json`` equals that of the first top sign-off except the RTL simulation's time, and ``record`` left ``runs/signoff.csv`` unchanged. No path of the top is timed through an SRAM, and the flow does not read this file, so a ``make signoff`` of ba6f47c builds the same layouts.

A second run of the lane
------------------------

``make signoff`` was started again at 02:15 in a fresh clone of commit 7c0ee7e with an empty build folder, this time on an otherwise idle machine. By 03:52 its lane had been built (views at 03:38) and signed off: ``SIGNOFF PASS dbf_lane: 29 passed``, every figure of ``report.json`` equal to the run above except the RTL simulation's time, and ``record`` left ``runs/signoff.csv`` unchanged. Its global route read the same −0.152 ns. The lane therefore repeats exactly at 8 threads under 0.1.4 as well. The top's part of that run was still going when these results were written down, so the run's whole time and its top are not recorded. On the idle machine the lane took 83 minutes to its views against 72 minutes in the shared run above, so sharing the machine did not lengthen the first run.

The same layouts under revision 0.1.3
-------------------------------------

The release 1.1 layouts were timed once more with the platform's copy (revision 0.1.3) in place of the kit's, through a copy of ``signoff/cells.toml`` that names the platform's files, and sign-off's timing group only (``signoff run ... --only timing``). For the top, the lane's views were written again under 0.1.3 in three sessions, one a corner, from the same lane and SPEF.

The commands, from the clone's root:

.. code-block:: text

   signoff run signoff/dbf_lane_013.toml -j 3 --only timing --out build/signoff/dbf_lane_013
   (lane views under 0.1.3, one session a corner, into build/m13/lane_views)
   signoff run signoff/dbf_013.toml -j 4 --only timing -D lane=build/m13/lane_views --out build/signoff/dbf_013
   python3 scripts/check_flat_timing.py --work build/m13/flat_timing --lane-results build/m13/lane_views \
     --top-results build/dbf/results/ihp-sg13g2/dbf/eco --lane-signoff build/signoff/dbf_lane \
     --top-signoff build/signoff/dbf_013 --jobs 4 --run "release 1.1 layouts under revision 0.1.3"

``dbf_lane_013.toml`` and ``dbf_013.toml`` were copies of the level files that include the platform's copy in place of ``signoff/cells.toml``, and for flat timing ``signoff/cells.toml`` itself was replaced in a scratch clone. None of them is committed. Every timing item passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
     - Result
   * - lane
     - +0.505
     - +0.094
     - +0.333
     - ``SIGNOFF PARTIAL dbf_lane_013 (not signed off): 8 passed`` (the timing group only)
   * - top, on the lane's 0.1.3 views
     - +0.170
     - +0.119
     - +0.400
     - ``SIGNOFF PARTIAL dbf_013 (not signed off): 8 passed``
   * - flat
     - +0.170
     - +0.094
     - +0.335
     - ``flat timing: PASS``, every lane port at both corners and in both modes

The release 1.1 layouts therefore pass under both revisions. The views of ``make views`` and every figure above the heading of this section are from 0.1.4.
