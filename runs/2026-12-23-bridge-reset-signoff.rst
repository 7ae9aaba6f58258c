Register bridge reset mend and scan_en in shift mode: rebuild and sign-off
=========================================================================

Commits 5ddac4f and ff647a9 change the register bridge (``rtl/dbf_csr.sv``, ``rtl/dbf_bridge_side.sv``, ``rtl/dbf_sequencer.sv``) and the shift mode of both levels' constraints. Both levels were rebuilt from an empty build folder on this machine and signed off again. The lane's RTL and its flow-mode constraints are unchanged, so its layout was built by the same flow steps as release 1.2's.

Cause and fix
-------------

An access that the AXI4-Lite port had taken, but that the ``clk`` half had not carried out when the ``clk_csr`` half saw ``rst_n``, waited in the held registers or behind a response and was carried out once the bridge was clear again. A ``CONTROL`` write held behind a table read set ``ENABLE`` after the reset, and the next frame was processed with zero tables. The ``clk_csr`` half now marks every held request stale while the bridge is halted and answers it SLVERR with no effect.

The request and acknowledge toggles, and the request and response registers without reset, loaded at the same edge on decisions that the halves' asynchronous resets clear. A reset in that edge's setup window could publish a request or response loaded half-way. Each half now loads those registers at one edge and flips its toggle at the next, from a flip-flop on its asynchronous reset that a reset in between clears. Every register access takes one ``clk_csr`` and one ``clk`` cycle more, so a table load through the port takes about 30% longer (the first table load of one bench run ended at cycle 8,003 against 6,241 before).

The shift mode held ``scan_en`` at 1, so no path from it was timed in any sign-off mode. Shift mode now holds only ``scan_mode`` and leaves ``scan_en`` free at the 40 ns clock with the scan ports' budget.

The function checks on the RTL, before the layouts:

.. code-block:: text

   signoff run signoff/dbf.toml -j 6 --only lock,design,bench,coverage,mutants
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 477 s      (survivors 13, 27, 90 and 104, as in release 1.2)

   bench run reset_clk on the previous RTL:
   ERROR cycle 23265: write of CONTROL held over rst_n answered OKAY, expected SLVERR
   ERROR cycle 23801: write of CONTROL held behind the table read answered OKAY, expected SLVERR
   ERROR cycle 24079: 176 beats accepted after rst_n with ENABLE clear

   make check-bridge-reset          bridge reset check: PASS (17 registers without reset in the bridge)
   make check-bridge-reset-case     refused as it must be (u_csr.u_side.toggle beyond its reason)
   make check-bridge-publish        csr_publish and sequencer_publish: successful proof by k-induction
   make check-bridge-publish-case   refused as it must be (sequencer_publish DONE (FAIL))

The run
-------

The build folder was empty. ``make lane-routed-views FLOW_CORES=8`` ran from 15:11 (UTC) to 18:29, beside the function checks above, a continuous-integration run at low priority (37 minutes) and short formal and simulation runs, which is why the lane took about twice as long as in release 1.2's run. ``make signoff`` followed at once in the same checkout, found the lane up to date, and built the rest.

Lane
----

The lane's layout figures are release 1.2's to the last digit (setup, hold, cell area, wire length, cell count). Its power over the workload run fell from 48.43 to 45.89 mW because that run is longer: sign-off averages the activity over the whole run, and the run's table loads take longer through the mended bridge. The shift mode now times 35,006 endpoints (30,041 before), ``scan_en`` among them.

.. code-block:: text

   SIGNOFF PASS dbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=45.891 setup_slack_ns=0.23459 hold_slack_ns=0.042829 timed_endpoints=35006 exceptions=5

.. code-block:: text

   signoff run signoff/dbf_lane.toml --release -j 6   (18:53 to 19:18)
   SIGNOFF PASS dbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

``scan_en`` in shift mode, from sign-off's shift-mode timing sessions of the lane (its ``sta.tcl`` at each corner, with ``report_checks -from [get_ports scan_en]`` added):

.. code-block:: text

   slow corner, setup: clock_gate_104.u_cell/SCE (sg13g2_slgcp_1)              10.48 (MET)
   fast corner, hold:  u_reader.captured[128]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)  0.14 (MET)

Top
---

The top's flow started at 18:29 on the rebuilt lane's views. It was in its ``eco`` round, after repair rounds 1 and 2, at 20:16, and the session ended before the round finished, which ended the run. The top of the mended RTL is therefore not signed off, and its shift-mode ``scan_en`` paths have no figure yet. The logs of its repair rounds read, on the flow's own timing:

.. code-block:: text

   repair round 1, before:  worst slack max 0.42, min -0.28
   repair round 1, after:   worst slack max 0.25, min -0.67   (730 nets routed again)
   repair round 2, before:  worst slack max -0.61, min 0.03   (on sign-off's extraction of round 1)
   repair round 2, after:   worst slack max 1.46, min -0.67   (161 nets routed again)

Not run
-------

The top's sign-off, the own checks (four-state reset, flat timing, targets, scan shift) on the new layouts, the views and the top's ``--release`` run. Release 1.2 (607b5be) remains the last signed-off top.

Both levels were later built again from an empty build folder and signed off (``runs/2026-12-23-release-1.3-signoff.rst``).
