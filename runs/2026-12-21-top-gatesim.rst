Top gate-level simulation from a random start
=============================================

The first routed top (``runs/2026-12-20-top-signoff.rst``) failed sign-off's gatesim check from its first random start (``seed1``) in every test. The final netlist is simulated with the lanes' RTL in place of their black boxes, and a lane assertion fired in the first clock period:

.. code-block:: text

   [9000] %Error: dbf_az_butterfly.sv:140: Assertion failed in dbf_tb.dut.u_u_lane1.u_beamformer.u_az_fft.u_stage2.head_ready: butterfly half met an empty delay line

The synthesised netlist passed from the same start, and the final one from the other two random starts and from all ones.

Diagnosis
---------

The failing and a passing case were run again by hand from sign-off's command lines, with a waveform dump and a print of every reset net at time zero. The table gives the values that the first clock edge (8.68 ns, printed as ``[9000]``) samples, and after it.

.. list-table::
   :header-rows: 1

   * - Final netlist, ``seed1``
     - 0 ns
     - 8.68 ns
     - 69.44 ns
     - 78.12 ns
     - 95.48 ns
   * - bench ``rst_n``, ``scan_mode``, ``scan_en``
     - 0, 0, 0
     - 0, 0, 0
     - 1, 0, 0
     - 1, 0, 0
     - 1, 0, 0
   * - top synchronizer ``u_reset_clk`` stage, released
     - 0, 0
     - 0, 0
     - 1, 0
     - 1, 1
     - 1, 1
   * - lanes' ``rst_n`` pin (net ``n_so6581``)
     - 0
     - 0
     - 0
     - 1
     - 1
   * - lane 1 synchronizer stage, released (its reset)
     - **1, 1**
     - 0, 0
     - 0, 0
     - 0, 0
     - 1, 1
   * - ``u_stage2`` advance, in_valid, count, line_valid
     - 1, 1, 1110, 0010
     - all 0
     - all 0
     - all 0
     - all 0

Lane 1's reset synchronizer started at 1 (released) from the random start. Its reset pin was low from time zero, but the net's own start value was also 0, so the simulator saw no falling edge, and the RTL's ``negedge rst_n`` never ran. The lane's registers were reset only by the first clock edge, and the assertion sampled their random state at that same edge, with the lane's reset high. The top's synchronizer and its scan bypass are the same in the synthesised and the final netlist, and every register sees the clock at the same time, so no timing or netlist fault is involved. Forty random starts of one test failed 6 times on the final netlist and 10 times on the synthesised one, every time at the first edge, so ``seed1`` is only where the draws fell.

In silicon the synchronizer's flip-flops clear on the level of their reset pin, so a real power-up with the reset held low does not see this. The fault is in how the bench powers up: a register that starts from a random value is reset only by a falling edge on its reset net, and a net that starts low never falls.

Fix
---

The bench (``tb/dbf_tb.sv``) now starts with both resets high and the synchronizers bypassed (``scan_mode`` = 1), drops the resets after 1 ns and leaves scan mode 1 ns later, before the first clock edge. Every reset net then falls once after time zero. No assertion and no test changed, and the tests of each reset alone and of an access in the first cycle after each reset are as before.

The four-state reset check (``make check-reset-x``) let the clocks run four edges with the resets high before asserting them, and the immediate assertion in ``dbf_reader`` fired under Icarus on the unknown state. Its benches now assert the resets before the first clock edge, as a power-on reset does, and the check now fails when any RTL assertion fires; on the old benches it failed with ``assertion fired: ERROR: rtl/dbf_reader.sv:250``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``signoff run signoff/dbf.toml --only gatesim`` on the first routed top
     - 12 of 24 runs (every ``seed1`` run failed)
     - 24 of 24 (the pending row then had nothing under it and was removed)
   * - 40 random starts of ``counters``, final and synthesised netlists
     - 6 and 10 failures
     - 0 and 0
   * - ``make check-reset-x``
     - PASS, with ``dbf_reader.sv:250`` firing 8 times
     - PASS, no assertion fired

Not checked: Verilator's rule for the previous value of a net at time zero was read from its generated code, not from its documentation.
