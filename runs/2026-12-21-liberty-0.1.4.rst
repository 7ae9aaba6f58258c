Release 1.0 (commit a5edbb2) rebuilt with make layouts, timed under revision 0.1.4
==================================================================================

Release 1.0 was signed off on the platform's copy of the IHP SG13G2 standard-cell Liberty, revision 0.1.3. The kit ships revision 0.1.4. A clone of a5edbb2 was rebuilt with ``make layouts FLOW_CORES=8``, and its layouts were then timed under 0.1.4 with no change to the design. The change that names the kit's cell Liberty once in ``signoff/cells.toml``, and passes the same files to the flow, the views and the own checks through ``scripts/cell_libs.py``, was applied with ``git apply`` only after the build had ended, so every stage of the build read 0.1.3.

Both levels and the flat design miss setup at the slow corner in functional mode, by 0.202 ns at most. Hold passes everywhere, but its margin at the fast corner falls to 6 or 7 ps at each level. No fix was tried.

The same layouts were also timed under 0.1.3, with the same commands in a clone of a5edbb2 without the change. They give exactly the figures of release 1.0, so every difference below comes from the Liberty and none from the rebuild.

Commands
--------

Each command was run from the clone's root, with at most 4 threads at a time. The views read ``CELL_LIB_SLOW``, ``CELL_LIB_TYP`` and ``CELL_LIB_FAST``, which were exported from ``python3 scripts/cell_libs.py slow``, ``typ`` and ``fast``.

.. code-block:: text

   signoff run signoff/dbf_lane.toml -j 4 --only timing --out build/signoff/dbf_lane

   for corner in slow fast typ; do
     LANE_VIEW=1 PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 VIEW_CORNER=$corner \
       VIEW_ODB=build/dbf_lane/results/ihp-sg13g2/dbf_lane/repair3/6_final.odb \
       VIEW_SDC=constraints/dbf_lane.sdc VIEW_SPEF=build/dbf_lane/parasitics/parasitics/$corner.spef \
       VIEW_DIR=build/m14/lane_views \
       openroad -no_init -exit flow/dbf_lane/views.tcl > build/m14/lane_views/views_$corner.log 2>&1
   done
   cp build/dbf_lane/results/ihp-sg13g2/dbf_lane/repair3/6_final.gds build/m14/lane_views/

   signoff run signoff/dbf.toml -j 4 --only timing -D lane=build/m14/lane_views --out build/signoff/dbf

   python3 scripts/check_flat_timing.py --work build/m14/flat_timing --table build/m14/flat_timing.rst \
     --lane-results build/m14/lane_views --top-results build/dbf/results/ihp-sg13g2/dbf/eco \
     --lane-signoff build/signoff/dbf_lane --top-signoff build/signoff/dbf --jobs 4 \
     --run "release 1.0 (commit a5edbb2) rebuilt with make layouts, timed under revision 0.1.4"

The lane views are the ``lane-views-run`` recipe of ``flow/dbf_lane/flow.mk`` run by hand on the repaired lane, with the sign-off parasitics that the build extracted. The lane's extraction in the first command gave the same SPEF files except for their date line. The abstract is unchanged, and the lanes' mean late clock arrival in the views moves from 3.153 to 3.184 ns at the slow corner and from 1.423 to 1.444 ns at the fast corner. The flat check took sign-off's ``final.v`` and extracted SPEF at both levels, since a timing-only run writes them, and the 0.1.4 lane views for the top alone.

Worst slack
-----------

Slack is in ns. The 0.1.3 figures are those of the same layouts timed without the change. Their main figures equal release 1.0's sign-off (lane setup +0.135 and hold +0.049, top +0.134 and +0.055, flat +0.102 and +0.055).

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Mode
     - Setup, 0.1.3
     - Setup, 0.1.4
     - Hold, 0.1.3
     - Hold, 0.1.4
   * - lane alone
     - slow
     - func
     - +0.135
     - **−0.202**
     - +0.225
     - +0.181
   * - lane alone
     - slow
     - shift
     - +13.040
     - +12.976
     - +0.225
     - +0.181
   * - lane alone
     - fast
     - func
     - +2.220
     - +2.175
     - +0.049
     - +0.007
   * - lane alone
     - fast
     - shift
     - +14.748
     - +14.703
     - +0.049
     - +0.007
   * - top alone
     - slow
     - func
     - +0.134
     - **−0.075**
     - +0.389
     - +0.321
   * - top alone
     - slow
     - shift
     - +17.013
     - +16.919
     - +0.389
     - +0.321
   * - top alone
     - fast
     - func
     - +2.569
     - +2.499
     - +0.055
     - +0.006
   * - top alone
     - fast
     - shift
     - +18.687
     - +18.622
     - +0.055
     - +0.006
   * - flat
     - slow
     - func
     - +0.102
     - **−0.202** (TNS −1.648)
     - +0.225
     - +0.181
   * - flat
     - slow
     - shift
     - +16.985
     - +16.891
     - +0.225
     - +0.181
   * - flat
     - fast
     - func
     - +2.562
     - +2.491
     - +0.055
     - +0.006
   * - flat
     - fast
     - shift
     - +18.682
     - +18.616
     - +0.055
     - +0.006

The runs end as follows:

.. code-block:: text

   SIGNOFF FAIL dbf_lane (not signed off): 7 passed; failed: slack; not run: lock, design, ...
   SIGNOFF FAIL dbf (not signed off): 7 passed; failed: slack; not run: lock, design, ...
   flat timing: 1 failing items
   flat timing: FAIL

Cause
-----

The lane's worst path was timed under both revisions in a separate OpenROAD session on sign-off's database and SPEF. Under 0.1.4 each of its 35 data-path cells is slower by 0.3% to 8.1% (4.7% at the median), which adds 0.272 ns. The launch clock arrives 0.034 ns later, the capture clock 0.037 ns earlier and the setup time grows by 0.002 ns. Less 0.009 ns of added reconvergence credit, the path loses 0.336 ns. On the top's worst path the data path adds 0.142 ns, of which the four ``sg13g2_buf_1`` fanout buffers give 0.077 ns, and the two clock paths move apart by 0.099 ns, less 0.009 ns of added reconvergence credit. That path passed by +0.156 ns under 0.1.3.

The flat design has one miss of its own. The top's input delay on ``cube_tuser`` counts from the clock arrival that the SDC measures, which reads 6.047 ns flat and 6.003 ns in the top alone, where the lanes are views. The same path passes by +0.006 ns in the top alone.

Hold loses 42 to 49 ps at the fast corner, on the lane's table write inputs and the top's spine inputs. It still passes.

Failing paths
-------------

Every failing path is a setup path at the slow corner in functional mode. No path fails in shift mode or at the fast corner, and no hold path fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst slack (ns)
   * - lane alone
     - ``u_grouper.magnitude -> u_grouper.sum``
     - 2 (``sum[20]``, ``sum[19]``)
     - −0.2017
   * - top alone
     - ``u_merger.g_fifo[3].u_fifo.count -> u_merger.pc_tdata``
     - 2 (``pc_tdata[29]``, ``pc_tdata[47]``)
     - −0.0753
   * - flat
     - ``u_laneN/u_grouper.magnitude -> u_laneN/u_grouper.sum``
     - 8 (two in each lane)
     - −0.2017
   * - flat
     - ``u_merger.g_fifo[3].u_fifo.count -> u_merger.pc_tdata``
     - 2
     - −0.0753
   * - flat
     - ``cube_tuser -> u_distributor.cube_tready``
     - 1
     - −0.0379

Lane alone, from ``build/signoff/dbf_lane/timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: u_grouper.magnitude[0]$_DFFE_PN0P_
   Endpoint: u_grouper.sum[20]$_DFFE_PN0P_
                       0.0402    0.0034    3.2969 ^ u_grouper.magnitude[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        2  157.3745    0.5056    0.4727    4.1220 ^ place15359/X (sg13g2_buf_2)
        2   39.4911    0.6243    0.5478    6.3635 ^ _48244_/Y (sg13g2_o21ai_1)
        1   85.0199    0.7941    0.6641   10.2327 v _48316_/Y (sg13g2_nand2_1)
        1    3.3023    0.1062    0.1857   11.4651 ^ _48329_/Y (sg13g2_xnor2_1)
                                          11.4653   data arrival time
                       0.0377    0.0029   11.7967 ^ u_grouper.sum[20]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.5467   clock uncertainty
                                 0.0612   11.6078   clock reconvergence pessimism
                                -0.3443   11.2635   library setup time
                                          -0.2017   slack (VIOLATED)

Top alone, from ``build/signoff/dbf/timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: u_merger.g_fifo[3].u_fifo.count[1]$_DFF_PN0_
   Endpoint: u_merger.pc_tdata[29]$_DFFE_PN0P_
                       0.0561    0.0046    6.3872 ^ u_merger.g_fifo[3].u_fifo.count[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        1    2.2670    0.0560    0.6573    7.4373 v hold12108/X (sg13g2_dlygate4sd3_1)
        3   12.5246    0.1059    0.6869    8.1242 v hold11860/X (sg13g2_dlygate4sd3_1)
        1    4.0245    0.0638    0.6528    9.0555 v hold10841/X (sg13g2_dlygate4sd3_1)
        8   61.3275    0.3937    0.4848   11.4166 ^ place7600/X (sg13g2_buf_1)
        1   54.3699    0.7482    0.8265   12.8651 ^ _5479_/Y (sg13g2_a22oi_1)
                                          13.5150   data arrival time
                       0.0329    0.0007   13.9818 ^ u_merger.pc_tdata[29]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3413   13.4397   library setup time
                                          -0.0753   slack (VIOLATED)

Flat, the worst path from ``build/m14/flat_timing/flat_slow_func.txt.worst_setup.rpt``:

.. code-block:: text

   Startpoint: u_lane0/u_grouper.magnitude[0]$_DFFE_PN0P_
   Endpoint: u_lane0/u_grouper.sum[20]$_DFFE_PN0P_
                               5.991    5.991   clock network delay (propagated)
        1    0.085    0.794    0.664   12.926 v u_lane0/_48316_/Y (sg13g2_nand2_1)
                                       14.159   data arrival time
                               5.517   14.197   clock network delay (propagated)
                               0.354   14.302   clock reconvergence pessimism
                              -0.344   13.957   library setup time
                                       -0.202   slack (VIOLATED)

The check reports only the worst path of a session. Every failing flat endpoint was listed in an OpenSTA session on the check's netlists, SPEF and constraints (``report_checks -slack_max 0 -format end``):

.. code-block:: text

   u_lane0/u_grouper.sum[20]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.9572   14.1589   -0.2017 (VIOLATED)
   u_lane1/u_grouper.sum[20]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.9515   14.1532   -0.2017 (VIOLATED)
   u_lane3/u_grouper.sum[20]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.8826   14.0843   -0.2017 (VIOLATED)
   u_lane2/u_grouper.sum[20]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.8727   14.0744   -0.2017 (VIOLATED)
   u_lane0/u_grouper.sum[19]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.9318   14.1018   -0.1700 (VIOLATED)
   u_lane3/u_grouper.sum[19]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.8571   14.0272   -0.1700 (VIOLATED)
   u_lane1/u_grouper.sum[19]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.9261   14.0961   -0.1700 (VIOLATED)
   u_lane2/u_grouper.sum[19]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.8473   14.0173   -0.1700 (VIOLATED)
   u_merger.pc_tdata[29]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.4397   13.5150   -0.0753 (VIOLATED)
   u_merger.pc_tdata[47]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.4256   13.4736   -0.0480 (VIOLATED)
   u_distributor.cube_tready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   13.4061   13.4440   -0.0379 (VIOLATED)

The flat merger path is the top's path above, with the same slack. The flat-only path, from the same session:

.. code-block:: text

   Startpoint: cube_tuser (input port clocked by clk)
   Endpoint: u_distributor.cube_tready$_DFF_PN0_
                                 6.0470    6.0470   clock network delay (propagated)
                                 4.3000   10.3470 v input external delay
        1    0.0119    0.1026    0.6721   11.0327 v hold10894/X (sg13g2_dlygate4sd3_1)
        1    0.0035    0.0475    0.0725   13.4439 ^ _7033_/Y (sg13g2_nand2_2)
                                 5.2997   13.9797   clock network delay (propagated)
                                -0.3236   13.4061   library setup time
                                          -0.0379   slack (VIOLATED)

Slew and other figures
----------------------

Sign-off's electrical and clock checks pass at both levels under 0.1.4. The SRAM input slew is at the slow corner. The worst ``A_DIN`` pin is sign-off's figure, and the other pin groups come from an OpenSTA session on the lane's sign-off netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.1.3
     - 0.1.4
     - Limit
   * - SRAM ``A_DIN``, worst pin ``g_cube[1].u_ram.u_macro/A_DIN[24]``
     - 0.588 ns
     - 0.591 ns
     - 0.595 ns
   * - SRAM ``A_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN`` (worst of each)
     - 0.447, 0.329, 0.286, 0.381 ns
     - 0.450, 0.330, 0.286, 0.381 ns
     - 0.595 ns
   * - clock slew at the typical corner, lane / top
     - 97.6 / 78.1 ps
     - 99.9 / 78.6 ps
     - 150 ps
   * - port-register skew at the slow corner, lane / top
     - 0.276 / 0.453 ns
     - 0.276 / 0.453 ns
     - 0.5 ns
   * - lane's worst hold at the fast corner (``tab_wdata[4]`` to ``table_write_data[4]``)
     - +0.049 ns
     - +0.007 ns
     - 0
   * - top's worst hold at the fast corner (``u_distributor.ingest_data[41]`` to ``g_spine[1].u_west.in_data[41]``)
     - +0.055 ns
     - +0.006 ns
     - 0
   * - flat SRAM read (slow) and SRAM input hold (fast)
     - +0.644 / +0.072 ns
     - +0.592 / +0.047 ns
     - 0

What was not run
----------------

Only the timing group of sign-off ran at each level. The function, logic, layout, power, IR and deck checks were not run, and neither were the other own checks (four-state reset, targets, scan) or ``scripts/gen_budgets.py``. Since the layouts did not change, those results stand as in release 1.0, but none was run under 0.1.4.

No flow stage ran under 0.1.4. The change adds the cell settings to the stages' input hashes, so any flow target in the patched clone rebuilds both levels from synthesis, and whether the repair rounds recover these misses under 0.1.4 is not known.

The lane's timing run and views were first made in a second clone with the change applied while the top was still being built, because the top's later stages read ``flow/common/settings.mk`` again and would have taken 0.1.4. Both were made again in the build's clone after the build had ended. The figures were the same and the views were byte for byte the same.

The top's sign-off reads the 512x64 SRAM Liberty from its own copy of the platform's file, since ``signoff/dbf.toml`` gives that macro no ``lib``. No SRAM is placed at the top itself, so no top path is timed through it.

The flat table was written to ``build/m14/flat_timing.rst``, and ``doc/generated/flat_timing.rst`` still holds release 1.0's table.

What followed
-------------

The grouper's receiver sum was restructured in the RTL, the cube SRAM inputs buffered before repair, and both levels rebuilt under 0.1.4 in ``runs/2026-12-21-release-1.1-signoff.rst``: lane setup +0.192 ns, top +0.063 ns, flat +0.063 ns, hold +0.051, +0.061 and +0.052 ns at the fast corner. The top's merger path and the flat ``cube_tready`` path were not changed; the rebuilt top passes them by its repair rounds, and the merger's family is its worst path there.
