Scheldt-DBF integration
=======================

``dbf`` is the Doppler-division MIMO beamformer of the radar SoC, hardened in IHP SG13G2 for 115.2 MHz. It is a hard block of 3,807.84 × 2,986.20 µm that holds its own supply ring and grid, four instances of the hardened lane ``dbf_lane`` and their 20 SRAMs. You place it as one macro, connect its ports, clocks, resets, scan and supply, and time it with the views below. What the ports do is specified in ``doc/interface.rst``, and the arithmetic, clocking and floorplan in ``doc/spec.rst``.

This is release 1.3. Both levels give SIGNOFF PASS under the kit's cell Liberty (revision 0.1.4), built from an empty build folder, the top's last stage in a second step in the same folder (``runs/2026-12-23-release-1.3-signoff.rst``). The project's own checks pass as well, flat timing among them. The figures below come from that run, the lane's from its first step (commit af343b6) and the top's from its final layout (commit b39a027), except where a row names an earlier record, whose figures hold for this release because the lane's RTL and scan chains have not changed.

Views
-----

Build the layouts with ``make layouts``, then run ``make views``. It writes every view of both levels into ``build/views`` (set ``VIEWS_DIR`` for another folder), keeps its working files beside it in ``build/views_work``, and ends with ``views: PASS`` or with a line for each view that is missing or empty. A level's views are written again when the content of their sources changes, or when one of them is missing. ``make views-check`` checks a folder without writing anything.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written from
   * - ``dbf.gds``
     - layout, top cell ``dbf``, with the four lanes and their SRAMs merged in
     - the top's final layout
   * - ``dbf.lef``
     - abstract: outline, pins, supply straps and obstructions
     - the top's final layout
   * - ``dbf_slow.lib``, ``dbf_typ.lib``, ``dbf_fast.lib``
     - timing models in functional mode, one corner each, library names ``dbf_slow``, ``dbf_typ``, ``dbf_fast``
     - one session a corner, with the top's extracted wires and the lanes' own view of the same corner
   * - ``dbf.v``
     - netlist, with the lanes as ``dbf_lane`` instances whose contents are left out, without fill cells
     - the top's final layout
   * - ``dbf_slow.spef``, ``dbf_typ.spef``, ``dbf_fast.spef``
     - the top's wires, extracted by sign-off; the lanes' wires are not included
     - ``signoff run signoff/dbf.toml --only parasitics``
   * - ``dbf_func.sdc``, ``dbf_shift.sdc``
     - the top's constraints in each mode, with the clocks propagated
     - ``constraints/dbf.sdc`` read on the final layout
   * - ``dbf_lane.gds``, ``dbf_lane.lef``
     - the lane's layout, and the one abstract that all four instances share
     - the lane's final layout
   * - ``dbf_lane_slow.lib``, ``dbf_lane_typ.lib``, ``dbf_lane_fast.lib``
     - the lane's timing models, which the top's sign-off read
     - ``make lane-routed-views``
   * - ``dbf_lane.v``, ``dbf_lane_*.spef``, ``dbf_lane_func.sdc``, ``dbf_lane_shift.sdc``
     - the lane's netlist, sign-off's extraction at each corner, and its constraints in each mode
     - the lane's final layout

The corners are those of the cell Liberty: slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, −40 °C). The kit's SRAM views give their fast corner at −55 °C.

For the chip's timing you can read ``dbf`` as a cell from ``dbf_*.lib``, or flat. For flat timing, read the kit's cell Liberty (revision 0.1.4, the files that ``signoff/cells.toml`` names) and the kit's SRAM Liberty, link ``dbf.v`` with ``dbf_lane.v``, read ``dbf_CORNER.spef``, and read ``dbf_lane_CORNER.spef`` once for each instance with ``read_spef -path u_laneN``, as ``scripts/flat_timing.tcl`` does. The SDC files name the register nearest each clock's mean arrival as the reference pin of every port delay (``-reference_pin``), so they apply to these netlists only.

The netlists keep the antenna diodes, because the SPEF names their pins, and carry no supply connections. The GDS holds the kit's SRAM layouts and standard cells. Do not replace them when you merge it.

Clocks
------

``clk`` (115.2 MHz, 8.680 ns) and ``clk_csr`` (57.6 MHz, 17.360 ns) must come from one source, with their rising edges aligned at the ports of ``dbf``. There are no asynchronous clocks. Every crossing between the two clocks is timed as an ordinary path of one ``clk`` period, so a skew between them at the ports eats directly into those paths. Both enter on the west edge at mid-height.

Each port budget counts from the mean arrival of its clock at the block's own registers, not from the clock port. The block therefore expects its clocks balanced at its registers. Clock your registers that drive or capture ``dbf``'s ports so that they see the edge together with ``dbf``'s registers, which means that your tree reaches ``dbf``'s clock ports earlier by the insertion delays below. The timing models carry these delays in every arc from and to ``clk`` and ``clk_csr``.

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - Slow
     - Typical
     - Fast
     - Record
   * - ``clk``, the top's port registers
     - 5.967 ns
     - 3.825 ns
     - 2.672 ns
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - ``clk_csr``, the top's port registers
     - 5.955 ns
     - 3.795 ns
     - 2.651 ns
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - ``clk``, the lanes' registers inside ``dbf``
     - 5.942 to 5.955 ns
     - not measured
     - 2.653 to 2.662 ns
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - ``clk``, a lane alone from its own clock pin
     - 3.326 ns
     - 2.164 ns
     - 1.525 ns
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - port-register skew, the top's ``clk`` ports
     - 0.196 ns (limit 0.5)
     - 0.149 ns
     - 0.119 ns
     - ``runs/2026-12-23-release-1.3-signoff.rst``

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_csr_n`` the ``clk_csr`` domain. Both are active low, assert asynchronously and are released through a two-flop synchronizer in their own domain, so you may release them at any phase of the clock. They may be asserted alone or together. Each is constrained to reach its registers within one ``clk`` period (8.68 ns) of the port, with no hold check. In scan mode both bypass their synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - ``cube_tready`` and ``pc_tvalid`` are low from the assertion until two cycles after the release. Range bins and words under way are lost. The lane tables, ``CONTROL`` and the counters return to 0, so you must load the tables and set ``ENABLE`` again. The distributor waits for the next start of frame. The AXI4-Lite port accepts no access until both halves of the register bridge are clear again, and an access presented meanwhile waits and is then carried out.
   * - ``rst_csr_n``
     - The AXI4-Lite port accepts nothing, with every ready and response valid low, from the assertion until four ``clk_csr`` edges after the release. The streams go on undisturbed.

An access under way when ``rst_n`` asserts is answered OKAY if it was carried out, else SLVERR with no effect. One under way when ``rst_csr_n`` asserts is carried out once or not at all, and never answered. The full table is in ``doc/interface.rst`` (Resets).

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``cube_*``
     - south, from the west end eastwards
     - Metal2 and Metal4 in turn
   * - ``pc_*``
     - north, from the east end westwards
     - Metal2 and Metal4 in turn
   * - ``clk``, ``clk_csr``, ``rst_n``, ``rst_csr_n``
     - west, at mid-height
     - Metal3
   * - ``csr_*``
     - west, above the clocks
     - Metal3
   * - ``scan_*``
     - west, below the clocks
     - Metal3

Every pin is 0.2 µm wide and 1 µm deep at the outline. ``flow/dbf/pins.tcl`` places them, and ``dbf.lef`` gives each position. The top's budgets are the outside delays that the block was closed against, counted from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, func
     - Outside delay, shift
   * - ``cube_*``
     - ``clk``
     - 0 to 4.3 ns, each way
     - 0 to 4.3 ns
   * - ``pc_*``
     - ``clk``
     - 0 to 3.5 ns, each way
     - 0 to 3.5 ns
   * - ``csr_*``
     - ``clk_csr``
     - 0 to 8.7 ns, each way
     - 0 to 8.7 ns
   * - ``scan_*``
     - ``clk``
     - 0 to 1.736 ns (a fifth of the period)
     - 0 to 8.0 ns
   * - ``rst_n``, ``rst_csr_n``
     - none
     - at most 8.68 ns, no hold check
     - at most 40 ns

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with 10 fF. The ready signal of each stream has the same budget as its data, because it travels the same distance. The lane's port budgets, inside the block, are in ``doc/spec.rst`` (Budgets). Each lane output is loaded there with 0.5 pF for its maximum delays and 3 fF for its minimum delays, the longest and the shortest top wire that a lane output drives, and flat timing judges every lane port on the real wires.

Scan
----

The block is fully scanned. In functional operation ``scan_mode`` and ``scan_en`` must both be 0. For shift, set both to 1 and run ``clk`` and ``clk_csr`` together at 40 ns (25 MHz). ``scan_en`` is also the test enable of every clock gate, and ``scan_mode`` bypasses the reset synchronizers. Sign-off's shift mode holds ``scan_mode`` at 1 and times the change of ``scan_en`` between shift and capture at the 40 ns clock, from the scan ports' budget (up to 8 ns after the clock at the pin) to every scan flip-flop and clock gate of both levels.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Record
   * - chains
     - eight, ``scan_in[k]`` to ``scan_out[k]``
     - ``doc/spec.rst`` (Clocks, resets and modes)
   * - order of chain *k*
     - the top's ``clk`` registers, then chain *k* of lanes 0 to 3 in turn; the ``clk_csr`` registers follow a lockup latch on chain 7
     - ``doc/spec.rst``, ``signoff/dbf.toml``
   * - chain length
     - 2,792 to 2,797 flip-flops
     - ``runs/2026-12-21-release-1.1-signoff.rst`` (the RTL and chains are unchanged since)
   * - of which in each lane
     - 599 to 600 a chain
     - ``runs/2026-12-21-release-1.1-signoff.rst``
   * - scan flip-flops in all
     - 22,346, each on one chain
     - ``runs/2026-12-21-release-1.1-signoff.rst``

The shift through every chain of the final netlists was simulated (``make check-scan``). No test patterns come with the block, and its fault coverage is not measured.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on TopMetal2. They are straps 6 µm wide across the full width of the block, one of each net every 30 µm, and end on the block's own ring of TopMetal1 and TopMetal2 inside its outline. The top's grid lies on TopMetal1 and TopMetal2, and its TopMetal2 straps join the lanes' TopMetal1 supply pins. Each lane carries its own grid on Metal5 and TopMetal1. The SRAMs' array and periphery supplies are both tied to ``VDD``.

The 3% static IR-drop limit a rail is shared out by the specification as 2.0% inside the lane and 1.0% at the top, which gives the whole 3% to the block and reserves no share for your grid. The measured drops are far below that split. Their sum, 0.113%, leaves 2.89% of the rail for the drop in your grid up to the block's straps, as long as the block stays at its measured figure. The top's figure was computed with every TopMetal2 strap held at the supply along its whole length, so it does not include the drop along your feed to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Record
   * - static IR drop, lane, fed at its TopMetal1 pins
     - 0.073%
     - 2.0%
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - static IR drop, top, fed at its TopMetal2 straps
     - 0.040%
     - 1.0%
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - sum of both levels
     - 0.113%
     - 3.0%
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - power, typical corner, sustained workload
     - 205.20 mW, of which each lane 45.89 mW
     - none
     - ``runs/2026-12-23-release-1.3-signoff.rst``

Power at the slow and fast corners is not measured.

Hold at the fast corner is met by 1,066 delay cells at the top and 758 in each lane (release 1.1: 2,351 and 2,911), none of them at an SRAM input: the lane's SRAMs are clocked 1.8 ns ahead of the registers that write them. Flat hold at the fast corner is +0.015 ns and flat setup +0.235 ns at the slow corner. The cells of hold repair take about 0.99 mW of the block's 205.20 mW (0.14 mW in each lane, 0.41 mW at the top) at the typical corner on the workload, and each lane's clock network 20.74 mW.

Routing and keep-outs
---------------------

Both levels route their signals on Metal1 to Metal5. The abstract ``dbf.lef`` obstructs every layer from Metal1 to TopMetal2 over the whole block, so you cannot route across it. Reach its pins from outside the outline on their own layers. No halo around the block was defined or checked. Its pins lie on the outline, and its supply ring in a 20 µm margin inside it.

The abstract carries no antenna values for its pins, so your antenna check cannot see the gates behind an input or the driver behind an output of ``dbf``. Put an antenna diode (``sg13g2_antennanp``) beside each input pin and beside each gate that an output drives, as the top does for its lanes (``flow/dbf/lane_antennas.tcl``), and again after any repair that adds gates on those nets (``flow/dbf/antenna_eco.tcl``).

Cell Liberty
------------

Sign-off, synthesis, every flow step, the repair rounds, the views and the own checks read the kit's standard-cell Liberty, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), at the slow, typical and fast corners. ``signoff/cells.toml`` names the three files once, as sign-off's ``[[corner]]`` entries, and ``flow/common/cells.mk`` and ``scripts/cell_libs.py`` give the same files to everything else. The SRAM views come from the kit as well. Every timing figure in this guide and every view from ``make views`` rests on revision 0.1.4. Time ``dbf`` with the same revision in your chip.

.. list-table::
   :header-rows: 1

   * - Copy
     - Revision
     - Date in the header
   * - kit, read by release 1.1
     - 0.1.4
     - 4 November 2025
   * - platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), read by release 1.0
     - 0.1.3
     - 13 June 2025

The two revisions have the same cells and areas. Their timing tables differ, and under 0.1.4 the slow corner is slower on the worst paths, by about 5% a cell on the lane's worst path. The margins of both releases under each revision are below (slack in ns, slow corner for setup, fast corner for hold, functional mode).

.. list-table::
   :header-rows: 1

   * - Layouts
     - Revision
     - Lane setup / hold
     - Top setup / hold
     - Flat setup / hold
     - Record
   * - release 1.0
     - 0.1.3
     - +0.135 / +0.049
     - +0.134 / +0.055
     - +0.102 / +0.055
     - ``runs/2026-12-21-clean-signoff.rst``
   * - release 1.0
     - 0.1.4
     - −0.202 / +0.007
     - −0.075 / +0.006
     - −0.202 / +0.006
     - ``runs/2026-12-21-liberty-0.1.4.rst``
   * - release 1.1
     - 0.1.4
     - +0.192 / +0.051
     - +0.063 / +0.061
     - +0.063 / +0.052
     - ``runs/2026-12-21-release-1.1-signoff.rst``
   * - release 1.1
     - 0.1.3
     - +0.505 / +0.094
     - +0.170 / +0.119
     - +0.170 / +0.094
     - ``runs/2026-12-21-release-1.1-signoff.rst``
   * - release 1.2
     - 0.1.4
     - +0.235 / +0.043
     - +0.356 / +0.054
     - +0.235 / +0.018
     - ``runs/2026-12-22-release-1.2-final-signoff.rst``
   * - release 1.3
     - 0.1.4
     - +0.235 / +0.043
     - +0.532 / +0.053
     - +0.235 / +0.015
     - ``runs/2026-12-23-release-1.3-signoff.rst``

Release 1.1 therefore meets timing under either revision. Under 0.1.3 it was timed with sign-off's timing group and flat timing only, the top on lane views written again under 0.1.3, and its views were not written under 0.1.3.

What was not checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
     - Record
   * - DRC's extra rules, at both levels (``[decks] extra_rules = false`` in ``signoff/dbf_lane.toml`` and ``signoff/dbf.toml``)
     - A release over 10,000 cells leaves them out. On the first routed lane they alone ran over 80 minutes. The main deck ran in full, with no marker.
     - ``runs/2026-12-20-lane-route.rst``, both sign-off records
   * - the inside of the SRAMs in LVS
     - LVS compares each SRAM as a black box, by its pins. The layouts are the kit's own.
     - both sign-off records
   * - density, and metal or Activ fill
     - No fill is inserted, so density is left to the chip. The kit's fill script fills only inside a seal ring.
     - none
   * - the timing models ``dbf_*.lib`` against flat timing
     - No run compares them. Sign-off and flat timing read the lanes' models and the netlists, not the top's model.
     - none
   * - capture and fault coverage of scan
     - Only the shift through every chain is simulated.
     - ``runs/2026-12-21-release-1.1-signoff.rst``
   * - power at the slow and fast corners
     - Sign-off reports power at the typical corner alone.
     - both sign-off records

Open items
----------

Nothing stands in ``signoff/pending``. These are met with little margin or are open at hand-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Record
   * - hold at the fast corner
     - +0.043 ns in the lane, +0.053 ns at the top, +0.015 ns flat
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - clock slew at the top, typical corner
     - 124.1 ps against 150 ps
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - ``scan_en`` hold in shift mode, fast corner
     - +0.08 ns at the top, +0.14 ns in the lane
     - ``runs/2026-12-23-release-1.3-signoff.rst``
   * - antenna ratio of gates behind the lanes' pins
     - not seen by sign-off; a stricter deck crediting only diodes, run by hand, finds 218.2 at most (limit 200, 220 taken as standing in that deck)
     - ``runs/2026-12-23-release-1.3-signoff.rst``
