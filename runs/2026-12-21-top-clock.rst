Top clock offsets and clock leaves
==================================

The first routed top (``runs/2026-12-20-top-signoff.rst``) missed three clock targets. Flat timing put the lanes' registers 0.41 to 0.73 ns before the top's ``clk`` registers at the slow corner (309 ps at the fast one) against 300 ps, sign-off put ``clk_csr``'s port registers 1.18 ns after ``clk``'s at the slow corner against the specification's 50 ps, and one top register, ``g_spine[3].u_west.lane_free``, saw 233 ps of clock slew at the typical corner against 150 ps.

Diagnosis
---------

The tree builder put the lanes' clock pins on one tree with the clock gates, 13 stages deep and at different depths, and they arrived 0.32 ns apart. It delays the top's registers by the lanes' insertion delay as their Liberty gives it, and nothing afterwards compared that with the lanes' own register arrival.

The ``clk_csr`` chain of 57 buffers was balanced to 0.02 ns after the tree on placement parasitics, with all its buffers placed at one point next to the port. Detailed placement spread them, and sign-off's extraction read each stage about 21 ps slower, 1.18 ns over the chain.

``lane_free``'s clock pin was the only load of a net that the wire repair had driven from a buffer 1.3 mm away. The leaf rule of the time skipped nets with one register, and nets where registers sat beside the next level's buffers. The lane had the second pattern too: ``u_beamformer.points_inside[3]`` sat on a branch net 500 µm from its driver at 149.8 ps.

Fix
---

- The lanes' clock pins are taken off the tree builder's tree and driven by a symmetric branch in the west spine (``flow/dbf/clock_chains.tcl``), and a chain from the ``clk`` port delays it until the lanes' mean register arrival, as their views give it (``dbf_lane_slow.insertion``, written by ``flow/dbf_lane/views.tcl``), meets the top's ``clk`` registers.
- ``clk_csr``'s chain is set by sign-off's own measure (``mean_clock_arrival`` over the port registers), just early, and its first buffer is sized to the smaller of the slow and fast offsets.
- Each repair round after routing measures both chains on sign-off's SPEF and adds or takes off stages at the port end (``flow/dbf/clock_trim.tcl``).
- The leaf rule (``flow/common/clock_leaves.tcl``) gives a buffer to every group of registers on a net where a register's clock pin sees more than 0.15 ns at the slow corner on placement parasitics, at both levels.

Development top
---------------

The fix was first run on a top built on the first lane's views (``build/dbf_dev``, flow at 4 threads, repair rounds at 6). The offsets in the flow's own sessions were:

.. list-table::
   :header-rows: 1

   * - Point
     - Parasitics
     - Lanes against top registers, slow
     - ``clk_csr`` against ``clk``, slow
   * - after the tree
     - placement
     - −0.009 ns (23 stages)
     - −0.026 ns (58 stages, first buffer ``sg13g2_buf_2``)
   * - routed, before the first repair round
     - sign-off's SPEF
     - +0.708 ns
     - +0.801 ns
   * - after the first round's trim (−7 and −8 stages), re-extracted
     - sign-off's SPEF
     - −0.031 ns
     - −0.022 ns
   * - after the second round's trim
     - sign-off's SPEF
     - −0.031 ns
     - +0.009 ns slow, +0.004 ns fast

Sign-off of that top (``signoff run signoff/dbf.toml`` with its layout and the first lane's views, 28 checks passed) read:

.. code-block:: text

   clock_arrival_clk_func_slow_1p08V_125C_ns      5.7527   clk_csr 5.7591   (+6.5 ps)
   clock_arrival_clk_func_typ_1p20V_25C_ns        3.6836   clk_csr 3.6720   (−11.6 ps)
   clock_arrival_clk_func_fast_1p32V_m40C_ns      2.5646   clk_csr 2.5684   (+3.7 ps)
   clock_slew_ps 79.869
   setup_slack_ns 0.16877   hold_slack_ns 0.06385

Flat timing of that top with the first lane (``make check-flat-timing`` on the same layouts, func mode) put the clock at the registers as follows, mean arrival in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - top ``clk``
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - worst offset
   * - slow
     - 5.753
     - 5.710
     - 5.702
     - 5.787
     - 5.800
     - 51 ps
   * - fast
     - 2.565
     - 2.529
     - 2.523
     - 2.571
     - 2.579
     - 42 ps

Whole-design flat timing read setup +0.119 ns and hold +0.239 ns at the slow corner, hold +0.055 ns at the fast one.

Its electrical and clocks checks passed in full; they failed only because the pending rows for the scan links and ``lane_free`` had nothing left under them, and those rows were then removed. Its record check failed because the figures moved (cell area +5.7%), which a new layout does. The tree step inserted 1,525 hold buffers where the first top's took 81, because the lanes' branch shares no clock path with the top's registers and the derates give no reconvergence credit (review finding C5).
