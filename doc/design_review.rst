Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and the refined plan (the specification and ``doc/interface.rst``) was reviewed again in the same way after its changes: the compensator reading by grid position, resynchronization on the start of frame, aborted range bins keeping their half, the table-write rule, the merger slots and the bridge resets. Each reader worked concrete cases by hand and reported only faults that they could show. A further set of cases came from a second reading of the plan. Each row below names the failing case, its severity, the fix, and the bench run, assertion or flow run that covers it. Run names are the testbench's plusargs (``+test=NAME``).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In steady state all four lanes put out a word in the same cycle, so a round-robin merger makes one lane's words take six cycles from its output register to ``pc_tdata``.
     - high
     - The merger announces a four-cycle slot frame with ``out_slot``, and a lane loads its output register only in its slot.
     - merger latency assertion in the RTL, in ``workload`` and ``traffic``; ``lanes`` checks that every lane keeps the same slot timing
   * - R2
     - A reset of one side of the AXI4-Lite bridge replays, revives or invents an access.
     - high
     - Each half of the bridge is cleared by a handshake with the other; the port waits while the ``clk`` domain is in reset.
     - ``reset_clk``, ``reset_clk_idle``, ``reset_csr``
   * - R3
     - Framing by beat count never realigns after a reset in mid-packet or one bad packet.
     - high
     - A bad range bin is discarded whole, and the distributor resynchronizes on TLAST or the start of frame.
     - ``framing``, ``reset_clk``
   * - R4
     - TLAST cannot frame a cell, a range bin or a frame when the lanes interleave word by word.
     - medium
     - The output stream has no TLAST, and every word carries its range, Doppler and azimuth index in ``pc_tuser``.
     - every run matches each word by its ``pc_tuser``
   * - R5
     - At ``AZ_POINTS`` = 32 a range bin takes 1,024 cycles, against a limit of 512.
     - medium
     - The limit is 32 × ``AZ_POINTS`` and follows ``AZ_POINTS`` once it is set.
     - ``workload`` prints ``FIGURE range_bin_cycles``
   * - R6
     - The SRAM read access takes 6.48 ns of the 8.680 ns period at the slow corner, so any logic before the capture register fails setup.
     - medium
     - Each SRAM output goes straight into a register at its pins, and the half select follows it.
     - routed, both levels and flat: read paths +0.864 ns at the slow corner, SRAM input hold +0.085 ns at the fast corner (``runs/2026-12-20-lane-signoff.rst``, ``runs/2026-12-20-top-signoff.rst``)

R1 to R5 are held on the final netlists too. Sign-off's gatesim runs every bench run, from three random starts and from all ones, on the synthesised and the routed netlist of each level: all 24 pass for the lane (``runs/2026-12-20-lane-signoff.rst``); for the top, all 12 on the synthesised netlist pass, and on the routed one every run fails from the first random start on a lane assertion 9 ns in (``runs/2026-12-20-top-signoff.rst``, open in ``signoff/pending``).

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After ``rst_n`` the distributor drops up to the next TLAST, which loses range bin 0 of a correct frame with its start-of-frame bit and labels the rest of the frame one too low.
     - high
     - After ``rst_n`` the distributor drops only up to a start-of-frame beat and keeps it as beat 0; a start of frame ends any drop; discarded range bins advance the index.
     - ``reset_clk``, ``framing``
   * - S2
     - Resetting one side of the bridge after an odd number of accesses creates an access, or answers OKAY for one that was lost.
     - high
     - The toggles leave their domain's asynchronous reset and are cleared by the handshake.
     - ``reset_clk``, ``reset_csr`` with odd and even parity
   * - S3
     - Two halves freed in the same cycle return one credit, and the lane then works on one half at a time.
     - medium
     - An abort no longer frees a half; only the reader frees one, a half at a time.
     - ``framing``: five early TLASTs lined up with the lane's last read of its other half (0, ±1, ±2 cycles), then a range bin every 512.00 cycles
   * - S4
     - After an early TLAST the next beat is accepted for the next lane, which has no free half.
     - high
     - A discarded range bin keeps its lane and half, and the next range bin goes there with no new credit.
     - ``framing``: an early TLAST at beat 100 with all eight halves in use after a sink stall, every later word checked
   * - S5
     - After one short sink stall the queued words keep the output latency above five cycles for good.
     - medium
     - A queued word takes its lane's slot in place of a fresh word, so the queue drains.
     - merger latency assertion in the RTL, in ``traffic``; ``lanes`` after a sink stall

Review of the refined plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - If queued words withhold a slot, every word passes the FIFO and costs two slots, halving the output rate; if fresh words pass the FIFO, credits for them are never returned.
     - high
     - A slot gives the output cycle three cycles later to the queued or the fresh word; ``out_credit`` pulses for every word that enters the output register.
     - ``workload`` (throughput), ``traffic``
   * - V2
     - An abort for a missing TLAST reaches the lane after its 512th beat, when the half is already full and being read.
     - high
     - Beat 511 without TLAST is not passed to the lane; the abort takes its place.
     - ``framing``
   * - V3
     - The half in reset clears its toggle before the partner stops looking, so the partner completes or invents an access.
     - medium
     - A half in reset keeps its toggle until the partner reports that it has stopped looking.
     - ``reset_clk``, ``reset_csr``
   * - V4
     - An access accepted just before ``rst_csr_n`` may already have taken effect on ``clk``, so "dropped with no effect" cannot hold.
     - medium
     - The outcome is stated as carried out once or not at all, never answered.
     - ``reset_csr`` (registers read back)
   * - V5
     - Answering SLVERR while the ``clk`` domain is in reset accepts transfers for logic in reset.
     - medium
     - The port holds every ready low until the bridge is clear, and the access is then carried out.
     - ``reset_clk``
   * - V6
     - Formats are given only for 16 azimuth points, though 16 to 32 was left open.
     - medium
     - ``AZ_POINTS`` is 16 or 32; a change to 32 is specified and reviewed before it is built.
     - none needed at 16
   * - V7
     - ``STATUS`` reset value 0 contradicts the synchronizing state after reset.
     - low
     - The reset value is ``0x2``.
     - ``registers``
   * - V8
     - The rule for ``cube_tready`` while dropping, and the order of the framing steps, were unstated.
     - low
     - Both are stated in the interface.
     - ``framing``
   * - V9
     - A half kept after an abort could keep ``BUSY`` high for good; and software cannot stop at a frame boundary.
     - low
     - A kept half counts as empty. No frame-boundary stop was added: the source's frame start is controlled upstream, and software stops it there.
     - ``registers``

Review of the spine change
--------------------------

Global routing at the top overflowed until the spines were widened to 220 µm west and 260 µm east (measured from the die edge, so the 20 µm ring margin is inside them) and the top's Metal2 adjustment was lowered from the lane's 0.65 to 0.30. That change was reviewed in the same way, against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The die width did not seem to add up to lane, spines and margin (3,807.84 against 3,847.36 µm).
     - none
     - Holds: the spine widths are counted from the die edge and include the margin, 220 + 3,327.36 + 260 = 3,807.36 µm, snapped to the site grid.
     - ``make top-check``
   * - W2
     - The run that converged changed the spine width and the Metal2 adjustment together, and at 150/180 µm the counted crossings (402 and 451) use only 68% and 64% of the derated tracks, so the extra width is not shown to be needed.
     - high
     - Open: rerun 150/180 µm with the 0.30 adjustment alone, read the overflow map by region, and widen only where it overflows.
     - next top run
   * - W3
     - The crossing counts disagree with the per-lane signal counts (about 540 east and 459 west below the top lane).
     - medium
     - Open: tabulate crossings at each lane boundary from the netlist and size the spines from that table.
     - next top run
   * - W4
     - The merger's multiplexer at the north end takes both the arriving word and the FIFO head of every lane up the east spine, about 180 wires a lane.
     - high
     - Open: select beside each lane's FIFO, which needs no new wires, and resize the east spine (about 136 to 163 µm, die 0.29 to 0.37 mm² smaller).
     - not taken before the RTL freeze; as a review finding it may still justify an RTL change, after its own review
   * - W5
     - Both spines carry a copy of the traffic for each lane, although only one lane is written in any cycle and the lanes fill the output port in turn.
     - medium
     - Open: a shared ingest bus and a registered chain of slot multiplexers would bring the spines to about 130 and 55 µm within the five-cycle budgets.
     - not taken before the RTL freeze: an architecture change, which would need its own review; the die meets its aspect limit without it
   * - W6
     - The description said Metal5 is a signal layer over the lanes, but the lanes block Metal1 to Metal5.
     - low
     - No top signal crosses a lane: west-to-east signals use the channels and margins.
     - lane abstract, ``make top-check``
   * - W7
     - "30% of Metal2" was ambiguous.
     - low
     - The top's global-route adjustment of Metal2 is 0.30, the lane's 0.65.
     - ``flow/dbf/fastroute.tcl``
   * - W8
     - At aspect 1.275 there are only about 90 µm of die width left before 1.3.
     - medium
     - Lane growth goes into rows, not width, from now on.
     - ``make top-check`` (aspect)

Review of the clock and output-load change
------------------------------------------

The top's clocking changed after the first routed top missed its clock offsets: the lanes' clock pins moved to a symmetric branch with a chain set to their views' insertion delay, ``clk_csr``'s chain is set by sign-off's measure and trimmed by its first buffer's size, both chains are set again on sign-off's extraction in each repair round, a leaf rule keyed on clock-pin slew runs at both levels, every lane output is loaded with 0.5 pF, and the flow holds data slew to 1.0 ns. The change was reviewed against the requirements alone, with the development top's tree step as data.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The repair round rebuilt each chain from scratch, so every chain net was timed without wires. With the extracted chain 1.18 ns late, 47 new stages read about 1 ns faster than they are, and the round would add stages back.
     - high
     - Each round measures the delay of a stage on the extracted chain and adds or takes off stages at the port end once; the stages that stay keep their wires.
     - ``flow/dbf/clock_trim.tcl``, the top's repair logs
   * - C2
     - ``csr_skew`` calls ``mean_clock_arrival``, which the checkout does not define.
     - none
     - Holds: it comes from sign-off's SDC helpers, which ``constraints/dbf.sdc`` sources in every session that reads it.
     - the top's tree step and repair logs
   * - C3
     - A leaf buffer at the group's centre moves a long wire to the buffer's input, where its slew is up to 0.6 ns.
     - low
     - Sign-off's clock slew limit applies at register clock pins, which the rule brings under 0.15 ns at the slow corner; the buffer's input is held to the cells' own 2.5 ns limit.
     - sign-off's clocks and electrical checks
   * - C4
     - A split adds one stage to the registers of that net only, about 0.11 ns at the slow corner, and a net of more than 64 loads would leave its driver on more than 8 buffers.
     - medium
     - The repair after the tree times the new skew; sign-off holds port registers within 300 ps of the mean. No clock net of either level has more than 16 loads after the tree builder.
     - sign-off's clocks check (port skew), the tree step logs
   * - C5
     - The lanes' chain, the registers' tree and ``clk_csr``'s chain share no clock path, so the 5% derates leave no reconvergence credit on the crossings (about 0.56 ns of hold at the slow corner).
     - medium
     - Open: hang the lanes' branch from the registers' delay chain, so that about 2.4 ns is shared. Hold is repaired meanwhile (1,525 hold buffers at the development top's tree step, 81 before), and flat timing found hold 21 ps short at lane 3's inputs, which the top's scripted change after routing now covers with 0.10 ns more hold room at every lane input.
     - flat timing, sign-off's slack check
   * - C6
     - Rounding to 0.11 ns stages stops within 55 ps, and a smaller first buffer can only add delay.
     - medium
     - ``clk_csr``'s chain is set just early (floor) and its first buffer sized to the smaller of the two corners' offsets; a missed count warns.
     - ``make check-targets`` (clock offsets)
   * - C7
     - Both chains are balanced at the slow corner, and a chain of buffers scales differently across corners than a tree with long wires. On placement parasitics the development top read +0.285 ns at the slow corner and −0.184 ns at the fast one for ``clk_csr``.
     - medium
     - The trim picks the first buffer's size by the larger of the two corners' offsets. On the rebuilt top sign-off read −18, −27 and −11 ps at the slow, typical and fast corners, and +9, −17 and −10 ps on the top of the uninterrupted ``make signoff``.
     - ``make check-targets`` (clock offsets, three corners), ``runs/2026-12-21-top-signoff.rst``, ``runs/2026-12-21-clean-signoff.rst``
   * - C8
     - ``set_load 0.500`` applies to minimum delays too, so the lane's output hold budget is judged at a later switching time than a short top wire gives.
     - low
     - Open: ``set_load -min`` at the shortest top wire on the next lane build. Flat timing judges every lane output with the real top wires meanwhile.
     - flat timing, hold at the fast corner

Review of release 1.1
---------------------

Release 1.1 changes three things. Sign-off, the flow, the views and the own checks read the kit's cell Liberty, revision 0.1.4, named once in ``signoff/cells.toml``, in place of the platform's copy (revision 0.1.3). The grouper's receiver sum restarts on a flag that is decoded one stage early, adds its upper 10 bits for both carries from the lower 11 and selects, and compares with the minimum in three groups of 7 bits. Each of the 304 non-constant inputs of the four cube SRAMs gets its own buffer 30 µm in front of its pin after global placement, and the net from that buffer to the pin is kept from later repairs. The change was reviewed against the requirements alone, with the lane's global placement as data. The fixes went into commit c971f96, whose uninterrupted ``make signoff`` passed at both levels (``runs/2026-12-21-release-1.1-signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The SRAM's clock pin is a plain signal in its LEF, so the buffering script took ``A_CLK`` too, counted 308 inputs and stopped the lane's placement.
     - high
     - The clock pin is told by its Liberty role and skipped, and the count of 304 stays as a check.
     - the lane's placement log (``sram inputs: 304``)
   * - V2
     - ``insert_buffer`` appends a number to the names that it is given, so ``set_dont_touch`` on those names matched nothing and no net was kept.
     - medium
     - The kept net is taken from the SRAM pin after the insertion, and the script stops if the pin's net did not change.
     - the lane's placement log
   * - V3
     - With the buffers themselves kept, hold repair has nowhere to put a delay on a register that drives one of them, and stops with RSZ-3009 (shown with ideal clocks: −0.632 ns and no repair, against +0.151 ns with only the nets kept).
     - high
     - Only the net from buffer to pin is kept. The buffer stays free.
     - the lane's tree step (2,701 hold delay cells, hold met to its margin) and sign-off's hold at the fast corner, +0.051 ns
   * - V4
     - Timing-driven global placement keeps its repairs, so 188 of the 304 inputs were already buffered when the script ran, and each gets a second buffer.
     - low
     - The comments now say that the buffers come after global placement's repairs. Setup at every cube SRAM input stays above +4 ns at the slow corner.
     - sign-off's slack check
   * - V5
     - ``-location`` sets a cell's origin, so the buffers of the upper row sat 3.78 µm nearer their SRAM than those of the lower row, four of them inside the read-register rows.
     - low
     - The buffer's height and half its width are allowed for.
     - the lane's floorplan check
   * - V6
     - ``CELL_LIB_SLOW`` set in the environment bypassed ``signoff/cells.toml`` and left the other two corners empty without an error, and the stage hashes did not cover the Liberty files.
     - low
     - ``flow/common/cells.mk`` resolves all three corners from ``signoff/cells.toml`` every time, stops if one is missing, and hashes the three files into every stage.
     - ``make -n`` with the file removed stops with the missing Liberty

The old and the new grouper are proved equal at their outputs and in every register, for every input sequence with resets in traffic, by k-induction of a miter of both with the restart flag asserted equal to the old decode (``make check-grouper``, in CI, 4 s). A restart flag that leaves reset clear fails the proof (``make check-grouper-case``). Unit synthesis of the grouper at the slow corner of revision 0.1.4 gave a worst arrival at the sum registers of 6.568 ns against 7.177 ns before, and at the minimum registers 4.463 ns against 5.576 ns.

Review of release 1.2
---------------------

Release 1.2 changes the clock and repair structure to take hold delay cells off at their causes. The lane's SRAMs leave the clock tree and are clocked from legs tapped off the ungated tree, 1.8 ns ahead of the registers that write them at the slow corner. The lane's scan chains are put in a new order after the tree, so that flip-flops on one clock net follow each other. The top repairs setup alone before routing and hold first in the round after routing that sets its clock chains on sign-off's extraction. The final repair round at each level takes off the delay cells that hold does not need and shortens others. The lane's outputs take 3 fF for minimum delays (finding C8). The change was reviewed against the requirements alone, with the lane after the tree of a trial of the change and release 1.1's signed-off layouts as data. Every finding below was fixed before the clean run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The scan reorder linked each chain's first ``SCD`` straight to the ``scan_in[k]`` port net, so the port buffers lost their loads and were taken off with the idle buffers. ``scan_in[7]`` then drove a pin 2,236 µm away (0.388 pF, 1.46 to 1.51 ns of slew at the slow corner), and the lane's input pin grew by the same load.
     - medium
     - Each chain keeps its first flip-flop and the net that drives it, and is linked again from the second flip-flop on. The script stops if a new order would start elsewhere.
     - the lane's tree step log (``scan order``), sign-off's slew check
   * - H2
     - Each SRAM leg was aimed at the mean arrival over every lane register, but the registers that write an SRAM were clocked earlier than that mean, so their skew at the fast corner could fall to 0.23 ns against the 0.57 ns that the derivation needs. The worst fast-corner hold at an SRAM input read +0.19 ns (``g_cube[3]``, ``A_DIN[62]``).
     - medium
     - Each leg is aimed at the mean arrival of the registers that drive its SRAM's inputs, the skew was raised to 1.8 ns, and the derivation in ``doc/spec.rst`` gives the trial's figures at both corners.
     - the lane's tree step log (``sram clock``), sign-off's hold at the SRAM pins, both corners
   * - H3
     - The new links are longer (216 mm of links in all before, 255 mm after) and lost the buffers of the old ones. The longest, 1,641 µm, left 2.04 ns of slew at its ``SCD`` pin and 1.84 ns at a ``Q`` that also drives logic.
     - low
     - ``repair_design`` runs after the reorder (33 buffers on 43 nets in the trial).
     - sign-off's slew check
   * - H4
     - The synchronizer pattern in the reorder could not match an indexed stage, whose name in the database escapes its brackets. The lane's only synchronizer has no index and was kept in place.
     - low
     - The pattern allows the escapes.
     - the lane's chain count check in ``make check-scan``
   * - H5
     - The hold recovery run on release 1.1's lane with its sign-off parasitics left ``g_cube[0]``'s ``A_DIN[61]`` at +0.04 ns at the fast corner, below the recovery's own margin of 0.10 ns, although no cell on its path had been judged below it.
     - low
     - Not traced. The recovery's margin is its own allowance for the new wires. The round's hold repair after it restores the flow's 0.05 ns, and sign-off times the routed result.
     - the final rounds' logs, sign-off's hold at both corners

The review found the SRAM pins sound in both modes at both corners after the tree (input setup at least +2.36 ns at the slow corner, read-path hold at least +1.02 ns at the fast corner), no timing path between a lane port and an SRAM, so that the port budgets, the crossings from the top and the lane's timing views do not change, the 3 fF minimum load realistic against release 1.1's top (3.75 fF on the shortest lane output net), the flow's own mode covering every hold path of both sign-off modes, and the chains keeping every flip-flop and both ports.

Review of the top's hold repair at global route and of power recovery
----------------------------------------------------------------------

After the review above, the top's hold repair moved from the first round after routing to the stock global-route step, behind a first global route that sets the clock chains again (in a trial the round's incremental route of 1,003 new cells congested, GRT-0232), and a power recovery step was proposed for the final round of each level. Both were reviewed against the requirements alone, with the plan text and the changed scripts as the only project data and small scratch designs in OpenROAD. The power recovery step and the fixes to the hold recovery that this review asked for were written and tried on the lane (commit 2a74c2e, ``runs/2026-12-22-power-recovery.rst``), but they are not part of release 1.2's flow, whose clean run had started before them and which they would have had to repeat. Several findings depend on files that the review did not have. Those were settled from the level settings and the constraints and are marked "not applicable" where the condition does not hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The stock tree step repairs hold before the post-tree hook if ``SKIP_CTS_REPAIR_TIMING`` is not 1, against the untrimmed ``clk_csr`` chain.
     - high
     - Not applicable: ``SKIP_CTS_REPAIR_TIMING`` is 1 at both levels (``flow/common/settings.mk``), so the hook's repair is the only one.
     - the top's tree step log
   * - P2
     - The loads of a removed delay cell move onto its driver's net, whose extracted wire ends at the removed cell. The round then reads that net's capacitance, slew and setup without the moved wire. A 1.6 mm scan link is about 0.28 pF, near the flip-flops' limit of 0.3 pF.
     - high
     - Open in part. A cell whose output wire spans more than 50 µm stays unless its driver has 1 ns of setup to spare. The merged nets' capacitance and slew are judged only by sign-off on the final layout, which found no slew or capacitance miss at either level in release 1.2.
     - sign-off's slew, capacitance and setup checks on the final layouts
   * - P3
     - A removal can give the driver's net more than the Liberty's fanout limit of 8, and the round does not check fanout.
     - medium
     - Open. The guard (a cell stays where its driver's net would have more than 8 loads) is in 2a74c2e, not in release 1.2's flow. Release 1.2's sign-off found no fanout miss at either level.
     - sign-off's fanout check
   * - P4
     - The SRAM input slew guard runs before the round's hold repair, so a delay cell that the repair puts in front of an SRAM is not checked.
     - medium
     - Not changed. The SRAM inputs keep at least 0.5 ns of hold at the fast corner after the tree (``doc/spec.rst``, SRAM clocks), so the rounds' 0.05 ns repair has no reason to put a cell there.
     - sign-off's slew check at the SRAM pins
   * - P5
     - Power recovery tested every pin of a cell, supply pins included, and so refused every cell connected to the grid.
     - medium
     - Fixed in 2a74c2e (supply pins are skipped). Release 1.2 has no power recovery.
     - the final round's log (``power recovery``)
   * - P6
     - A clock buffer on a net not typed CLOCK in the database (a new leg) could be sized down; a scratch case lost 0.12 ns of hold at its register.
     - medium
     - Fixed in 2a74c2e (every cell with a clock at its output, as the timer sees it, is left alone). Release 1.2 has no power recovery.
     - the final round's log, sign-off's clock slew and hold
   * - P7
     - Power recovery compared counts of slew and capacitance misses, so a new miss two stages down, or one that replaced an old one, stayed.
     - medium
     - Fixed in 2a74c2e (the pins that miss are compared, the batch's cells up to two stages before a new miss go back, and the whole batch goes back if none is there). Release 1.2 has no power recovery.
     - the final round's log, sign-off's slew check
   * - P8
     - Shift mode could clock registers through a different path, or hold ``scan_mode`` legs that the flow's mode does not time.
     - medium
     - Not applicable: both clocks come from ports in both modes, and ``scan_mode`` selects only the reset synchronizers' bypass, whose paths have no hold check.
     - sign-off's hold in shift mode at both corners
   * - P9
     - The top's round could read lane views written before the lane's final round, or views without the lane's derates.
     - medium
     - Not applicable: the top's flow reads the views of the lane's final layout and its sign-off SPEF, written with the lane's constraints, which hold the 5% derates.
     - flat timing at both corners (``make check-flat-timing``)
   * - P10
     - The repair sessions might time without the 5% derates.
     - medium
     - Not applicable: the flow's constraints set them at both levels.
     - sign-off's hold at both corners
   * - P11
     - The stock steps might time only the typical corner.
     - medium
     - Not applicable: ``CORNERS`` is ``slow fast`` with both Liberty sets at both levels.
     - the global-route logs
   * - P12
     - The spare is taken on the worst path's edge only, and the cell's rise and fall delays differ by about 17 ps.
     - low
     - Not changed: the difference lies well inside the 0.05 ns that the recovery margin keeps for the new wire.
     - sign-off's hold at both corners
   * - P13
     - A delay cell with brackets in its name never matched its path points, so it was silently kept.
     - low
     - Open. The fix (pins compared by the timer's own names) is in 2a74c2e, not in release 1.2's flow. The resizer names every delay cell ``hold`` and a number, so none of release 1.2's lane delay cells has a bracket (1,350 after global routing, 758 at the end).
     - the final rounds' logs
   * - P14
     - Removal ignored do-not-touch marks.
     - low
     - Open. The fix is in 2a74c2e, not in release 1.2's flow. None of release 1.2's lane delay cells is marked do-not-touch.
     - the final rounds' logs
   * - P15
     - The round's hold repair after power recovery may spend the setup that the recovery kept.
     - low
     - Not applicable to release 1.2, which has no power recovery. In 2a74c2e the 0.5 ns holds before the round's hold repair, and sign-off times the result.
     - sign-off's setup
   * - P16
     - Port delays set from a number measured before the trim would go stale in the global-route step.
     - low
     - Not applicable: every port delay follows the reference pin (``at_mean_arrival``).
     - sign-off's port checks
   * - P17
     - An empty ``CTS_REPAIR_HOLD`` stops the tree step with a Tcl error.
     - low
     - Not changed: the lane does not set it and the top sets 0.
     - the tree steps of ``make signoff``

Review of the top's port-skew stage
-----------------------------------

Release 1.2's first top sign-off failed the port-register skew, and a scripted stage on the routed top (``flow/dbf/port_skew.tcl``) was added to delay early gated branches. It was reviewed against the requirements alone, with the plan text, the script and its wiring as the only project data, after the run that it fixed. No finding was fixed in this release, because each fix would change the stage after its run. Sign-off and the own checks on the resulting layout are what cover them here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stage compares each gate's earliest register with the mean of every ``clk`` register, where sign-off takes the port registers' own mean and both sides of it. A port branch just under the stage's trigger can still fail sign-off, a branch without port registers can be delayed for nothing, and delaying 139 port registers moves the port mean towards the late ones.
     - high
     - Open. Measure the port registers as sign-off does, on both sides of their mean.
     - sign-off's port skew (0.432 ns in release 1.2)
   * - S2
     - The number of stages is worked out once from a fixed 0.065 ns a stage, and the branch is not measured again. Four stages were meant to leave about 0.31 ns and sign-off read 0.432 ns.
     - high
     - Open. Measure after each stage and stop within the target.
     - sign-off's port skew
   * - S3
     - A clock gate behind another gate has a pin named CLK, so it counts as a register of the outer branch, and a ``clk_csr`` gate is compared with the ``clk`` mean.
     - medium
     - Open. Only the gate ``clock_gate_7`` qualified in release 1.2. Count flip-flops only and take each gate's own clock.
     - the stage's log, the own ``clk_csr`` offset check (−45 ps)
   * - S4
     - Behind an odd number of inverters the rising arrival is half a period off.
     - medium
     - Not applicable to release 1.2: the top's tree is built of buffers. Open for a tree with inverters.
     - the stage's log
   * - S5
     - The new clock nets have no extracted wires in the round, so its setup and hold repair times them without parasitics.
     - medium
     - Open. Sign-off times the routed result.
     - sign-off's setup and hold (+0.077 and +0.054 ns)
   * - S6
     - The delayed registers launch about 0.27 ns later into lane 2's input pins, which the lane budgets do not show.
     - medium
     - Covered: the own flat timing ran on the changed top and every port of all four lanes meets setup and hold at both corners in both modes.
     - ``make check-flat-timing``
   * - S7
     - Hold at the fast corner and in shift mode is judged only by the round's own mode.
     - medium
     - Covered by sign-off in both modes at both corners.
     - sign-off's hold
   * - S8
     - A lane clock pin on a gated net would be delayed unmeasured, and the ``clk_csr`` offset is not checked in the round.
     - medium
     - Not applicable: the lanes hang on their own ungated branch. The offset is checked after the run (−45 ps against 50 ps).
     - ``make check-targets``
   * - S9
     - The new clock nets are routed as signal nets, and clock slew is not checked in the round.
     - medium
     - Covered by sign-off's clock slew (66.6 ps at the typical corner).
     - sign-off's clock slew
   * - S10
     - Pin names built from database names break on brackets.
     - low
     - Not applicable: the timer accepts the database's escaped names, and the gates' names have no brackets.
     - the stage's log
   * - S11
     - The 1.05 scaling of the limits assumes the late arrivals carry the 5% derate.
     - low
     - Not applicable: the flow's constraints set the derates at both levels.
     - sign-off's port skew
   * - S12
     - The plan gave 0.47 ns for the branch, where the stage's log shows 0.57 ns for its earliest register in late arrivals, and the script's comment keeps 0.47 ns.
     - low
     - The plan text was corrected. The script's comment stays as run, since a change would rebuild the stage.
     - this table

Review of the top's setup stage
-------------------------------

Commit 607b5be adds a scripted stage after ``skew`` (``flow/dbf/setup_eco.tcl`` in a round of ``flow/common/route_repair2.tcl``). It takes off every delay cell and hold-repair buffer through which a setup path at the slow corner has less than 0.30 ns, and repairs setup by sizing and hold with a setup margin of 0.30 ns. It was reviewed against the requirements alone, with the commit and the two shared scripts that it sources as the only project data. The review ran six small synthetic cases with the installed OpenROAD and the kit's cells, and no flow stage. No finding was fixed before the stage's first clean run, since a fix would change the stage that the run builds.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The loads of a removed cell are timed on the driver's old extracted network, which has no wire to them, so the sizing and the hold repair in the round read their paths optimistically. In a synthetic case with a 200 fF output wire the moved path read 0.89 ns fast.
     - high
     - Open. Take the cells off and route in one round, and repair on a fresh extraction in the next.
     - sign-off's timing of the stage's layout (trial on the clean run's layout: setup +0.356 ns, hold +0.054 ns, all timing checks passed)
   * - T2
     - The stage skips the hold recovery's output-wire guard (``load_can_move``), so a driver can take over a long wire. In a synthetic case the driver's other path arrived 1.07 ns later than the round read, with a slew of 1.3 ns.
     - medium
     - Open. Call the guard before each removal.
     - sign-off's slew, capacitance and setup checks on the stage's layout
   * - T3
     - The script's comment says the round's last hold repair meets hold whatever the setup cost. Without ``-allow_setup_violations`` it never takes setup below its margin, so a miss can be left for sign-off to find.
     - medium
     - Open. Compare hold before and after in the stage and stop on a loss, and correct the comment.
     - sign-off's hold at both corners in both modes
   * - T4
     - Any cell named ``hold*`` with an ``X`` pin is selected, whatever its function. A synthetic two-input gate of that name was taken off and lost an input.
     - low
     - Open. Match ``hold`` and digits, and buffer or delay masters only.
     - sign-off's equivalence check, and the stage's log, which names every master that it selects
   * - T5
     - The 0.30 ns sizing pass acts on every endpoint under 0.30 ns, also where no cell was taken off, and every net that it touches is routed again.
     - low
     - Open. Size only the paths through removed cells.
     - the stage's log (nets routed again) and sign-off's DRC and timing

Review of the register bridge's reset change
--------------------------------------------

The change answers SLVERR, with no effect, every access that the port took before the ``clk_csr`` half saw ``rst_n`` and that the ``clk`` half had not carried out, flips each bridge toggle an edge after the registers that go with it load, and times ``scan_en`` in the shift mode. It was reviewed against the requirements alone, with the diff of ``rtl/``, ``constraints/`` and the three documents, and the structural check of the bridge. The review ran RTL simulations of ``dbf_csr`` and ``dbf_sequencer`` with Icarus Verilog: directed cases of both resets, 24 random runs with ``rst_n`` at any phase (600 writes and 600 reads each, up to 547 resets a run, with a scoreboard), and a sweep of a ``CONTROL`` write against ``rst_csr_n``, ``rst_n`` or both at 1 ns steps. It found no lost, doubled, invented or wrongly answered access in them. It did not time the shift mode, did not run the project's testbench, and could not show a reset inside a setup window, which RTL simulation does not model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The structural check lets the request and response registers sample any register of their half, so a sequencer whose response loads at the edge where the acknowledge toggle flips (``tests/cases/checks/bridge_response_at_flip.patch``) passed it, and passed the reviewer's simulation as well.
     - medium
     - Fixed. A k-induction proof of each half (``tests/formal/bridge``, ``make check-bridge-publish``) shows that the request or response never loads at an edge where the toggle flips while the partner looks. The patched sequencer fails it.
     - ``make check-bridge-publish``, ``make check-bridge-publish-case``
   * - B2
     - An access taken at the ``clk_csr`` edge at which that half sees ``rst_n`` (the readies were registered high an edge earlier) is answered SLVERR, while the ``Resets`` table covered only accesses taken before that edge.
     - low
     - Fixed in ``doc/interface.rst``: the row now covers accesses taken up to that edge, at which every ready falls.
     - no bench run aims at that edge; the review's simulation showed the SLVERR answer

Review of the top's antenna stage
---------------------------------

The ``antenna`` stage gives every lane input and every gate that a lane drives a diode of its own when the repair rounds have left it with none within 10 µm, legalizes only the new diodes and routes their nets again. It was reviewed against the requirements and the change alone (b39a027), with the stage's log and the top's layouts before and after it, read in single-thread OpenROAD sessions. The review ran no deck and no sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Legalization is not bounded. 130 of the 421 new diodes stand more than 10 µm from the pin or gate that they were added for (76 of 97 at lane inputs, up to 36.3 µm), and for 69 targets the new diode is no nearer than an older one.
     - high
     - Open in part. The stage now counts the diodes that legalization moved beyond 10 µm (38db6c6). A bounded legalization with a search for a free site near the pin is not written.
     - the strict antenna deck on the final GDS, by hand: no gate above 220 (``runs/2026-12-23-release-1.3-signoff.rst``)
   * - A2
     - The rule judges distance only. Twelve targets within 10 µm of a diode are joined to it only through Metal4 or Metal5 (for example ``hold10719/A`` and ``u_lane3/in_data[42]``), so the diode does not protect them while the lower metals are etched.
     - medium
     - Open. Check the join layer after routing, or give the lane abstract's pins antenna values so that the top's own check and repair see these gates.
     - the strict antenna deck, which follows the join at each metal, by hand
   * - A3
     - The stage's 10 µm came from ``flow/dbf/flow.mk``, which no stage hashes, so changing it would not rerun the stage. The ``setup`` stage's 0.30 ns limit has the same gap.
     - medium
     - Fixed for this stage in 38db6c6: the distance is set in ``flow/dbf/antenna_eco.tcl``. Open for the ``setup`` stage.
     - the stage's stamp
   * - A4
     - The reroute also changed 116 nets that got no diode, 33 of them clock nets (22 µm of wire in all), while the comment said that only the diodes' nets are routed again. The stage reports no timing.
     - low
     - Fixed in the comment (38db6c6). Timing is left to sign-off, which reads +0.532 ns of setup against +0.546 ns before the stage.
     - sign-off's timing
   * - A5
     - Lane clock pins were targets. None got a diode on this layout, since the diodes of ``lane_antennas.tcl`` stand 3.9 to 9.0 µm from those pins, but a clock net could have been changed by a stage without timing.
     - low
     - Fixed in 38db6c6: clock nets are left out.
     - the stage's log
   * - A6
     - ``doc/spec.rst`` still called ``setup`` the last stage, no run record held the stage's first run, and the script began with a summary.
     - low
     - Fixed in 38db6c6 and in the run record.
     - ``runs/2026-12-23-release-1.3-signoff.rst``
