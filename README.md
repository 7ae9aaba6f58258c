# Scheldt-DBF

Scheldt-DBF is the Doppler-division MIMO beamformer of an automotive imaging radar SoC, in IHP SG13G2 at 115.2 MHz. It takes the range-Doppler cube of three transmitters and sixteen receivers on a 128-bit AXI4-Stream, finds the empty Doppler sub-band of every cell, resolves the velocity, compensates the phase of the 48 virtual channels and returns a 16 by 4 azimuth-elevation power map for each range-Doppler cell on a 64-bit AXI4-Stream. The top level `dbf` holds the AXI4-Lite registers, the distributor, the merger and four identical hardened lanes `dbf_lane`, with 20 SRAMs in all.

![Routed top: four lanes in one column between the west spine (ingest, control) and the east spine (output)](doc/images/dbf_routed_small.png)

## Status

**Release 1.1** is signed off under the kit's cell Liberty, revision 0.1.4. Its flow, constraints, RTL and benches are those of commit c971f96 ("Lane: restructure the grouper's receiver sum and buffer every cube SRAM input in the strip before repair"); the commits since add the grouper's proof to CI, give the top's sign-off the kit's SRAM views (ba6f47c, with the top's sign-off repeated on the same databases) and change documents. Every figure below comes from one uninterrupted `make signoff` in a fresh clone of c971f96 with an empty build folder and the locked limits beside it, which ended with exit status 0 and every line PASS (`runs/2026-12-21-release-1.1-signoff.rst`). It ran from 23:08 to 01:25 (8,222 s, 2 h 17 min) on 15 cores that it shared until about 01:05 with a rebuild of release 1.0 at lower priority. A second `make signoff` of commit 7c0ee7e on an otherwise idle machine reproduced the lane exactly (every sign-off figure; views after 83 minutes against 72 in the shared run); its top had not finished when these figures were written, so the whole run's time on an idle machine is not known. The sign-off command is `signoff` 1.6d.

- **`dbf_lane`: SIGNOFF PASS**, 29 checks passed (the lock check among them); `signoff run signoff/dbf_lane.toml --release` on the same databases: SIGNOFF PASS, 30 passed.
- **`dbf`: SIGNOFF PASS**, 30 checks passed, with the four lanes by that run's views; `signoff run signoff/dbf.toml --release`: SIGNOFF PASS, 31 passed (its record check compared the figures with `runs/signoff.csv`). The top's sign-off and release run were repeated on the same databases once `signoff/dbf.toml` gave the top the kit's SRAM views too (commit ba6f47c): SIGNOFF PASS with 30 and, at `--release`, 31 passed, every figure the same.
- **Own checks: PASS**: four-state reset, flat timing (every port of all four lanes, slow and fast, func and shift; whole design setup +0.063 ns, hold +0.052 ns fast), targets, and scan shift (lane 8 chains of 599 to 600, top 8 chains of 2,792 to 2,797 through all four lanes). `make views` wrote every view of both levels from revision 0.1.4 (`views: PASS`).
- **Cell Liberty:** sign-off, synthesis, every flow step, the repair rounds, the views and the own checks read the kit's files (`$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`), named once in `signoff/cells.toml`. The SRAM views come from the kit at both levels (the top's sign-off read the platform's copies until ba6f47c; no top path passes an SRAM). Release 1.0's layouts missed setup under 0.1.4 by 0.202 ns in the lane and 0.075 ns at the top (`runs/2026-12-21-liberty-0.1.4.rst`). Release 1.1's layouts timed with the platform's copy (0.1.3) pass too: lane setup +0.505 ns and hold +0.094 ns, top +0.170 ns and +0.119 ns, flat +0.170 ns and +0.094 ns, all in sign-off's timing group or flat timing (`runs/2026-12-21-release-1.1-signoff.rst`).
- **What changed for 1.1:** the grouper's receiver sum, the lane's worst path in every earlier run, restarts on a flag decoded one stage early, adds its upper bits for both carries and selects, and compares in three 7-bit groups; the result and every cycle are unchanged, proved by k-induction against release 1.0's form (`make check-grouper`). Each of the 304 cube SRAM inputs gets its own buffer in the strip after global placement, so that the worst cube SRAM input slew fell from 0.588 to 0.113 ns (limit 0.595 ns). The change was reviewed against the requirements alone (`doc/design_review.rst`, V1 to V6, all fixed before the run).
- **Release 1.0** is commit 0198746 ("Release 1.0"), signed off on the platform's copy of the cell Liberty (revision 0.1.3): both levels SIGNOFF PASS at `--release` on the databases of an uninterrupted `make signoff` of 50bf00d (`runs/2026-12-21-clean-signoff.rst`). To rebuild it, check out 0198746 in a fresh clone with the locked limits beside it and run `make signoff`, then `signoff run signoff/dbf_lane.toml --release` and `signoff run signoff/dbf.toml --release`.
- DRC ran the kit's main deck at both levels; its extra rules were left out, as `signoff` does at a release over 10,000 cells.
- **RTL freeze:** the outline is fixed at 3,807.84 × 2,986.20 µm (lanes 3,327.36 × 706.86 µm), as the locked limits hold it. The RTL changed for 1.1 in the grouper alone (one register more a lane, 4,794 flip-flops).

## Targets and results

"Sign-off" figures are `signoff`'s own; "own" figures come from the project's scripts (`make own-checks`). Every figure comes from the uninterrupted `make signoff` of c971f96 under revision 0.1.4, `2026-12-21-release-1.1-signoff`: the sign-off figures from its two sign-off runs, the own figures from its own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane | ≥ 0 ns at the slow corner (0.25 ns uncertainty, 5% OCV) | +0.192 ns (compensator multiply), sign-off | `runs/2026-12-21-release-1.1-signoff.rst` |
| Hold, lane | ≥ 0 ns at every corner | +0.051 ns fast, +0.265 ns slow, sign-off | `runs/2026-12-21-release-1.1-signoff.rst` |
| Setup, top | ≥ 0 ns | +0.063 ns at the slow corner (merger slot logic), sign-off (lanes by their views) | `runs/2026-12-21-release-1.1-signoff.rst` |
| Hold, top | ≥ 0 ns | +0.061 ns fast, +0.384 ns slow, sign-off | `runs/2026-12-21-release-1.1-signoff.rst` |
| Clock skew across levels | ≤ 300 ps between the mean arrivals of top and lane registers | 33 ps slow, 33 ps fast, own | `runs/2026-12-21-release-1.1-signoff.rst` |
| Flat timing, every lane port | budgets of `doc/spec.rst` | every port of all four lanes meets setup and hold, slow and fast, func and shift, own | `runs/2026-12-21-release-1.1-signoff.rst`, `doc/generated/flat_timing.rst` |
| Flat timing, whole design | ≥ 0 ns | setup +0.063 ns slow; hold +0.267 ns slow, +0.052 ns fast, own | `runs/2026-12-21-release-1.1-signoff.rst` |
| SRAM read paths and SRAM input hold (review R6) | ≥ 0 ns | read +0.880 ns slow, input hold +0.085 ns fast, flat, own | `runs/2026-12-21-release-1.1-signoff.rst` |
| SRAM input slew | ≤ 0.595 ns at the slow corner (the SRAMs' Liberty) | 0.381 ns, corner-turn SRAM, sign-off; cube SRAMs 0.113 ns, own | `runs/2026-12-21-release-1.1-signoff.rst` |
| Clock offset `clk_csr` to `clk` | ≤ 50 ps between the mean arrivals of their port registers | −4 ps slow, −17 ps typical, −1 ps fast, sign-off's figures, own check | `runs/2026-12-21-release-1.1-signoff.rst` |
| Clock slew | ≤ 150 ps at the typical corner | lane 97.1 ps, top 77.5 ps, sign-off | `runs/2026-12-21-release-1.1-signoff.rst` |
| Range bin interval | ≤ 512 cycles | 512 | bench `workload` |
| Cube port to SRAM write | ≤ 5 cycles | 5 (RTL assertions, and own check on the netlists) | bench, `make check-targets` |
| Lane output register to `pc_tdata` | ≤ 5 cycles | 2 with the sink ready (RTL assertion, and own check) | bench, `make check-targets` |
| Lane utilization at start | 56% | 56.0% at floorplan, 64.0% routed | `runs/2026-12-21-release-1.1-signoff.rst` |
| Channels between lanes | ≤ 40 µm | 37.80 µm | `make check-targets` |
| Die | rectangle, aspect 1.0 to 1.3, fixed at RTL freeze | 3,807.84 × 2,986.20 µm, 1.275; sign-off's die area goal passes at both levels | `runs/2026-12-21-release-1.1-signoff.rst` |
| Pin sides | cube south, pc north, the rest west | as required | `make check-targets` |
| DRC and LVS | no marker, clean | 0 markers (main deck) and LVS clean at both levels | `runs/2026-12-21-release-1.1-signoff.rst` |
| Static IR drop | ≤ 3% (lane 2.0%, top 1.0%) | lane 0.052%, top 0.069%, sum 0.121% | `runs/2026-12-21-release-1.1-signoff.rst`, `make check-targets` |
| Power | (reported) | 221.22 mW in all, each lane 48.79 mW, typical corner, workload run | `runs/2026-12-21-release-1.1-signoff.rst` |
| Scan | 8 chains a level, every flip-flop on a chain | lane 8 × 599 to 600 (4,794 of 4,794), top 8 chains of 2,792 to 2,797 through all four lanes (22,346 of 22,346), shifted in simulation | `make check-scan` |
| Lane size | 20,000 cells planned | 35,364 logic cells | `runs/2026-12-21-release-1.1-signoff.rst` |
| Top size | 12,000 cells planned | 6,584 logic cells | `runs/2026-12-21-release-1.1-signoff.rst` |
| Bench coverage | 90% lines and branches | lane 99.6% and 99.3%, top 99.9% and 99.6% | `runs/2026-12-21-release-1.1-signoff.rst` |
| Mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | `runs/2026-12-21-release-1.1-signoff.rst` |

## Using it

You need the installed tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `/opt/orfs/flow` with OpenROAD and Yosys, the IHP SG13G2 kit at `/opt/pdk`, Verilator 5, Icarus Verilog and Python 3.11. Make `build/` a link to a folder with room (about 20 GB) before the long runs. Every flow stage is redone when the content of its inputs changes, not their dates.

The test command of continuous integration is `.ci/run`, which runs `make ci`: the model's tests, lock, design, bench, coverage and mutants with `signoff`, and both levels through global placement with their floorplan, scan and early sign-off checks. The function checks run beside the flow, and the lane's own floorplan, scan and early checks run beside the top's flow, which needs only the placed lane's views. The two global placements, which cannot overlap, are most of its time: 11 minutes for the lane and 8 for the top at 4 threads, measured in a fresh clone of this change on a machine that ran the sign-off flow at the same time. It also proves the grouper against its release 1.0 form and refuses a broken copy (`make check-grouper`, `make check-grouper-case`, a few seconds each). `.ci/run` passed in a fresh clone of release 1.0 with an empty HOME, on an otherwise idle machine, in 24.7 minutes (1,484 s; aim 20). On release 1.1 it passed in fresh clones with an empty HOME: at commit 94157db in 880 s at low priority beside the release runs, and at commit 9a8be91 in 749 s (12.5 minutes), on an idle machine for its first nine minutes and beside a top sign-off run after that. Views of the lane written from its floorplan would let the top start at once, but the top's timing-driven placement stopped on them (RSZ-2008), so CI keeps the placed lane's views.

| Command | What it does |
|---|---|
| `make signoff` | every level from its sources: the lane to GDS with three repair rounds and its views, then its sign-off beside the top's flow on those views, the top's sign-off, the own checks and the hand-off views, ending with one line for each; threads pinned (flow 8, lane sign-off 6, top sign-off 12); 2 h 17 min on 15 cores shared for most of that time with another flow (`runs/2026-12-21-release-1.1-signoff.rst`), and seven hours for release 1.0 on a busier machine |
| `make layouts` | both levels to GDS without sign-off |
| `make views` | the hand-off views of both levels in `build/views` (`doc/integration.rst`) |
| `make own-checks`, `make own-checks-cases` | the own checks (four-state reset, flat timing, targets, scan shift), and each on a bad input, which it must refuse |
| `make budgets`, `make check-budgets` | the lane port budget table from `constraints/dbf_lane.sdc`, and its check |
| `make check-function` | lock, design, bench, coverage and mutants with `signoff` |
| `make check-grouper`, `make check-grouper-case` | the grouper proved equal to its release 1.0 form by k-induction, and a broken copy refused |
| `make lane-place`, `make top-place`, `make lane-check`, `make top-check`, `make lane-early`, `make top-early` | each level through placement, its floorplan and scan targets, and `signoff run --early` |
| `make model-test`, `make cases` | the reference model's tests, and the testbench's cases from the model |

## Surviving mutants

No test catches these mutants of the release 1.1 sign-off runs. Top 27 can be seen at the ports with data that the bench does not hold, and stays as a listed miss; none of the others can be seen at the ports in a mode that the specification allows. The design was not changed to remove any of them.

| Level, mutant | Change | Why no test catches it |
|---|---|---|
| lane 15 | `rtl/dbf_reset_sync.sv:25`, `scan_mode` inverted in the reset synchronizer's bypass | In functional mode lane 0 leaves reset two edges early, while the top's registers on the same reset still hold every lane strobe low; in scan mode the change is seen only through the scan chains, which the RTL does not have. |
| lane 95 | `rtl/dbf_compensator.sv:99`, `advance` stuck at 1 for the Doppler label | Equivalent at the ports: the beamformer reads the label only at a cell's point 0, and the points behind it always belong to the same cell. |
| top 13 | `rtl/dbf_reset_sync.sv:14`, lane 0's synchronizer stage never reset | Lane 0 leaves reset one edge early, in which no lane strobe rises; scan mode bypasses the register. |
| top 27 | `rtl/dbf_grouper.sv:188`, lane 2's upper sum bit 8 (sum bit 19) stuck at 1 when the lower part gives no carry | The first receiver of every sum adds to 0 with no carry, so every sub-band's sum gains 2^19 unless it already holds bit 19, and the smallest sum stays the smallest unless two sub-bands of a cell lie on either side of 2^19 less than 2^19 apart. The bench's cells have all four sums below 2^19, or, in its full-scale cells, only the empty sub-band below it and far from the others. A cell with two loud sub-bands near 2^19 would show it. The testbench is locked for this release, so no case was added: a listed miss. |
| top 90 | `rtl/dbf_lane_output.sv:37`, lane 0's output `slot` never reset | Equivalent at the ports: the register copies `out_slot` on every edge and counts only with a queue level that reset holds at 0. |
| top 102 | `rtl/dbf_reader.sv:93`, lane 3's reader `slot` never reset | Equivalent at the ports: the edge that starts the reader also loads the counter, and while idle it reaches only invalid points, whose samples are 0. |

## Open items

- **The top's merger class has thin setup margin and was not restructured.** Under 0.1.4 release 1.0's top failed on `u_merger.g_fifo[3].u_fifo.count` to `u_merger.pc_tdata` (−0.075 ns), and release 1.1's worst path is of the same family, `u_merger.frame_cycle[0]` to `g_spine[3].u_east.out_slot`, at +0.063 ns. Its logic is short, but six hold delay cells (`sg13g2_dlygate4sd3_1`, 3.96 ns in all at the slow corner) sit on it, and the east spine's register is clocked 0.22 ns after the merger's through a long clock wire. On the final layout at the fast corner every hold path through those six cells has 0.46 to 1.29 ns of slack, and of the top's 2,351 delay cells 675 sit where the worst hold slack is 0.6 ns or more and none where it is below 0.1 ns (an OpenROAD session on sign-off's fast SPEF, with the lanes' fast views). Why hold repair put them there was not traced; the tree step repaired hold on placement estimates and on clock chains that the repair rounds trimmed afterwards. Taking surplus delay cells off after routing would be the fix at the cause; it was not tried in this release (`runs/2026-12-21-release-1.1-signoff.rst`).
- **The compensator's multiply leads the lane:** `u_compensator.sample_q` to `product_qc_7` read −0.15 ns on the flow's global-route estimate and +0.192 ns at sign-off, after the repair rounds. It is a 16 × 16 multiply in one stage; it was not restructured.
- **Hold at the fast corner** is +0.051 ns in the lane and +0.061 ns at the top, with 2,701 and 2,114 hold delay cells after the tree steps (release 1.0: 1,900 and 1,770). Under 0.1.4 release 1.0's layouts fell to +0.007 and +0.006 ns (`runs/2026-12-21-liberty-0.1.4.rst`).
- **Output load budget for hold:** the lane's outputs are loaded with 0.5 pF for minimum delays too, so the lane's output hold budget is judged at a later switching time than a short top wire gives (review finding C8); flat timing judges the real wires.
- **No shared clock path across levels:** the lanes' branch and the top's registers share no clock path (review finding C5), so the derates get no reconvergence credit on the crossings; the hold repair pays for it, and the top's scripted change keeps 0.10 ns more hold room at every lane input for it.
- The spines are 220 and 260 µm wide against the plan's 150 and 100, and the die aspect is 1.275 against a limit of 1.3. Review findings W2 to W5 (spine widths, the merger's multiplexer at the north end, a shared ingest bus) stay open: the outline is fixed at RTL freeze, and the top meets timing without them.
- The lane is 1.8 times the planned 20,000 cells; no function was cut or added to move it.
- **Surviving mutant top 27** (grouper sum bit 19) needs a bench case that the locked testbench does not hold (Surviving mutants).
- The first repair round at each level sizes the buffers that it adds on wire-load models (EST-0027); later rounds size them on sign-off's extraction.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the schedule, clocks and clock trees, floorplan and budgets, and the generated lane port budgets and flat timing tables.
- `doc/interface.rst`: ports, streams, registers and resets, as seen from outside.
- `doc/integration.rst`: how to place and time `dbf` in the chip, its views, clocks, resets, scan, power and what was not checked.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something; `runs/signoff.csv` holds the figures of the recorded sign-off runs.
