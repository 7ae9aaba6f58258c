Lane rebuilt from synthesis with sized outputs and slew limits, three repair rounds, signed off
================================================================================================

``dbf_lane`` was built again from synthesis by ``make signoff`` in a fresh clone with an empty build folder, started at commit "Size lane outputs for their top wires, hold data slew to 1 ns in the flow, split slow clock leaves at both levels, buffer SRAM inputs near their slew limit, add make signoff". The flow ran at 8 threads. The changes against ``2026-12-20-lane-signoff``:

- every output is loaded with 0.5 pF in ``constraints/dbf_lane.sdc``, the longest top wire that a lane output drives, so that the port buffers are sized for the top (they were ``sg13g2_buf_1`` for 10 fF);
- the flow mode of the SDC sets a data slew limit of 1.0 ns, so that weak gates on long wires are sized before routing;
- after the tree, every group of registers on a net where a register's clock pin sees more than 0.15 ns at the slow corner gets a leaf buffer (``flow/dbf_lane/post_cts.tcl``, ``flow/common/clock_leaves.tcl``);
- the repair rounds after routing buffer SRAM inputs near their slew limit.

Flow
----

At the resized placement only 17 driver pins were over 0.8 ns of slew, where the old lane's placement, read with the new limit, had hundreds between 1.2 and 1.4 ns (``_48717_``, the ``sg13g2_o21ai_1`` of the receiver sum, read 1.32 ns). The leaf rule split 17 clock nets after the tree, and the repair after the tree inserted 1,900 hold buffers (+2.2% area) with setup at +0.175 ns. Global routing found no overflow (29.08% of the resources, 3,247,099 µm) with +0.08 ns of setup, and the detailed route reached 0 violations in 23 minutes.

Repair after routing
--------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Read on sign-off's SPEF
     - Changes
     - Nets routed again
   * - 1 (``route_repair.tcl``)
     - setup +0.16 ns, hold −0.01 ns (flow constraints)
     - 47 cells resized, 44 buffers, 15 hold buffers
     - 404
   * - 2 (``route_repair2.tcl``, SRAM inputs above 0.505 ns)
     - setup +0.17 ns, hold +0.02 ns
     - 31 drivers sized up, 17 SRAM inputs buffered, 4 hold buffers
     - 1,522
   * - 3 (the same script, SRAM inputs above 0.45 ns)
     - setup +0.18 ns, hold +0.04 ns
     - 4 drivers sized up, 43 SRAM inputs buffered, 3 hold buffers
     - 1,502

The lane was first taken through two rounds only. Its sign-off, started beside the top's flow, failed electrical on four SRAM data inputs:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 364 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst g_cube[2].u_ram.u_macro/A_DIN[9] 0.6598 ns (at most 0.5952),
              g_cube[3].u_ram.u_macro/A_DIN[3] 0.6144 ns (at most 0.5952)

None of the four had been over 0.505 ns when the second round read its SPEF. Buffering 17 other SRAM inputs in the strip between the cube SRAM rows made detailed placement move neighbouring cells, and 1,522 nets were routed again, so the slew of some inputs rose after the round had judged them. That run was stopped, and a third round with a threshold of 0.45 ns was added to the flow (``lane-repair3``). Its layout is the one signed off and the one whose views the top reads.

Sign-off
--------

``signoff run signoff/dbf_lane.toml -j 6 --record`` on ``results/.../dbf_lane/repair3``, with ``signoff/pending`` empty:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=44988 die_area_um2=2.352e+06 core_area_um2=2.3201e+06
            cell_area_um2=7.7661e+05 wire_length_um=2.4403e+06 power_mw=48.484 period_ns=8.68
            setup_slack_ns=0.13452 hold_slack_ns=0.049214 timed_endpoints=30040 exceptions=6
            excepted_endpoints=9602 max_delays_ns=48.68
   SIGNOFF PASS dbf_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no folder of locked limits beside it, so that run's lock check had nothing to compare. ``signoff run signoff/dbf_lane.toml --only lock`` in the same clone, with the locked limits beside it, passed (2 of 2 items), and the configuration is the committed one. ``record`` wrote the figures to ``runs/signoff.csv``. DRC's extra rules were left out, as at a release over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``2026-12-20-lane-signoff``)
     - This run
   * - setup, slow corner
     - +0.119 ns
     - +0.135 ns, ``u_grouper.magnitude[0]`` to ``u_grouper.sum[20]``
   * - hold, fast / slow corner
     - +0.053 / +0.238 ns
     - +0.049 / +0.225 ns
   * - clock slew, typical corner (limit 150 ps)
     - 149.8 ps
     - 97.6 ps
   * - worst SRAM input slew, slow corner (limit 0.595 ns)
     - 0.584 ns
     - 0.588 ns, ``g_cube[1]`` ``A_DIN[24]``
   * - clock arrival at the registers, slow / typical / fast
     - 3.164 / 2.027 / 1.399 ns
     - 3.208 / 2.054 / 1.418 ns
   * - port-register skew, slow (limit 0.5 ns)
     - 0.242 ns
     - 0.276 ns
   * - cell area, utilization after routing
     - 768,362 µm², 63.1%
     - 776,607 µm², 63.5%
   * - power, typical corner, workload
     - 47.63 mW
     - 48.48 mW
   * - static IR drop (limit 2.0%)
     - 0.049%
     - 0.054%
   * - DRC (main deck), LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - gatesim, coverage, mutants
     - 24 of 24, 99.6% / 99.2%, 28 of 30 and 19 of 20
     - 24 of 24, 99.6% / 99.3%, 28 of 30 and 19 of 20

The clock slew now has real margin. The SRAM input slew does not: each round buffers the inputs that it reads above the threshold, and the placement changes of the same round push others up, in the crowded strip where the hold delay cells that the SRAMs' inputs need (1,900 at the tree step) drive the pins. This stays open with its figure.
