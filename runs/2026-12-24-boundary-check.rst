The distributor's look-ahead at a range-bin boundary, under test
================================================================

The distributor registers ``cube_tready``, so when it accepts the last beat of a range bin it must already judge the lane that the next range bin goes to (``rtl/dbf_distributor.sv``, ``room_next``). A copy of the RTL that judged the lane before the current one instead (line 194, ``pointer_next - 2'd1`` in place of ``pointer_next + 2'd1``) passed every test of continuous integration at 9c1044f. Such a look-ahead stalls the source for one cycle wherever the lane before the current one is full and the next lane has a free half, and would accept a beat into a full lane in the opposite case. The first is what happens after a sink stall; the second needs a lane that frees its halves before the lane dealt a range bin earlier, which the four identical lanes do not produce in any run of the bench.

The test added
--------------

``doc/interface.rst`` (Cube stream) now states the boundary rule both ways: while ``CONTROL.ENABLE`` stays 1, ``cube_tready`` is high at a boundary whenever the lane of the next range bin has a free half, so the first eight range bins after ``rst_n`` pass their boundaries without an idle cycle whatever ``pc_tready`` does. The bench (``tb/dbf_tb.sv``, commit 955d8c3) fails a run that sees ``cube_tready`` low when beat 0 of one of those range bins is presented, in every run that sets ``CONTROL.ENABLE`` once and starts with whole range bins. A copy of the bench that printed each armed boundary (not committed) showed all seven boundaries checked in ``workload``, both ``traffic`` runs and round 0 of ``lanes``, one or two in ``framing``, ``reset_clk``, ``reset_clk_idle``, ``reset_csr`` and ``reset_both`` before their first faulty segment or reset, and none in ``registers`` and ``counters``. The free halves are known at the ports there without looking inside: each lane has two after ``rst_n`` and takes at most two of those eight range bins. In ``lanes`` the sink stall from 1,500 cycles after the first beat keeps lanes 0 and 1 full when range bins 5 and 6 end, while lanes 2 and 3, which take range bins 6 and 7, hold one half each.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time (UTC)
     - Verdict
   * - ``signoff run signoff/dbf.toml --only design,bench -j 4`` on a copy of the checkout with the fault at line 194
     - 955d8c3's bench and documents, RTL changed in the copy
     - 14:50
     - bench FAIL: ``lanes`` fails, the other 15 runs pass
   * - the same on the checkout
     - 955d8c3's files
     - 14:50
     - bench PASS, 16 of 16
   * - ``signoff run signoff/dbf.toml -j 4 --only lock,design,bench,coverage,mutants``
     - 955d8c3's files
     - 14:51 to 15:01
     - PASS; survivors 13, 27, 90 and 104 as in release 1.3
   * - ``make layouts`` from an empty build folder (the machine had been replaced), then ``make signoff`` on it
     - 955d8c3
     - 14:36 to 17:46, then 17:46 to 18:22
     - both levels SIGNOFF PASS, every own check and the views PASS
   * - ``signoff run --release``, both levels, on those layouts (top ``-j 8``, lane ``-j 6``, side by side)
     - 955d8c3
     - 18:24 to 18:40
     - SIGNOFF PASS at both levels (top 31 passed, lane 30)

The faulty copy's ``lanes`` run, from its log:

.. code-block:: text

   cycle 10682: range bin accepted from segment 6 (cube 5)
   ERROR cycle 11193: cube_tready low before range bin 6 after rst_n, with a free half in lane 2
   cycle 11195: range bin accepted from segment 7 (cube 6)
   ERROR cycle 11706: cube_tready low before range bin 7 after rst_n, with a free half in lane 3
   cycle 11708: range bin accepted from segment 8 (cube 7)

Range bins 6 and 7 arrive one cycle late, 513 cycles after the one before; with the checkout's RTL they follow at 512. The same bench on copies that judged the current lane (``pointer_next``) or the lane two ahead (``pointer_next + 2'd2``) at line 194 failed too: the first in ``lanes``, ``workload``, ``traffic`` seed 2 and both ``framing`` runs, the second in ``lanes`` at range bin 7 (19:05, same command).

The layouts took longer than release 1.3's (3 h 10 min against 2 h 30 min to the end of the top's flow) because the mutant run above shared the machine for the first 25 minutes. Every flow stage's content is that of release 1.3, and every figure of both sign-off runs is release 1.3's to the last digit: ``make signoff`` recorded the same ``runs/signoff.csv``, and flat timing wrote the same tables (only the commit in their header changed).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup (ns)
     - Hold, fast (ns)
     - Cell area (µm²)
     - Power (mW)
     - Mutants
   * - ``dbf_lane``
     - SIGNOFF PASS, 29 passed
     - +0.235
     - +0.043
     - 754,072
     - 45.89
     - survivors 15 and 95
   * - ``dbf``
     - SIGNOFF PASS, 30 passed
     - +0.532
     - +0.053
     - 374,180
     - 205.20
     - survivors 13, 27, 90 and 104

Sign-off's own draw of mutants does not hold the fault at line 194, so its mutant figures do not move with the new check.
