# Scheldt-DBF

Scheldt-DBF is the Doppler-division MIMO beamformer of an automotive imaging radar SoC, in IHP SG13G2 at 115.2 MHz. It takes the range-Doppler cube of three transmitters and sixteen receivers on a 128-bit AXI4-Stream, finds the empty Doppler sub-band of every cell, resolves the velocity, compensates the phase of the 48 virtual channels and returns a 16 by 4 azimuth-elevation power map for each range-Doppler cell on a 64-bit AXI4-Stream. The top level `dbf` holds the AXI4-Lite registers, the distributor, the merger and four identical hardened lanes `dbf_lane`, with 20 SRAMs in all.

![Routed top: four lanes in one column between the west spine (ingest, control) and the east spine (output)](doc/images/dbf_routed_small.png)

## Status

Both levels give SIGNOFF PASS from one uninterrupted `make signoff`, run untouched in a fresh clone of commit 50bf00d ("README: the CI run of this session") with an empty build folder and the locked limits beside it (`runs/2026-12-21-clean-signoff.rst`). It built both levels from synthesis to GDS, the top on the lane's views of the same run, with threads pinned (flow 8, lane sign-off 6, top sign-off 12), from 10:41 to 17:45, and ended with every line PASS and exit status 0. The flow, constraints, RTL and benches of this commit are those of 50bf00d; the commits since changed CI and documents only. The sign-off command is `signoff` 1.6d.

- **`dbf_lane`: SIGNOFF PASS**, 29 checks passed (the lock check among them), `signoff/pending` empty. Every flow count and every figure equals those of the first `make signoff` run (`runs/2026-12-21-lane-signoff.rst`): the flow repeats exactly at 8 threads.
- **`dbf`: SIGNOFF PASS**, 30 checks passed, with the four lanes by that run's views, `signoff/pending` empty.
- **Release 1.0** (tag `v1.0`, the commit "Release 1.0"): `signoff run signoff/dbf_lane.toml --release` and `signoff run signoff/dbf.toml --release` on the databases of that run both gave SIGNOFF PASS (lane 30 passed, top 31 passed; `runs/2026-12-21-clean-signoff.rst`). Its flow, constraints, RTL, benches and sign-off configuration are those of 50bf00d, from which every figure here comes; the commits between changed only the order of CI's targets and the documents, so `make signoff` in a fresh clone of the release runs the same flow; the lane has been seen to repeat exactly at 8 threads, the top has been built once from it.
- **Own checks: PASS**: four-state reset, flat timing (every port of all four lanes, slow and fast, func and shift; whole design setup +0.102 ns, hold +0.055 ns fast), targets, and scan shift (lane 8 chains of 599 to 600, top 8 chains of 2,792 to 2,796 through all four lanes). `make views` wrote every view of both levels (`views: PASS`).
- The first `make signoff` run (`runs/2026-12-21-lane-signoff.rst`, `runs/2026-12-21-top-signoff.rst`) was changed while it ran; its records stay as the history of the fixes.
- DRC ran the kit's main deck at both levels; its extra rules were left out, as `signoff` does at a release over 10,000 cells.
- **RTL freeze** stands since commit "Run the top's whole sign-off and the own checks on the routed layouts; declare RTL freeze"; the RTL has not changed since. The outline is fixed at 3,807.84 × 2,986.20 µm (lanes 3,327.36 × 706.86 µm), as the locked limits hold it.

## Targets and results

"Sign-off" figures are `signoff`'s own; "own" figures come from the project's scripts (`make own-checks`). Every figure comes from the uninterrupted `make signoff` run of commit 50bf00d, `2026-12-21-clean-signoff`: the sign-off figures from its two sign-off runs, the own figures from its own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane | ≥ 0 ns at the slow corner (0.25 ns uncertainty, 5% OCV) | +0.135 ns, sign-off | `runs/2026-12-21-clean-signoff.rst` |
| Hold, lane | ≥ 0 ns at every corner | +0.049 ns fast, +0.225 ns slow, sign-off | `runs/2026-12-21-clean-signoff.rst` |
| Setup, top | ≥ 0 ns | +0.134 ns at the slow corner, sign-off (lanes by their views) | `runs/2026-12-21-clean-signoff.rst` |
| Hold, top | ≥ 0 ns | +0.055 ns fast, +0.389 ns slow, sign-off | `runs/2026-12-21-clean-signoff.rst` |
| Clock skew across levels | ≤ 300 ps between the mean arrivals of top and lane registers | 83 ps slow, 34 ps fast (lanes late), own | `runs/2026-12-21-clean-signoff.rst` |
| Flat timing, every lane port | budgets of `doc/spec.rst` | every port of all four lanes meets setup and hold, slow and fast, func and shift, own | `runs/2026-12-21-clean-signoff.rst`, `doc/generated/flat_timing.rst` |
| Flat timing, whole design | ≥ 0 ns | setup +0.102 ns slow; hold +0.225 ns slow, +0.055 ns fast, own | `runs/2026-12-21-clean-signoff.rst` |
| SRAM read paths and SRAM input hold (review R6) | ≥ 0 ns | read +0.644 ns slow, input hold +0.072 ns fast, flat, own | `runs/2026-12-21-clean-signoff.rst` |
| Clock offset `clk_csr` to `clk` | ≤ 50 ps between the mean arrivals of their port registers | +9 ps slow, −17 ps typical, −10 ps fast, sign-off's figures, own check | `runs/2026-12-21-clean-signoff.rst` |
| Clock slew | ≤ 150 ps at the typical corner | lane 97.6 ps, top 78.1 ps, sign-off | `runs/2026-12-21-clean-signoff.rst` |
| Range bin interval | ≤ 512 cycles | 512 | bench `workload` |
| Cube port to SRAM write | ≤ 5 cycles | 5 (RTL assertions, and own check on the netlists) | bench, `make check-targets` |
| Lane output register to `pc_tdata` | ≤ 5 cycles | 2 with the sink ready (RTL assertion, and own check) | bench, `make check-targets` |
| Lane utilization at start | 56% | 56.0% at floorplan, 63.5% routed | `runs/2026-12-21-clean-signoff.rst` |
| Channels between lanes | ≤ 40 µm | 37.80 µm | `make check-targets` |
| Die | rectangle, aspect 1.0 to 1.3, fixed at RTL freeze | 3,807.84 × 2,986.20 µm, 1.275; sign-off's die area goal passes at both levels | `runs/2026-12-21-clean-signoff.rst` |
| Pin sides | cube south, pc north, the rest west | as required | `make check-targets` |
| DRC and LVS | no marker, clean | 0 markers (main deck) and LVS clean at both levels | `runs/2026-12-21-clean-signoff.rst` |
| Static IR drop | ≤ 3% (lane 2.0%, top 1.0%) | lane 0.054%, top 0.043%, sum 0.097% | `runs/2026-12-21-clean-signoff.rst`, `make check-targets` |
| Power | (reported) | 219.66 mW in all, each lane 48.48 mW, typical corner, workload run | `runs/2026-12-21-clean-signoff.rst` |
| Scan | 8 chains a level, every flip-flop on a chain | lane 8 × 599 to 600 (4,793 of 4,793), top 8 chains of 2,792 to 2,796 through all four lanes (22,342 of 22,342), shifted in simulation | `make check-scan` |
| Lane size | 20,000 cells planned | 35,489 logic cells | `runs/2026-12-21-clean-signoff.rst` |
| Top size | 12,000 cells planned | 6,584 logic cells | `runs/2026-12-21-clean-signoff.rst` |
| Bench coverage | 90% lines and branches | lane 99.6% and 99.3%, top 99.9% and 99.6% | `runs/2026-12-21-clean-signoff.rst` |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | `runs/2026-12-21-clean-signoff.rst` |

## Using it

You need the installed tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `/opt/orfs/flow` with OpenROAD and Yosys, the IHP SG13G2 kit at `/opt/pdk`, Verilator 5, Icarus Verilog and Python 3.11. Make `build/` a link to a folder with room (about 20 GB) before the long runs. Every flow stage is redone when the content of its inputs changes, not their dates.

The test command of continuous integration is `.ci/run`, which runs `make ci`: the model's tests, lock, design, bench, coverage and mutants with `signoff`, and both levels through global placement with their floorplan, scan and early sign-off checks. The function checks run beside the flow, and the lane's own floorplan, scan and early checks run beside the top's flow, which needs only the placed lane's views. The two global placements, which cannot overlap, are most of its time: 11 minutes for the lane and 8 for the top at 4 threads, measured in a fresh clone of this change on a machine that ran the sign-off flow at the same time. `.ci/run` passed in a fresh clone of the release commit ("Release 1.0") with an empty HOME, on an otherwise idle machine, in 24.7 minutes (1,484 s; aim 20); before the lane's checks ran beside the top it took 27.5 minutes. Views of the lane written from its floorplan would let the top start at once, but the top's timing-driven placement stopped on them (RSZ-2008), so CI keeps the placed lane's views.

| Command | What it does |
|---|---|
| `make signoff` | every level from its sources: the lane to GDS with three repair rounds and its views, then its sign-off beside the top's flow on those views, the top's sign-off, the own checks and the hand-off views, ending with one line for each; threads pinned (flow 8, lane sign-off 6, top sign-off 12), about seven hours on 15 cores (10:41 to 17:45 in `runs/2026-12-21-clean-signoff.rst`) |
| `make layouts` | both levels to GDS without sign-off |
| `make views` | the hand-off views of both levels in `build/views` (`doc/integration.rst`) |
| `make own-checks`, `make own-checks-cases` | the own checks (four-state reset, flat timing, targets, scan shift), and each on a bad input, which it must refuse |
| `make budgets`, `make check-budgets` | the lane port budget table from `constraints/dbf_lane.sdc`, and its check |
| `make check-function` | lock, design, bench, coverage and mutants with `signoff` |
| `make lane-place`, `make top-place`, `make lane-check`, `make top-check`, `make lane-early`, `make top-early` | each level through placement, its floorplan and scan targets, and `signoff run --early` |
| `make model-test`, `make cases` | the reference model's tests, and the testbench's cases from the model |

## Surviving mutants

No test catches these mutants of the last runs. None can be seen at the ports in a mode that the specification allows, so no test was added; the design was not changed to remove them.

| Level, mutant | Change | Why no test catches it |
|---|---|---|
| lane 15 | `rtl/dbf_reset_sync.sv:25`, `scan_mode` inverted in the reset synchronizer's bypass | In functional mode lane 0 leaves reset two edges early, while the top's registers on the same reset still hold every lane strobe low; in scan mode the change is seen only through the scan chains, which the RTL does not have. |
| lane 17 | `rtl/dbf_tables.sv:44`, bit 6 inverted in the geometry write's bounds check | Equivalent: the check compares a 7-bit signed offset with −64, its smallest value, and is true with either value of the bit. |
| lane 95 | `rtl/dbf_compensator.sv:99`, `advance` stuck at 1 for the Doppler label | Equivalent at the ports: the beamformer reads the label only at a cell's point 0, and the points behind it always belong to the same cell. |
| top 13 | `rtl/dbf_reset_sync.sv:14`, lane 0's synchronizer stage never reset | Lane 0 leaves reset one edge early, in which no lane strobe rises; scan mode bypasses the register. |
| top 90 | `rtl/dbf_lane_output.sv:37`, lane 0's output `slot` never reset | Equivalent at the ports: the register copies `out_slot` on every edge and counts only with a queue level that reset holds at 0. |
| top 102 | `rtl/dbf_reader.sv:93`, lane 3's reader `slot` never reset | Equivalent at the ports: the edge that starts the reader also loads the counter, and while idle it reaches only invalid points, whose samples are 0. |

## Open items

- **SRAM input slew in the lane:** 0.588 ns against 0.595 ns at the slow corner (`g_cube[1]` `A_DIN[24]`). Each repair round buffers the inputs that it reads above its threshold, and its placement changes push others up in the strip between the cube SRAM rows (`runs/2026-12-21-lane-signoff.rst`; the same figure in `runs/2026-12-21-clean-signoff.rst`).
- **Output load budget for hold:** the lane's outputs are loaded with 0.5 pF for minimum delays too, so the lane's output hold budget is judged at a later switching time than a short top wire gives (review finding C8); flat timing judges the real wires.
- **No shared clock path across levels:** the lanes' branch and the top's registers share no clock path (review finding C5), so the derates get no reconvergence credit on the crossings; the hold repair pays for it, and the top's scripted change keeps 0.10 ns more hold room at every lane input for it.
- The spines are 220 and 260 µm wide against the plan's 150 and 100, and the die aspect is 1.275 against a limit of 1.3. Review findings W2 to W5 (spine widths, the merger's multiplexer at the north end, a shared ingest bus) stay open: the outline is fixed at RTL freeze, and the top meets timing without them.
- The lane is 1.8 times the planned 20,000 cells; no function was cut or added to move it.
- **CI time:** 24.7 minutes in a fresh clone of the release, against an aim of 20; the lane's checks now run beside the top's flow, but the two global placements (11 and 8 minutes) cannot overlap, since the top's timing-driven placement needs the placed lane's views.
- The top's tree step inserted 1,770 hold buffers in the uninterrupted run, against 329 in the first run, whose tree was built on earlier lane views and before latches were counted; the cause was not traced. The top meets hold with them (`runs/2026-12-21-clean-signoff.rst`).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the schedule, clocks and clock trees, floorplan and budgets, and the generated lane port budgets and flat timing tables.
- `doc/interface.rst`: ports, streams, registers and resets, as seen from outside.
- `doc/integration.rst`: how to place and time `dbf` in the chip, its views, clocks, resets, scan, power and what was not checked.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something; `runs/signoff.csv` holds the figures of the recorded sign-off runs.
