# Scan shift simulation through every chain

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_libs import cell_lib  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM_DIR = FLOW_HOME / "platforms/ihp-sg13g2"
CELL_LIB = cell_lib("typ")
SRAM_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
STAGES = ["5_route", "4_cts", "3_place"]
CHAINS = 8
MARGIN = 256
LEAST_CYCLES = 1024


def say(text):
    print(text, flush=True)


# The level's final netlist, or one written from its latest database
def level_netlist(name, results, signoff, work, lane_results):
    for path, source in ((signoff / "layout/final.v", "sign-off's final.v"),
                         (results / "6_final.v", "the flow's 6_final.v")):
        if path.exists():
            return path, source
    for stage in ["6_final"] + STAGES:
        odb = results / f"{stage}.odb"
        if odb.exists():
            break
    else:
        return None, f"no final netlist or database in {results}"
    netlist = work / f"{name}.v"
    environment = dict(os.environ, CELL_LIB_SLOW=str(cell_lib("slow")), PLATFORM_DIR=str(PLATFORM_DIR), FLAT_ODB=str(odb), FLAT_NETLIST=str(netlist))
    environment.pop("FLAT_SPEF", None)
    if name == "dbf":
        environment["FLAT_LANE_LIB"] = str(lane_results / "dbf_lane_slow.lib")
    say(f"scan: writing the netlist of {name} from {odb}")
    log = work / f"{name}.views.log"
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/flat_views.tcl")],
                              stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if done.returncode != 0 or not netlist.exists():
        return None, f"writing the netlist from {odb} failed, see {log}"
    final = "" if stage == "6_final" else ", NOT the final layout"
    return netlist, f"{odb.name}{final}"


# Cell models from the Liberty, SRAMs as empty shells
def cell_models(work):
    models = work / "cells.v"
    shells = work / "srams.v"
    script = (f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models}; design -reset; "
              + "; ".join(f"read_liberty -lib {SRAM_LIB}/{name}_typ_1p20V_25C.lib" for name in SRAMS)
              + f"; write_verilog -noattr -blackboxes {shells}")
    log = work / "cells.log"
    with open(log, "w") as handle:
        done = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        say(f"scan: Yosys could not write the cell models, see {log}")
        return None
    return [models, shells, ROOT / "scripts/scan_clock_gate.v"]


def scan_flops(netlists, top):
    counts = {}
    for path in netlists:
        text = path.read_text()
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            counts[module.group(1)] = len(re.findall(r"^\s*sg13g2_sdf\w+\s", module.group(2), re.M))
            counts[module.group(1) + ":lanes"] = len(re.findall(r"^\s*dbf_lane\s", module.group(2), re.M))
    return counts.get(top, 0) + counts.get(top + ":lanes", 0) * counts.get("dbf_lane", 0)


# Chain length: the delay at which scan_out repeats scan_in
def chain_length(inputs, outputs, most):
    cycles = len(inputs)
    for delay in range(0, most + 1):
        if all(outputs[t + delay] == inputs[t] for t in range(cycles - delay)):
            return delay, False
        if all(outputs[t + delay] != inputs[t] for t in range(cycles - delay)):
            return delay, True
    return None, False


def simulate(label, top, netlists, work, count_flops=True):
    say(f"scan {label}: netlists {', '.join(str(path) for path in netlists)}")
    flops = scan_flops(netlists, top)
    say(f"scan {label}: {flops} scan flip-flop instances in the netlists")
    if flops == 0:
        say(f"scan {label}: the netlist holds no scan flip-flops, so no chain is stitched")
        return False
    models = cell_models(work)
    if models is None:
        return False
    cycles = max(flops + MARGIN, LEAST_CYCLES)
    has_csr = any(re.search(r"\binput\s+clk_csr\s*;", path.read_text()) for path in netlists)

    # Build the simulation
    build = work / f"obj_{label}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "-Mdir", str(build), f"-DDUT={top}", f"-DCYCLES={cycles}",
               "-j", "4"]
    if has_csr:
        command.append("-DCSR_CLOCK")
    lane_probe = top == "dbf"
    if lane_probe:
        command.append("-DLANE_PROBE")
    command += [str(path) for path in models + netlists] + [str(ROOT / "scripts/scan_shift_tb.sv")]
    say(f"scan {label}: building with Verilator, {cycles} shift cycles")
    log = work / f"{label}.build.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        say(f"scan {label}: Verilator build failed, see {log}")
        return False

    # Shift
    say(f"scan {label}: shifting")
    try:
        run = subprocess.run([str(build / "Vscan_shift_tb")], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        say(f"scan {label}: simulation timed out")
        return False
    (work / f"{label}.run.log").write_text(run.stdout + run.stderr)
    rows = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("shift ")]
    if run.returncode != 0 or len(rows) != cycles:
        say(f"scan {label}: simulation stopped after {len(rows)} of {cycles} cycles")
        return False

    # Compare each chain's output with its input
    passed = True
    total = 0
    for k in range(CHAINS):
        inputs = [(int(row[0], 16) >> k) & 1 for row in rows]
        outputs = [(int(row[1], 16) >> k) & 1 for row in rows]
        length, inverted = chain_length(inputs, outputs, cycles - MARGIN)
        if length is None:
            say(f"  chain {k}: no delay repeats the pattern   FAIL")
            passed = False
        elif length == 0 or inverted:
            what = "inverted" if inverted else "no register"
            say(f"  chain {k}: length {length}, {what}   FAIL")
            passed = False
        else:
            say(f"  chain {k}: length {length}   PASS")
            total += length

        # Locate the break between the top's segment and the lanes
        if lane_probe and (length is None or inverted):
            probe = [(int(row[2], 16) >> k) & 1 for row in rows]
            segment, flipped = chain_length(inputs, probe, cycles - MARGIN)
            where = "no delay repeats the pattern" if segment is None else f"{segment} flip-flops"
            say(f"    chain {k} from scan_in to u_lane0/scan_in: {where}{', inverted' if flipped else ''}")

    # Every scan flip-flop must sit in a chain
    if count_flops and passed:
        whole = total == flops
        say(f"  chains hold {total} of {flops} scan flip-flops   {'PASS' if whole else 'FAIL'}")
        passed = whole
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["dbf_lane", "dbf", "both"], default="both")
    parser.add_argument("--netlist", nargs="+", help="a netlist of your own in place of the levels'")
    parser.add_argument("--top", help="the top module of --netlist")
    parser.add_argument("--lane-results", default=str(ROOT / "build/dbf_lane/results/ihp-sg13g2/dbf_lane/base"))
    parser.add_argument("--top-results", default=str(ROOT / "build/dbf/results/ihp-sg13g2/dbf/base"))
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "yosys", "openroad"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            say(f"scan: {tool} is missing")
            say("scan: FAIL")
            return 1

    results = {}
    if args.netlist:
        netlists = [Path(path).resolve() for path in args.netlist]
        missing = [str(path) for path in netlists if not path.exists()]
        if missing or not args.top:
            say(f"scan: give --top and existing netlists; missing {', '.join(missing)}")
            results["own"] = False
        else:
            results[args.top] = simulate(args.top, args.top, netlists, work, count_flops=False)
    else:
        signoff = Path(args.signoff)
        lane, lane_source = level_netlist("dbf_lane", Path(args.lane_results), signoff / "dbf_lane", work,
                                          Path(args.lane_results))
        if args.level in ("dbf_lane", "both"):
            if lane is None:
                say(f"scan dbf_lane: {lane_source}")
                results["dbf_lane"] = False
            else:
                say(f"scan dbf_lane: from {lane_source}")
                results["dbf_lane"] = simulate("dbf_lane", "dbf_lane", [lane], work)
        if args.level in ("dbf", "both"):
            top, top_source = level_netlist("dbf", Path(args.top_results), signoff / "dbf", work,
                                            Path(args.lane_results))
            if top is None or lane is None:
                say(f"scan dbf: {top_source if top is None else lane_source}")
                results["dbf"] = False
            else:
                say(f"scan dbf: from {top_source}, with the lane from {lane_source}")
                results["dbf"] = simulate("dbf", "dbf", [top, lane], work)

    for label, passed in results.items():
        say(f"  {label:10s} {'PASS' if passed else 'FAIL'}")
    passed = bool(results) and all(results.values())
    say(f"scan: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
