Release 1.3: the mended register bridge signed off at both levels
=================================================================

Release 1.3 holds the register bridge of 5ddac4f, the shift-mode constraints of ff647a9 and a new last stage on the routed top that puts antenna diodes at the lanes' edges again after the repair rounds (b39a027, 38db6c6). Both levels were built in one build folder on this machine. The folder was empty at the start, since the machine had been replaced.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time (UTC)
     - Verdict
   * - ``make signoff`` from the empty build folder
     - af343b6
     - 21:12 to 23:42 (2 h 30 min)
     - both levels SIGNOFF PASS, every own check and the views PASS
   * - ``signoff run --release``, both levels, on that run's layouts (top ``-j 8``, lane ``-j 6``, side by side)
     - af343b6
     - 23:42 to 23:55
     - SIGNOFF PASS at both levels
   * - the strict antenna deck (below) on the top's GDS
     - af343b6
     - 23:29 to 23:49
     - three gates over a ratio of 220
   * - ``make top-antenna``, then ``make signoff`` on the same folder (every earlier stage kept by its stamp)
     - b39a027
     - 23:53 to 00:47
     - both levels SIGNOFF PASS, every own check and the views PASS
   * - ``make top-antenna`` again with the stage's fixes, then the top's sign-off, own checks, views and ``--release``
     - 38db6c6
     - 00:47 to 01:00, then from 01:00
     - SIGNOFF PASS, figures identical to b39a027's; the rest under Release bars

The lane took 75 minutes to its views (93 in release 1.2's run), on an otherwise idle machine. The lane's figures are release 1.2's to the last digit. Its power over the workload run is 45.89 mW (48.43 mW before) because that run is longer: its table loads take one more cycle of each clock for every access through the mended bridge.

Stage ends of the first run, from the stamps:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Ended
   * - ``dbf_lane``
     - floorplan, placement, tree, global route, detailed route, finish
     - 21:13, 21:18, 21:20, 21:25, 21:43, 21:45
   * - ``dbf_lane``
     - repair rounds 1, 2 and 3, views, sign-off
     - 21:58, 22:07, 22:24, 22:26, 22:39
   * - ``dbf``
     - synthesis and floorplan, placement, tree, global route, detailed route
     - 22:26, 22:30, 22:31, 22:36, 22:50
   * - ``dbf``
     - repair rounds 1 and 2, ``eco``, ``skew``, ``setup``
     - 22:58, 23:08, 23:19, 23:22, 23:28
   * - ``dbf``
     - sign-off, own checks, views
     - 23:37, 23:41, 23:42

Antenna diodes at the lanes' edges
----------------------------------

The lane's abstract has no antenna values, so neither the flow's ``check_antennas`` nor sign-off sees a gate behind a lane pin. The top places its diodes before global routing, and the hold repairs after routing then insert delay cells on those nets. A copy of the kit's antenna deck that gives no credit to a driver, only to a diode (run with ``klayout -b -r strict.drc -rd threads=2`` from the kit's ``antenna.drc``, edited at run time outside the repository), was run on the top's GDS, lanes merged. The copy is made and run so:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd threads=2 -rd input=6_final.gds -rd topcell=dbf -rd report=antenna.lyrdb

On af343b6's layout it found three top-level gates above a ratio of 220, all hold delay cells that the repair had put on lane nets after the diodes.

.. code-block:: text

   gate                                     ratio   metal   cause
   hold11825/A  (u_lane3/out_data[56])      362.9   Metal3  its net's diode stands 136 um away
   hold10633/A  (u_lane3/out_data[18])      287.8   Metal2+3  the same, 94 um away
   hold20440/A  inside u_lane3 (in_data[41])  228.4  Metal3  hold11877 drives the pin, and its net has no diode

The ``antenna`` stage (``flow/dbf/antenna_eco.tcl``) gives every lane input and every gate that a lane drives with no diode within 10 µm a diode of its own, legalizes the new diodes alone and routes their nets again:

.. code-block:: text

   antenna eco: 421 diodes added, 97 at lane inputs and 324 beside gates that lanes drive
   antenna eco: 130 diodes moved beyond 10 um in legalization, the farthest 36.34 um
   antenna eco: 421 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Strict deck, top GDS with the lanes
     - af343b6 (``setup`` layout)
     - b39a027 and 38db6c6 (``antenna`` layout)
   * - top-level gates above 220
     - 3 (362.9, 287.8, 228.4)
     - 0
   * - highest top-level gate
     - 362.9
     - 204.3
   * - gates inside the lanes (corner-turn SRAM inputs, also in the lane's own GDS)
     - 218.2, 207.8
     - 218.2, 207.8

The kit's limit is 200. Ratios up to 220 stand in this stricter deck, since it ignores every driver. The lane alone gives the same two SRAM inputs (218.2 and 207.8). A review of the stage found that legalization moved 130 of the diodes more than 10 µm from their pin or gate, and that some diodes join their gate only above Metal3 (``doc/design_review.rst``, Review of the top's antenna stage). The deck, which follows the join at each metal, shows no gate over 220 on the result.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (607b5be)
     - af343b6, ``setup`` layout
     - b39a027, ``antenna`` layout
   * - top setup, slow corner
     - +0.356 ns
     - +0.546 ns
     - +0.532 ns, ``u_merger.frame_cycle[0]`` to ``u_merger.pc_tdata[49]``
   * - top hold, fast / slow corner
     - +0.054 / +0.262 ns
     - +0.053 / +0.235 ns
     - +0.053 / +0.240 ns
   * - lane setup, hold fast / slow
     - +0.235, +0.043 / +0.279 ns
     - the same
     - the same
   * - flat setup slow, hold slow / fast
     - +0.235, +0.208 / +0.018 ns
     - +0.235, +0.183 / +0.016 ns
     - +0.235, +0.190 / +0.015 ns
   * - cell area, top's own cells
     - 373,563 µm²
     - 371,892 µm²
     - 374,180 µm²
   * - wire length, top
     - 1.988 m
     - 2.011 m
     - 2.028 m
   * - power, typical corner, workload
     - 218.59 mW, lane 48.43 mW
     - 205.19 mW, lane 45.89 mW
     - 205.20 mW, lane 45.89 mW
   * - port-register skew, top ``clk``, slow
     - 0.432 ns
     - 0.196 ns
     - 0.196 ns
   * - clock slew, top, typical
     - 66.6 ps
     - 124.1 ps
     - 124.1 ps
   * - ``clk_csr`` offset, slow / typical / fast
     - −45 / −36 / −9 ps
     - −12 / −31 / −21 ps
     - −13 / −31 / −21 ps
   * - skew across levels, slow / fast
     - 36 / 16 ps
     - 25 / 19 ps
     - 25 / 19 ps
   * - IR drop, lane / top / sum
     - 0.074 / 0.052 / 0.126%
     - 0.073 / 0.040 / 0.113%
     - 0.073 / 0.040 / 0.113%
   * - scan flip-flops shifted, lane / top
     - 4,794 / 22,346
     - 4,794 / 22,350
     - 4,794 / 22,350

The top's clock slew rose from 66.6 to 124.1 ps (limit 150) at ``g_spine[2].u_west.table_read_data[3]``, and its port-register skew fell from 0.432 to 0.196 ns. The top's layout differs from release 1.2's from synthesis on, because the bridge's RTL changed (6,926 cells after synthesis, 6,934 before). SRAM read paths (+2.670 ns flat), SRAM input hold (+0.375 ns fast), SRAM input slew (0.419 ns) and lane utilization (56.0%) are unchanged.

The hold-repair cells were counted by ``make hold-cells`` on the final layouts. The lane has release 1.2's 763 (758 delay cells, 5 buffers). The top has 1,067 (1,066 delay cells, 1 buffer; release 1.2: 1,114), and none of them lies on a setup path within 0.3 ns of its limit with over 0.3 ns of hold:

.. code-block:: text

   hold cells: summary at the fast corner in func mode                      (dbf)
   class                     cells  delay buffer   area_um2  worst_ns median_ns   power_uw   share   <0.1  0.1-0.3  0.3-0.6  >=0.6
   clk_csr crossings            54     54      0      845.5   +0.1151   +0.1624       0.63  0.003%      0       54        0      0
   held constant                14     13      1      196.0      none      none       0.00  0.000%      0        0        0      0
   other                       540    540      0     8300.9   +0.0589   +0.1268     340.69  1.575%     40      497        3      0
   top-to-lane crossings       459    459      0     7094.3   +0.0574   +0.1552      69.55  0.322%     23      400       36      0
   hold cells: dbf_lane, 0 cells on setup paths within 0.3 ns of the limit at the slow corner with over 0.3 ns of hold at the fast corner
   hold cells: dbf, 0 cells on setup paths within 0.3 ns of the limit at the slow corner with over 0.3 ns of hold at the fast corner

``scan_en`` in shift mode, from sign-off's shift-mode timing sessions (its ``sta.tcl`` at each corner, with ``report_checks -from [get_ports scan_en]`` added), on the final layouts. The top's ``setup`` layout gave the same figures.

.. code-block:: text

   lane, slow corner, setup: clock_gate_104.u_cell/SCE                             10.48 (MET)
   lane, fast corner, hold:  u_reader.captured[128]$_DFFE_PN0P_/SCE                  0.14 (MET)
   top,  slow corner, setup: clock_gate_11.u_cell/SCE                              25.52 (MET)
   top,  fast corner, hold:  u_sequencer.dropped_count[12]$_DFFE_PN0P_/SCE           0.08 (MET)

Sign-off's shift mode times the same paths among its 18,440 endpoints at the top; its worst shift hold (+0.053 ns) and setup (+17.156 ns) lie on other paths.

Release bars
------------

.. code-block:: text

   signoff run signoff/dbf_lane.toml --release -j 6     (af343b6)
   SIGNOFF PASS dbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dbf.toml --release -j 8          (af343b6, setup layout)
   SIGNOFF PASS dbf: 31 passed; not applicable: frozen, rebuilt, faults
   signoff run signoff/dbf.toml --release -j 8          (38db6c6, antenna layout, 01:00 to 01:13)
   SIGNOFF PASS dbf: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``record`` check compared the figures with those that the final sign-off had written to ``runs/signoff.csv``. The strict antenna deck gave the same ratios on the layouts of b39a027 and 38db6c6.

Mutants
-------

Sign-off's mutant check of this run proves lane mutant 17 (bit 6 of the geometry table's address comparison) equivalent, where release 1.2's run left it surviving, with the same RTL and bench. The top's survivors are 13, 27, 90 and 104; 104 is the change that release 1.2's run numbered 102 (the lane 3 reader's ``slot`` never reset). Lane 28 of 30 before, 29 of 30 now.

Not covered
-----------

The strict antenna deck is not part of sign-off or of the own checks, and it was run by hand on both top layouts and on the lane. The antenna stage judges distance, not the metal at which a diode joins its gate. The ``setup`` stage's limit (0.30 ns) is set in ``flow/dbf/flow.mk``, which no stage hashes, so changing it would not rerun the stage. Flat hold at the fast corner is +0.015 ns.
