# Scheldt-DBF

Scheldt-DBF is the Doppler-division MIMO beamformer of an automotive imaging radar SoC, in IHP SG13G2 at 115.2 MHz. It takes the range-Doppler cube of three transmitters and sixteen receivers on a 128-bit AXI4-Stream, finds the empty Doppler sub-band of every cell, resolves the velocity, compensates the phase of the 48 virtual channels and returns a 16 by 4 azimuth-elevation power map for each range-Doppler cell on a 64-bit AXI4-Stream. The top level `dbf` holds the AXI4-Lite registers, the distributor, the merger and four identical hardened lanes `dbf_lane`, with 20 SRAMs in all.

![Routed top: four lanes in one column between the west spine (ingest, control) and the east spine (output)](doc/images/dbf_routed_small.png)

## Status

**Release 1.3** is commit 35456b8, and this checkout is release 1.3 with one more bench check (955d8c3): `cube_tready` must be high when beat 0 of each of the first eight range bins after `rst_n` is presented, since each finds a free half in its lane (`doc/interface.rst`, Cube stream). It catches a distributor that looks ahead at the wrong lane (Faults outside sign-off's draw). No RTL, constraint or flow changed. Both levels were built again from an empty build folder at 955d8c3 and signed off with the new bench; every figure of sign-off and the own checks below is release 1.3's to the last digit (`runs/2026-12-24-boundary-check.rst`). The `scan_en` shift-mode figures and the strict antenna deck, both run by hand, were not run again.

Release 1.3 mends the register bridge: an access that the port took before the `clk_csr` half saw `rst_n`, and that the `clk` half had not carried out, is answered SLVERR with no effect, and each half flips its toggle an edge after the registers that go with it load, so that a reset in an edge's setup window cannot publish them half-loaded (`doc/spec.rst`, Bridge handshake). Sign-off's shift mode leaves `scan_en` free at the 40 ns clock, so its change between shift and capture is timed at both levels. A last stage on the routed top (`antenna`) puts antenna diodes at the lanes' edges again after the repair rounds. Both levels were built from an empty build folder, the top's last stage in a second step in the same folder (`runs/2026-12-23-release-1.3-signoff.rst`).

- **`dbf_lane`: SIGNOFF PASS**, 29 checks passed; `--release`: SIGNOFF PASS, 30 passed. Its RTL and flow-mode constraints are those of release 1.2, and so are its layout figures: setup +0.235 ns, hold +0.043 ns at the fast corner, cell area 754,072 µm², 758 delay cells. Power over the workload run reads 45.89 mW (48.43 mW before), because that run is longer: every access through the mended bridge takes one more cycle of each clock.
- **`dbf`: SIGNOFF PASS**, 30 checks passed, with the four lanes by their views: setup +0.532 ns at the slow corner, hold +0.053 ns at the fast corner, cell area 374,180 µm², power 205.20 mW in all; `--release`: SIGNOFF PASS, 31 passed.
- **`scan_en` in shift mode**: lane setup +10.48 ns and hold +0.14 ns, top setup +25.52 ns and hold +0.08 ns, from sign-off's shift-mode timing sessions.
- **Antenna diodes at the lanes' edges**: a stricter copy of the kit's antenna deck, which credits only diodes, found three gates above a ratio of 220 on the top before the `antenna` stage (up to 362.9) and none after it (highest 218.2, an SRAM input inside the lane; highest top gate 204.3). Sign-off's antenna check passes both layouts. The strict deck is run by hand, not by `make`.
- **Own checks: PASS**: four-state reset, the bridge's registers without reset and their proof, flat timing (every port of all four lanes, slow and fast, func and shift; whole design setup +0.235 ns, hold +0.015 ns fast), targets, and scan shift (lane 4,794 of 4,794 flip-flops, top 22,350 of 22,350). `make views` wrote every view of both levels.
- **Release 1.2** is commit 607b5be, with the previous bridge and `scan_en` held at 1 in shift mode, signed off from one uninterrupted `make signoff` in a fresh clone (`runs/2026-12-22-release-1.2-final-signoff.rst`). To rebuild it, check out 607b5be in a fresh clone with the locked limits beside it and run `make signoff`, then `signoff run signoff/dbf_lane.toml --release` and `signoff run signoff/dbf.toml --release`. Release 1.1 is commit e3d1cd2 (`runs/2026-12-21-release-1.1-signoff.rst`) and release 1.0 commit 0198746 (`runs/2026-12-21-clean-signoff.rst`), rebuilt the same way.
- **Power recovery** by sizing was written and tried on the lane (−0.115 mW, 0.24%) but is not in the flow. The larger lever, the clock trees' delay chains of `sg13g2_buf_16`, was measured and not changed (`runs/2026-12-22-power-recovery.rst`, Open items).
- DRC runs the kit's main deck at both levels; its extra rules are left out, as `signoff` does at a release over 10,000 cells. The sign-off command is `signoff` 1.6d.
- **RTL freeze:** the outline is fixed at 3,807.84 × 2,986.20 µm (lanes 3,327.36 × 706.86 µm), as the locked limits hold it. The lane's RTL has not changed since release 1.1 (4,794 flip-flops a lane); the top's register bridge changed in release 1.3.

## Targets and results

"Sign-off" figures are `signoff`'s own; "own" figures come from the project's scripts (`make own-checks`). Every figure comes from release 1.3's run, `2026-12-23-release-1.3-signoff`: the lane from its `make signoff` of af343b6, the top from its `antenna` layout of 38db6c6 (the same figures as b39a027's), whose flow is this checkout's. Run `2026-12-24-boundary-check` rebuilt both levels at 955d8c3, with this checkout's bench, and gave every sign-off and own-check figure again; the hand-run `scan_en` and strict antenna figures were not repeated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane | ≥ 0 ns at the slow corner (0.25 ns uncertainty, 5% OCV) | +0.235 ns (compensator multiply), sign-off | `runs/2026-12-23-release-1.3-signoff.rst` |
| Hold, lane | ≥ 0 ns at every corner | +0.043 ns fast, +0.279 ns slow, sign-off | `runs/2026-12-23-release-1.3-signoff.rst` |
| Setup, top | ≥ 0 ns | +0.532 ns at the slow corner (`u_merger.frame_cycle[0]` to `u_merger.pc_tdata[49]`), sign-off (lanes by their views) | `runs/2026-12-23-release-1.3-signoff.rst` |
| Hold, top | ≥ 0 ns | +0.053 ns fast, +0.240 ns slow, sign-off | `runs/2026-12-23-release-1.3-signoff.rst` |
| `scan_en` in shift mode | ≥ 0 ns | lane +10.48 ns setup, +0.14 ns hold; top +25.52 ns setup, +0.08 ns hold; sign-off's shift-mode sessions | `runs/2026-12-23-release-1.3-signoff.rst` |
| Clock skew across levels | ≤ 300 ps between the mean arrivals of top and lane registers | 25 ps slow, 19 ps fast, own | `runs/2026-12-23-release-1.3-signoff.rst` |
| Flat timing, every lane port | budgets of `doc/spec.rst` | every port of all four lanes meets setup and hold, slow and fast, func and shift, own | `runs/2026-12-23-release-1.3-signoff.rst`, `doc/generated/flat_timing.rst` |
| Flat timing, whole design | ≥ 0 ns | setup +0.235 ns slow; hold +0.190 ns slow, +0.015 ns fast, own | `runs/2026-12-23-release-1.3-signoff.rst` |
| SRAM read paths and SRAM input hold (review R6) | ≥ 0 ns | read +2.670 ns slow, input hold +0.375 ns fast, flat, own | `runs/2026-12-23-release-1.3-signoff.rst` |
| SRAM input slew | ≤ 0.595 ns at the slow corner (the SRAMs' Liberty) | 0.419 ns, corner-turn SRAM `A_DIN[0]`, sign-off | `runs/2026-12-23-release-1.3-signoff.rst` |
| Clock offset `clk_csr` to `clk` | ≤ 50 ps between the mean arrivals of their port registers | −13 ps slow, −31 ps typical, −21 ps fast, own | `runs/2026-12-23-release-1.3-signoff.rst` |
| Port-register skew | ≤ 0.5 ns at the slow corner | lane 0.334 ns, top 0.196 ns, sign-off | `runs/2026-12-23-release-1.3-signoff.rst` |
| Clock slew | ≤ 150 ps at the typical corner | lane 96.6 ps, top 124.1 ps, sign-off | `runs/2026-12-23-release-1.3-signoff.rst` |
| Range bin interval | ≤ 512 cycles | 512 | bench `workload` |
| Cube port to SRAM write | ≤ 5 cycles | 5 (RTL assertions, and own check on the netlists) | bench, `make check-targets` |
| Lane output register to `pc_tdata` | ≤ 5 cycles | 2 with the sink ready (RTL assertion, and own check) | bench, `make check-targets` |
| Lane utilization at start | 56% | 56.0% at floorplan, 62.5% routed | `runs/2026-12-23-release-1.3-signoff.rst` |
| Channels between lanes | ≤ 40 µm | 37.80 µm | `make check-targets` |
| Die | rectangle, aspect 1.0 to 1.3, fixed at RTL freeze | 3,807.84 × 2,986.20 µm, 1.275; sign-off's die area goal passes at both levels | `runs/2026-12-23-release-1.3-signoff.rst` |
| Pin sides | cube south, pc north, the rest west | as required | `make check-targets` |
| DRC and LVS | no marker, clean | 0 markers (main deck) and LVS clean at both levels | `runs/2026-12-23-release-1.3-signoff.rst` |
| Antennas | kit's rules | sign-off passes at both levels; a stricter deck crediting only diodes finds no gate above 220 (highest 218.2), by hand | `runs/2026-12-23-release-1.3-signoff.rst` |
| Static IR drop | ≤ 3% (lane 2.0%, top 1.0%) | lane 0.073%, top 0.040%, sum 0.113% | `runs/2026-12-23-release-1.3-signoff.rst`, `make check-targets` |
| Power | (reported) | 205.20 mW in all, each lane 45.89 mW, typical corner, workload run | `runs/2026-12-23-release-1.3-signoff.rst` |
| Scan | 8 chains a level, every flip-flop on a chain | lane 4,794 of 4,794, top 22,350 of 22,350 through all four lanes, shifted in simulation | `make check-scan` |
| Lane size | 20,000 cells planned | 35,364 logic cells | `runs/2026-12-23-release-1.3-signoff.rst` |
| Top size | 12,000 cells planned | 6,574 logic cells | `runs/2026-12-23-release-1.3-signoff.rst` |
| Bench coverage | 90% lines and branches | lane 99.6% and 99.3%, top 99.9% and 99.6% | `runs/2026-12-23-release-1.3-signoff.rst` |
| Mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | `runs/2026-12-23-release-1.3-signoff.rst` |

### Aims of release 1.2

Release 1.1's figures come from c971f96 (`runs/2026-12-21-release-1.1-signoff.rst`); the hold cells of both releases were counted by `make hold-cells` (`runs/2026-12-22-hold-cells-1.1.rst`, `runs/2026-12-22-release-1.2-final-signoff.rst`).

| Aim | Release 1.1 | Release 1.2 | Met |
|---|---|---|---|
| Hold delay cells, lane, at most 1,350 | 2,924 (2,911 delay cells, 13 buffers) | 763 (758, 5) | yes |
| Hold delay cells, top, at most 1,175 | 2,358 (2,351, 7) | 1,114 (1,111, 3) | yes |
| Top setup at least +0.15 ns | +0.063 ns | +0.356 ns (+0.077 ns without the `setup` stage) | yes |
| No cell of hold repair with over 0.3 ns of hold on a setup path within 0.3 ns | 18 | 0 (1 without the `setup` stage, `hold10242`) | yes |
| Lane setup no lower than +0.192 ns | +0.192 ns | +0.235 ns | yes |
| Power below release 1.1's | 221.22 mW, lane 48.79 mW | 218.59 mW (−2.63 mW), lane 48.43 mW (−0.36 mW) | yes |
| Cell area below release 1.1's | lane 789,351 µm², top 395,430 µm² | lane 754,072 µm² (−35,279), top 373,563 µm² (−21,867) | yes |
| Every other target unchanged | | every target above met | yes |

## Using it

You need the installed tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `/opt/orfs/flow` with OpenROAD and Yosys, the IHP SG13G2 kit at `/opt/pdk`, Verilator 5, Icarus Verilog and Python 3.11. Make `build/` a link to a folder with room (about 20 GB) before the long runs. Every flow stage is redone when the content of its inputs changes, not their dates.

The test command of continuous integration is `.ci/run`, which runs `make ci`: the model's tests, lock, design, bench, coverage and mutants with `signoff`, and both levels through global placement with their floorplan, scan and early sign-off checks. The function checks run beside the flow, and the lane's own floorplan, scan and early checks run beside the top's flow, which needs only the placed lane's views. The two global placements, which cannot overlap, are most of its time: 11 minutes for the lane and 8 for the top at 4 threads, measured in a fresh clone of this change on a machine that ran the sign-off flow at the same time. It also proves the grouper against its release 1.0 form and refuses a broken copy (`make check-grouper`, `make check-grouper-case`, a few seconds each), and runs the bridge's two checks and their bad inputs. `.ci/run` passed in a fresh clone of release 1.0 with an empty HOME, on an otherwise idle machine, in 24.7 minutes (1,484 s; aim 20). On release 1.1 it passed in fresh clones with an empty HOME: at commit 94157db in 880 s at low priority beside the release runs, and at commit 9a8be91 in 749 s (12.5 minutes), on an idle machine for its first nine minutes and beside a top sign-off run after that. For release 1.2 it passed in fresh clones with an empty HOME at commit 80e2a01 in 1,649 s, at a776017 in 1,503 s, at 8d1fd27 in 1,509 s and at e0d2bd9 in 867 s and at 8c905f8, whose flow is that of the release commit 607b5be, in 937 s, all at low priority beside other runs. For release 1.3 it passed in a fresh clone with an empty HOME at commit 35456b8 in 668 s, on an idle machine, and with the boundary check in the bench at commit 1075198 (whose files differ from this checkout's only in this sentence and a run record) in 993 s, on an otherwise idle machine. Views of the lane written from its floorplan would let the top start at once, but the top's timing-driven placement stopped on them (RSZ-2008), so CI keeps the placed lane's views.

| Command | What it does |
|---|---|
| `make signoff` | every level from its sources: the lane to GDS with three repair rounds and its views, then its sign-off beside the top's flow on those views, the top's sign-off, the own checks and the hand-off views, ending with one line for each; threads pinned (flow 8, lane sign-off 6, top sign-off 12); 2 h 17 min for release 1.1 on 15 cores shared with another flow (`runs/2026-12-21-release-1.1-signoff.rst`); release 1.2's clean run took 3 h 4 min, its lane 93 minutes to its views; release 1.3's took 2 h 30 min from an empty build folder on an idle machine, its lane 75 minutes |
| `make hold-cells [HOLD_ROOT=CHECKOUT]` | every hold delay cell of a signed-off build by endpoint class, with its slack at both corners, area and power, and the cells on near-critical setup paths |
| `make layouts` | both levels to GDS without sign-off |
| `make views` | the hand-off views of both levels in `build/views` (`doc/integration.rst`) |
| `make own-checks`, `make own-checks-cases` | the own checks (four-state reset, the bridge's registers without reset and their proof, flat timing, targets, scan shift), and each on a bad input, which it must refuse |
| `make check-bridge-reset`, `make check-bridge-publish` | every register without reset in the register bridge that samples a register of an asynchronous reset, against its listed reason (`scripts/bridge_reset.toml`); and the proof that neither half loads its request or response at the edge where its toggle flips (`tests/formal/bridge`) |
| `make budgets`, `make check-budgets` | the lane port budget table from `constraints/dbf_lane.sdc`, and its check |
| `make check-function` | lock, design, bench, coverage and mutants with `signoff` |
| `make check-grouper`, `make check-grouper-case` | the grouper proved equal to its release 1.0 form by k-induction, and a broken copy refused |
| `make lane-place`, `make top-place`, `make lane-check`, `make top-check`, `make lane-early`, `make top-early` | each level through placement, its floorplan and scan targets, and `signoff run --early` |
| `make model-test`, `make cases` | the reference model's tests, and the testbench's cases from the model |

## Surviving mutants

No test catches these mutants of release 1.3's sign-off run. Top 27 can be seen at the ports with data that the bench does not hold, and stays a listed miss; none of the others can be seen at the ports in a mode that the specification allows. Lane 17 (bit 6 of the comparison that sends a table write to the geometry table), which survived release 1.2's run, was proved equivalent by this run's mutant check with the same RTL and bench. The design was not changed to remove any of them.

| Level, mutant | Change | Why no test catches it |
|---|---|---|
| lane 15 | `rtl/dbf_reset_sync.sv:25`, `scan_mode` inverted in the reset synchronizer's bypass | In functional mode lane 0 leaves reset two edges early, while the top's registers on the same reset still hold every lane strobe low; in scan mode the change is seen only through the scan chains, which the RTL does not have. |
| lane 95 | `rtl/dbf_compensator.sv:99`, `advance` stuck at 1 for the Doppler label | Equivalent at the ports: the beamformer reads the label only at a cell's point 0, and the points behind it always belong to the same cell. |
| top 13 | `rtl/dbf_reset_sync.sv:14`, lane 0's synchronizer stage never reset | Lane 0 leaves reset one edge early, in which no lane strobe rises; scan mode bypasses the register. |
| top 27 | `rtl/dbf_grouper.sv:188`, lane 2's upper sum bit 8 (sum bit 19) stuck at 1 when the lower part gives no carry | The first receiver of every sum adds to 0 with no carry, so every sub-band's sum gains 2^19 unless it already holds bit 19, and the smallest sum stays the smallest unless two sub-bands of a cell lie on either side of 2^19 less than 2^19 apart. The bench's cells have all four sums below 2^19, or, in its full-scale cells, only the empty sub-band below it and far from the others. A cell with two loud sub-bands near 2^19 would show it. No case has been added for it: a listed miss. |
| top 90 | `rtl/dbf_lane_output.sv:37`, lane 0's output `slot` never reset | Equivalent at the ports: the register copies `out_slot` on every edge and counts only with a queue level that reset holds at 0. |
| top 104 | `rtl/dbf_reader.sv:93`, lane 3's reader `slot` never reset | Equivalent at the ports: the edge that starts the reader also loads the counter, and while idle it reaches only invalid points, whose samples are 0. |

## Faults outside sign-off's draw

One-line faults that are not in sign-off's draw of mutants, and the test that catches each. The design was not changed for them.

| Change | Test that catches it | Run |
|---|---|---|
| `rtl/dbf_distributor.sv:194`, `room_next` judged on lane `pointer_next - 1` in place of `pointer_next + 1` | bench, every run that sets `CONTROL.ENABLE` once: `cube_tready` high when beat 0 of each of the first eight range bins after `rst_n` is presented. The `lanes` run fails: its sink stall keeps lanes 0 and 1 full when range bins 5 and 6 end, so range bins 6 and 7 wait a cycle. | `runs/2026-12-24-boundary-check.rst` |

## Open items

- **The bridge's reset-window behaviour is shown by structure and proof, not by simulation:** RTL simulation cannot put a reset inside an edge's setup window. `make check-bridge-reset` lists the registers without reset that sample a reset register, with their reasons, and `make check-bridge-publish` proves that no request or response loads at the edge where its toggle flips; the argument that a reset in between cancels the flip is the spec's, not a check's. No bench run aims at an access taken at the very `clk_csr` edge at which that half sees `rst_n` (review finding B2); the review's own simulation showed it answered SLVERR.
- **The antenna stage's review findings A1 and A2 are open** (`doc/design_review.rst`): legalization moved 130 of its 421 diodes more than 10 µm from their pin or gate (up to 36.3 µm), and the stage judges distance, not the metal at which a diode joins its gate. The strict deck, run by hand, finds no gate above 220 on the result, but it is in neither sign-off nor the own checks. The lasting fix is antenna values on the lane abstract's pins, so that the top's own antenna check and repair see these gates.
- **The `setup` stage's limit (0.30 ns) is set in `flow/dbf/flow.mk`**, which no stage hashes, so changing it does not rerun the stage.
- **The `setup` stage's review findings T1 to T5 are open** (`doc/design_review.rst`): the repair inside the stage times moved loads on their driver's old extraction, the stage skips the output-wire guard of the hold recovery, its comment overstates what the round's last hold repair does, and its name match would take any cell named `hold*`. Sign-off of release 1.3's layout covers the result. The stage also judges hold-repair buffers that act as repeaters: `hold10242` drove a 551 µm wire, which its driver now carries.
- **Hold at the fast corner is thin in flat timing:** +0.015 ns (lanes alone +0.043 ns, top alone +0.053 ns). Release 1.2 had +0.018 ns and release 1.1 +0.052 ns flat.
- **Power recovery** by sizing was written and tried on the lane only: 0.115 mW a lane (`runs/2026-12-22-power-recovery.rst`), and is not in the flow. The power lies in the clock trees, whose buffers are all `sg13g2_buf_16`. In sign-off's instance power of the clean run (`runs/2026-12-22-release-1.2-clean-signoff.rst`), the tree builder's delay chains (`delaybuf_*`) take 4.96 mW at the top (230 stages) and 3.59 mW in each lane (159), 19.3 mW of the 218.61 mW in all, and the other tree buffers 8.67 mW at the top and 16.36 mW in each lane. In a timing session on the top's layout, the top's chains swapped to `sg13g2_buf_8` read about 2.2 mW less clock power at the default activity and moved the registers 0.13 ns later at the slow corner. No flow builds such chains yet; they change the insertion delays that balance the two levels and `clk_csr` against `clk`, so both levels and the balance would have to be built and signed off again.
- **The port-skew stage measures against all `clk` registers and sets its stages by a fixed delay** (review findings S1 to S5 in `doc/design_review.rst`); sign-off's own port-skew check (0.196 ns at the top) covers release 1.3. Its measure should follow sign-off's port registers and be repeated after each stage.
- **The hold recovery's own checks are partial** (review findings P2, P3, P13 and P14 in `doc/design_review.rst`): the merged nets of removed cells are judged by sign-off only, and the fanout and do-not-touch guards of 2a74c2e are not in the flow. Release 1.3's sign-off found no slew, capacitance or fanout miss.
- **The compensator's multiply leads the lane:** `u_compensator.sample_q` to `product_qc_7`, +0.235 ns at sign-off. It is a 16 × 16 multiply in one stage; it was not restructured.
- **No shared clock path across levels:** the lanes' branch and the top's registers share no clock path (review finding C5), so the derates get no reconvergence credit on the crossings; the hold repair pays for it, and the top's scripted change keeps 0.10 ns more hold room at every lane input for it.
- The spines are 220 and 260 µm wide against the plan's 150 and 100, and the die aspect is 1.275 against a limit of 1.3. Review findings W2 to W5 (spine widths, the merger's multiplexer at the north end, a shared ingest bus) stay open: the outline is fixed at RTL freeze, and the top meets timing without them.
- The lane is 1.8 times the planned 20,000 cells; no function was cut or added to move it.
- **The boundary rule's second half is checked at the first eight boundaries after `rst_n` only:** there the bench knows every lane's free halves from the ports. Later, a lane frees a half when it reads it for the last time (`in_free`, inside the block), so the bench does not judge whether `cube_tready` rose as soon as it could. A look-ahead at the wrong lane that accepted a beat into a full lane would need a lane that frees its halves before the lane dealt a range bin earlier, which no bench run produces.
- **Surviving mutant top 27** needs a bench case that the testbench does not hold yet (Surviving mutants).
- The first repair round at each level sizes the buffers that it adds on wire-load models (EST-0027); later rounds size them on sign-off's extraction.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the schedule, clocks and clock trees, floorplan and budgets, and the generated lane port budgets and flat timing tables.
- `doc/interface.rst`: ports, streams, registers and resets, as seen from outside.
- `doc/integration.rst`: how to place and time `dbf` in the chip, its views, clocks, resets, scan, power and what was not checked.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something; `runs/signoff.csv` holds the figures of the recorded sign-off runs.
