Top rebuilt from synthesis on the final lane views, and signed off
==================================================================

``dbf`` was built again from synthesis by ``make signoff`` in the same fresh clone as ``2026-12-21-lane-signoff``, at 8 threads, on the views of the lane's second repair round, with the clock branch and chains of ``2026-12-21-top-clock``. The lane's third round, which changed only SRAM input nets inside the lane, was added while the top's flow ran, and its views were published before the top's repair rounds, which read them. The top's sign-off read the final lane views.

Flow
----

The tree step put the lanes on their branch with a chain of 22 stages (+0.003 ns from the top's ``clk`` registers on placement parasitics) and ``clk_csr`` behind 57 stages. The leaf rule split 23 clock nets and the fanout rule 6. The repair after the tree inserted 329 hold buffers. Global routing found no overflow (19.99% of the resources, 2,342,152 µm) with +0.10 ns of setup, and the flow's final report read +0.11 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Read on sign-off's SPEF (flow constraints)
     - Clock chains
     - Changes
   * - 1
     - setup +0.01 ns, hold −0.23 ns
     - lanes +0.674 ns, 6 stages off; ``clk_csr`` +0.764 ns, 8 stages off
     - 16 cells resized, 4 buffers, 8 hold buffers, 81 nets routed again
   * - 2
     - setup +0.14 ns, hold +0.05 ns
     - lanes +0.049 ns; ``clk_csr`` −0.053 ns, first buffer sized to −0.019 ns slow, −0.012 ns fast
     - 3 drivers sized up, 6 nets routed again

The flow's offsets are for the lanes' pins plus their views' insertion delay against the top's ``clk`` registers, and for ``clk_csr``'s port registers against ``clk``'s, at the slow corner.

Sign-off of the second round's layout
-------------------------------------

The first sign-off run, on the second round's layout, failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 232 s
         fail slew/func/typ_1p20V_25C: 337.13 ps (at most 150), scan_lockup/GATE_N; 1 of 3171 pins over

The lockup latch ahead of the ``clk_csr`` segment of chain 7 sat on a clock net 1.7 mm long whose flip-flops the leaf rule had given two leaf buffers. The rule counted only flip-flops' ``CLK`` pins, so the latch's ``GATE_N`` stayed behind. Every other check that had finished passed, among them electrical, slack, gatesim, IR drop and power. The run was stopped.

The rule now counts latches (``flow/common/clock_leaves.tcl``), and a scripted change of the routed top (``make top-eco``, ``flow/dbf/clock_eco.tcl`` through the second round's script) applies it once more on sign-off's extraction of the second round, at 0.20 ns at the slow corner:

.. code-block:: text

   clock slew: net10224, 1 registers up to 0.393 ns, now 1 groups
   clock slew: 1 nets split to groups within 300 um
   route repair: 5 nets to route again

The tree step's rule would have caught the latch too, but the flow inputs of the tree step changed with it, so this clone's top was not built again from the tree; the next build from a clean checkout applies the rule at the tree.

Sign-off
--------

``signoff run signoff/dbf.toml -j 12 --record`` on ``results/.../dbf/eco``, with the lanes' final views:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=6934 die_area_um2=1.1371e+07 core_area_um2=1.108e+07
            cell_area_um2=3.8859e+05 wire_length_um=1.9929e+06 power_mw=219.55 period_ns=8.68
            setup_slack_ns=0.13594 hold_slack_ns=0.053658 timed_endpoints=15198 exceptions=8
            excepted_endpoints=786 max_delays_ns=48.68
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``2026-12-20-top-signoff``)
     - This run
   * - verdict
     - SIGNOFF FAIL, 27 passed (electrical, clocks, gatesim)
     - SIGNOFF PASS, 30 passed
   * - setup, slow corner
     - +0.078 ns
     - +0.136 ns, ``u_merger.frame_cycle[0]`` to ``g_spine[3].u_east.out_slot``
   * - hold, fast / slow corner
     - +0.073 / +0.309 ns
     - +0.054 / +0.257 ns
   * - worst slew against its limit
     - scan links at 2.721 ns (limit 2.507 ns)
     - ``output3075/X`` 0.923 ns
   * - clock slew, typical corner (limit 150 ps)
     - 232.9 ps at ``lane_free``
     - 76.3 ps
   * - ``clk`` and ``clk_csr`` port registers, slow / typical / fast
     - 5.622 and 6.805 / 3.598 and 4.363 / 2.501 and 3.065 ns
     - 5.732 and 5.715 / 3.670 and 3.644 / 2.557 and 2.546 ns
   * - port-register skew, slow (limit 0.5 ns)
     - 0.430 ns
     - 0.273 ns
   * - gatesim
     - 12 of 24
     - 24 of 24
   * - static IR drop (limit 1.0%)
     - 0.050%
     - 0.044%
   * - power, typical corner, workload, with the lanes
     - 214.92 mW
     - 219.55 mW
   * - DRC (main deck), LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - coverage, mutants
     - 99.9% / 99.5%, 29 of 30 and 18 of 20
     - 99.9% / 99.6%, 29 of 30 and 18 of 20

Own checks
----------

``make own-checks`` on the signed-off layouts of both levels, with each level's sign-off netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - four-state reset
     - PASS
     - no control output unknown after reset at either level, and no RTL assertion fired
   * - targets
     - PASS
     - clock skew across levels 103 ps slow (top 5.732 ns, lanes 5.799, 5.782, 5.811, 5.835 ns) and 44 ps fast; ``clk_csr`` to ``clk`` −17, −26 and −10 ps; IR drop sum 0.099%; latencies 5 and 2 cycles; utilization, channels, aspect and pin sides as before
   * - scan shift
     - PASS
     - lane 8 chains of 599 to 600, 4,793 of 4,793 scan flip-flops; top 8 chains of 2,792 to 2,796 through all four lanes, 22,342 of 22,342
   * - flat timing
     - **FAIL**
     - setup +0.135 ns slow; hold +0.225 ns slow and −0.021 ns fast, on seven bits of ``in_data`` into ``u_lane3``

The flat miss:

.. code-block:: text

   flat timing: hold slack at the lane ports, fast corner, func mode (ns)
     port           dir        lane      top  u_lane0  u_lane1  u_lane2  u_lane3  verdict
                             budget   budget     flat     flat     flat     flat
     in_data        input     0.099    0.054    0.119    0.302    0.156   -0.021  FAIL

   Startpoint: g_spine[3].u_west.in_data[10]$_DFFE_PP_  (clock network delay 2.267)
   Endpoint: u_lane3/beat_data[10]$_DFF_PN0_            (clock network delay 2.778)
      0.253    2.663 v u_lane3/hold19398/X (sg13g2_dlygate4sd3_1)
      0.000    2.828   clock reconvergence pessimism
                      -0.021   slack (VIOLATED)

The top's register sees the clock 0.29 ns before the top's mean and the lane's register 0.18 ns after lane 3's mean, and no part of the two clock paths is shared, so the 5% derates get no reconvergence credit. The top alone, through the lane's view, reads +0.054 ns at the same pin; the 75 ps between the two readings was not traced further. It was first listed in ``signoff/pending`` under the key ``flat_timing``.

Hold room at the lane inputs
----------------------------

Only lane 3 had inputs whose hold slack at the top's side, through the lane's view, was under 0.15 ns (74 of them); lanes 0 to 2 had none, and the inputs' flat setup slack was at least 2.85 ns. The scripted change of the routed top (``flow/dbf/clock_eco.tcl``) therefore also gives the lanes' clock pins 0.10 ns more hold uncertainty for its hold repair, so that the top's side of every lane input keeps that room. The change was run again from the second round's layout:

.. code-block:: text

   clock slew: net10224, 1 registers up to 0.393 ns, now 1 groups
   [INFO RSZ-0032] Inserted 74 hold buffers.
   route repair: 441 nets to route again

Sign-off, own checks and views on that layout, with the commands of ``make signoff``:

.. code-block:: text

   figures: bench_range_bin_cycles=512 synth_cells=6934 die_area_um2=1.1371e+07 core_area_um2=1.108e+07
            cell_area_um2=3.8981e+05 wire_length_um=2.0119e+06 power_mw=219.61 period_ns=8.68
            setup_slack_ns=0.13594 hold_slack_ns=0.051152 timed_endpoints=15198 exceptions=8
            excepted_endpoints=786 max_delays_ns=48.68
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

   make signoff: dbf_lane: SIGNOFF PASS dbf_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff: dbf: SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
   make signoff: own check check-reset-x PASS
   make signoff: own check check-flat-timing PASS
   make signoff: own check check-targets PASS
   make signoff: own check check-scan PASS
   make signoff: views: PASS, every view in build/views

.. list-table::
   :header-rows: 1

   * - Figure
     - First scripted change
     - With the hold room
   * - flat hold, fast corner, whole design
     - −0.021 ns (``u_lane3`` ``in_data[10]``)
     - +0.051 ns
   * - flat setup, slow corner, whole design
     - +0.135 ns
     - +0.135 ns
   * - sign-off hold, fast / slow
     - +0.054 / +0.257 ns
     - +0.051 / +0.248 ns
   * - clock skew across levels, slow / fast
     - 103 / 44 ps
     - 92 / 35 ps
   * - ``clk_csr`` to ``clk``, slow / typical / fast
     - −17 / −26 / −10 ps
     - −18 / −27 / −11 ps
   * - clock slew, typical corner
     - 76.3 ps
     - 78.1 ps
   * - static IR drop, power
     - 0.044%, 219.55 mW
     - 0.045%, 219.61 mW

``signoff/pending`` is empty again. The flat timing table of this layout is ``doc/generated/flat_timing.rst``.

