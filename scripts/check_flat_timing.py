# Flat timing across both levels

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_libs import cell_lib  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms/ihp-sg13g2"
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
ROLES = ["flat", "lane", "top"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]


def say(text):
    print(text, flush=True)


# One level's netlist and parasitics
class Level:
    def __init__(self, name, results, signoff, lane_lib=None):
        self.name = name
        self.lane_lib = lane_lib
        self.results = results
        self.signoff = signoff
        self.netlist = None
        self.spef = {}
        self.source = None
        self.estimated = False
        self.tree = False

    def find(self, work):
        # Take sign-off's views of the final layout first
        final_v = self.signoff / "layout/final.v"
        # Sign-off names each SPEF by its corner's full name, slow_1p08V_125C.spef
        spefs = {}
        for corner in CORNERS:
            found = sorted((self.signoff / "parasitics").glob(f"{corner}_*.spef"))
            spefs[corner] = found[0] if found else self.signoff / f"parasitics/{corner}.spef"
        if final_v.exists() and all(path.exists() for path in spefs.values()):
            self.netlist, self.spef, self.source, self.tree = final_v, spefs, "sign-off's final.v and extracted SPEF", True
            return True

        # Then the flow's final netlist and extraction
        flow_v = self.results / "6_final.v"
        flow_spef = self.results / "6_final.spef"
        if flow_v.exists() and flow_spef.exists():
            self.netlist, self.spef = flow_v, {corner: flow_spef for corner in CORNERS}
            self.source, self.tree = "the flow's 6_final.v and 6_final.spef", True
            return True

        # Otherwise extract the latest routed database, or estimate a placed one
        for stage in STAGES:
            odb = self.results / f"{stage}.odb"
            if odb.exists():
                break
        else:
            say(f"flat timing: no database of {self.name} in {self.results}")
            return False
        self.netlist = work / f"{self.name}.v"
        spef = work / f"{self.name}.spef"
        self.spef = {corner: spef for corner in CORNERS}
        self.tree = stage != "3_place"
        environment = dict(os.environ, CELL_LIB_SLOW=str(cell_lib("slow")), CELL_LIB_FAST=str(cell_lib("fast")), PLATFORM_DIR=str(PLATFORM_DIR), FLAT_ODB=str(odb),
                           FLAT_NETLIST=str(self.netlist), FLAT_SPEF=str(spef))
        if stage in ("6_final", "5_route"):
            self.source = f"{odb.name} with parasitics extracted here, one set for both corners"
            environment["FLAT_EXTRACT"] = "1"
        else:
            self.source = f"{odb.name} with parasitics ESTIMATED from placement"
            self.estimated = True
        if self.lane_lib:
            environment["FLAT_LANE_LIB"] = str(self.lane_lib)
        say(f"flat timing: writing the netlist and parasitics of {self.name} from {odb}")
        log = work / f"{self.name}.views.log"
        with open(log, "w") as handle:
            done = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/flat_views.tcl")],
                                  stdout=handle, stderr=subprocess.STDOUT, env=environment)
        if done.returncode != 0 or not self.netlist.exists() or not spef.exists():
            say(f"flat timing: writing the views of {self.name} failed, see {log}")
            return False
        return True


def run_session(work, top, lane, lane_views, top_sdc, role, corner, mode):
    name = f"{role}_{corner}_{mode}"
    out = work / f"{name}.txt"
    log = work / f"{name}.log"
    out.unlink(missing_ok=True)
    propagated = {"flat": top.tree and lane.tree, "lane": lane.tree, "top": top.tree}[role]
    environment = dict(os.environ, CELL_LIB_SLOW=str(cell_lib("slow")), CELL_LIB_FAST=str(cell_lib("fast")), PLATFORM_DIR=str(PLATFORM_DIR), FLAT_ROLE=role, FLAT_CORNER=corner,
                       FLAT_MODE=mode, FLAT_OUT=str(out), FLAT_PROPAGATED="1" if propagated else "0",
                       FLAT_TOP_NETLIST=str(top.netlist), FLAT_TOP_SPEF=str(top.spef[corner]),
                       FLAT_LANE_NETLIST=str(lane.netlist), FLAT_LANE_SPEF=str(lane.spef[corner]),
                       FLAT_LANE_LIB=str(lane_views / f"dbf_lane_{corner}.lib"),
                       FLAT_TOP_SDC=str(top_sdc),
                       FLAT_LANE_SDC=str(ROOT / "constraints/dbf_lane.sdc"))
    with open(log, "w") as handle:
        try:
            done = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                                  stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=3600,
                                  cwd=ROOT)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    if code != 0 or not out.exists():
        say(f"flat timing: session {name} failed ({code}), see {log}")
        return name, None
    say(f"flat timing: session {name} done")
    return name, out.read_text()


# Read one session's figures
def parse(text):
    result = {"summary": {}, "slack": {}, "latency": {}, "sram": {}}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "summary":
            result["summary"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "slack":
            instance, port, direction, side, value = fields[1:6]
            result["slack"][(instance, port, side)] = (direction, None if value == "none" else float(value))
        elif fields[0] == "latency":
            clock, level, count, low, mean, high = fields[1:7]
            result["latency"][level] = {"registers": int(count), "min": float(low), "mean": float(mean),
                                        "max": float(high)}
        elif fields[0] == "sram":
            kind, count, value, where = fields[1:5]
            result["sram"][kind] = (int(count), None if value == "none" else float(value), where)
        else:
            raise ValueError(f"unparsed line in a session's figures: {line}")
    return result


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# Worst slack of each port bus, with the bit that sets it
def worst_by_bus(slacks, instance, side):
    worst = {}
    for (name, port, which), (direction, value) in slacks.items():
        if name != instance or which != side:
            continue
        bus = bus_name(port)
        old = worst.get(bus)
        if old is None:
            worst[bus] = (direction, value, port)
        elif value is not None and (old[1] is None or value < old[1]):
            worst[bus] = (direction, value, port)
    return worst


def text_of(value):
    return f"{'-':>8s}" if value is None else f"{value:8.3f}"


def table(results, corner, mode, side):
    flat = results[f"flat_{corner}_{mode}"]["slack"]
    lane = results[f"lane_{corner}_{mode}"]["slack"]
    top = results[f"top_{corner}_{mode}"]["slack"]
    lane_worst = worst_by_bus(lane, "lane", side)
    top_worst = {instance: worst_by_bus(top, instance, side) for instance in LANES}
    flat_worst = {instance: worst_by_bus(flat, instance, side) for instance in LANES}
    check = "setup" if side == "max" else "hold"
    say(f"flat timing: {check} slack at the lane ports, {corner} corner, {mode} mode (ns)")
    header = f"  {'port':14s} {'dir':6s} {'lane':>8s} {'top':>8s}" + "".join(f" {lane:>8s}" for lane in LANES) + "  verdict"
    say(header)
    say(f"  {'':14s} {'':6s} {'budget':>8s} {'budget':>8s}" + "".join(f" {'flat':>8s}" for lane in LANES))
    failures = 0
    for bus in sorted(lane_worst):
        direction = lane_worst[bus][0]
        top_budget = [top_worst[instance].get(bus, (None, None))[1] for instance in LANES]
        top_budget = min((value for value in top_budget if value is not None), default=None)
        flats = [flat_worst[instance].get(bus, (None, None, None))[1] for instance in LANES]
        bad = [value for value in flats if value is not None and value < 0.0]
        failures += len(bad)
        verdict = "FAIL" if bad else "PASS"
        say(f"  {bus:14s} {direction:6s} {text_of(lane_worst[bus][1])} {text_of(top_budget)}"
            + "".join(f" {text_of(value)}" for value in flats) + f"  {verdict}")
    return failures


def figure(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


# One row of the written table: a port bus at one instance
# The flat, lane and top figures are each the worst bit's. The difference is
# taken bit by bit against the lane alone, and its worst bit is shown.
def table_row(flat, lane, top, instance, bus, side):
    bits = sorted(port for (name, port, which) in flat if name == instance and which == side and bus_name(port) == bus)
    flat_bits = {port: flat[(instance, port, side)][1] for port in bits}
    lane_bits = {port: lane.get(("lane", port, side), (None, None))[1] for port in bits}
    top_bits = {port: top.get((instance, port, side), (None, None))[1] for port in bits}

    def worst(values):
        known = [(value, port) for port, value in values.items() if value is not None]
        return min(known) if known else (None, None)

    flat_worst, flat_port = worst(flat_bits)
    lane_worst, _ = worst(lane_bits)
    top_worst, _ = worst(top_bits)
    differences = {port: flat_bits[port] - lane_bits[port] for port in bits
                   if flat_bits[port] is not None and lane_bits[port] is not None}
    difference, difference_port = worst(differences)
    worse = [port for port, value in differences.items() if value < 0.0]
    if worse:
        mark = f"worse, {len(worse)} of {len(bits)} bits" if len(bits) > 1 else "worse"
        if difference_port != flat_port and len(bits) > 1:
            mark += f", most at {difference_port}"
    else:
        mark = ""
    shown = flat_port if flat_port is not None else (bits[0] if len(bits) == 1 else "-")
    return [bus, instance, shown, figure(flat_worst), figure(lane_worst), figure(top_worst),
            figure(difference, signed=True), mark], bool(worse)


def csv_cell(text):
    return '"' + text.replace('"', '""') + '"'


# The written table of flat against budgeted slack at every lane port
def write_table(path, results, corners, modes, run, sources):
    lines = [f".. Generated by scripts/check_flat_timing.py from the run {run}.",
             f"   Lane: {sources['dbf_lane']}. Top: {sources['dbf']}. Do not edit.", ""]

    # Mean clock arrival of each level, for the offsets between them
    lines += [f".. csv-table:: Mean clock arrival of the clk registers (ns), run {run}",
              "   :header-rows: 1", "",
              "   " + ",".join(csv_cell(text) for text in ["Corner", "Mode", "Top"] + LANES)]
    for corner in corners:
        for mode in modes:
            latency = results[f"flat_{corner}_{mode}"]["latency"]
            cells = [corner, mode] + [figure(latency[level]["mean"]) if level in latency else "-"
                                      for level in ["top"] + LANES]
            lines.append("   " + ",".join(csv_cell(text) for text in cells))
    lines.append("")

    # Setup at slow and hold at fast first, then the other two
    order = [("slow", "max"), ("fast", "min"), ("slow", "min"), ("fast", "max")]
    marked = 0
    header = ["Port", "Instance", "Worst bit", "Flat", "Lane alone", "Top alone", "Flat less lane", "Flat worse"]
    for corner, side in order:
        if corner not in corners:
            continue
        for mode in modes:
            flat = results[f"flat_{corner}_{mode}"]["slack"]
            lane = results[f"lane_{corner}_{mode}"]["slack"]
            top = results[f"top_{corner}_{mode}"]["slack"]
            check = "Setup" if side == "max" else "Hold"
            lines += [f".. csv-table:: {check} slack at the {corner} corner in {mode} mode (ns), run {run}",
                      "   :header-rows: 1", "",
                      "   " + ",".join(csv_cell(text) for text in header)]
            buses = sorted({bus_name(port) for (name, port, which) in flat if which == side})
            for bus in buses:
                for instance in LANES:
                    row, worse = table_row(flat, lane, top, instance, bus, side)
                    marked += int(worse)
                    lines.append("   " + ",".join(csv_cell(text) for text in row))
            lines.append("")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    return marked


def git_commit():
    done = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    return done.stdout.strip() if done.returncode == 0 else "no commit"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-results", default=str(ROOT / "build/dbf_lane/results/ihp-sg13g2/dbf_lane/base"))
    parser.add_argument("--top-results", default=str(ROOT / "build/dbf/results/ihp-sg13g2/dbf/base"))
    parser.add_argument("--lane-signoff", default=str(ROOT / "build/signoff/dbf_lane"))
    parser.add_argument("--top-signoff", default=str(ROOT / "build/signoff/dbf"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/flat_timing"))
    parser.add_argument("--top-sdc", default=str(ROOT / "constraints/dbf.sdc"))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run", help="name of the run in the written table")
    parser.add_argument("--table", default=str(ROOT / "doc/generated/flat_timing.rst"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lane_views = Path(args.lane_results)
    lane = Level("dbf_lane", lane_views, Path(args.lane_signoff))
    top = Level("dbf", Path(args.top_results), Path(args.top_signoff), lane_views / "dbf_lane_slow.lib")
    ready = lane.find(work) and top.find(work)
    for level in (lane, top):
        if level.source:
            say(f"flat timing: {level.name} from {level.source}")
    libs = [lane_views / f"dbf_lane_{corner}.lib" for corner in CORNERS]
    missing = [str(path) for path in libs if not path.exists()]
    if missing:
        say(f"flat timing: missing lane Liberty {', '.join(missing)}")
        ready = False
    if not ready:
        say("flat timing: FAIL")
        return 1
    estimated = lane.estimated or top.estimated
    if estimated:
        say("flat timing: ESTIMATED parasitics from placement, not extracted; these figures prove the script only")
    if not (lane.tree and top.tree):
        say("flat timing: a level has no clock tree yet, so the flat runs keep ideal clocks")

    # Run every role, corner and mode, one corner a session
    corners, modes = args.corners, args.modes
    top_sdc = Path(args.top_sdc).resolve()
    say(f"flat timing: top constraints {top_sdc}")
    sessions = [(role, corner, mode) for corner in corners for mode in modes for role in ROLES]
    say(f"flat timing: {len(sessions)} sta sessions, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda session: run_session(work, top, lane, lane_views, top_sdc, *session), sessions))
    texts = dict(done)
    failed = [name for name, text in texts.items() if text is None]
    if failed:
        say(f"flat timing: failed sessions {', '.join(failed)}")
        say("flat timing: FAIL")
        return 1
    results = {name: parse(text) for name, text in texts.items()}

    # Tabulate flat against budgeted slack at every lane port
    failures = 0
    for corner in corners:
        for mode in modes:
            for side in ("max", "min"):
                failures += table(results, corner, mode, side)

    # Write every bit of every port to a table
    rows = ["corner,mode,check,instance,port,direction,lane_budget_ns,top_budget_ns,flat_ns"]
    for corner in corners:
        for mode in modes:
            flat = results[f"flat_{corner}_{mode}"]["slack"]
            lane_alone = results[f"lane_{corner}_{mode}"]["slack"]
            top_alone = results[f"top_{corner}_{mode}"]["slack"]
            for (instance, port, side), (direction, value) in sorted(flat.items()):
                budget = lane_alone.get(("lane", port, side), (None, None))[1]
                outside = top_alone.get((instance, port, side), (None, None))[1]
                cells = ["" if number is None else f"{number:.4f}" for number in (budget, outside, value)]
                check = "setup" if side == "max" else "hold"
                rows.append(",".join([corner, mode, check, instance, port, direction] + cells))
    (work / "flat_ports.csv").write_text("\n".join(rows) + "\n")
    say(f"flat timing: wrote {work / 'flat_ports.csv'}, {len(rows) - 1} rows, one for each bit")

    # Setup and hold over the whole flat design
    say("flat timing: whole design (ns)")
    say(f"  {'corner':6s} {'mode':6s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>10s} {'hold TNS':>10s}  verdict")
    for corner in corners:
        for mode in modes:
            summary = results[f"flat_{corner}_{mode}"]["summary"]
            setup, hold = summary["max"], summary["min"]
            bad = setup[0] < 0.0 or hold[0] < 0.0
            failures += int(bad)
            say(f"  {corner:6s} {mode:6s} {setup[0]:10.3f} {setup[1]:10.3f} {hold[0]:10.3f} {hold[1]:10.3f}  "
                f"{'FAIL' if bad else 'PASS'}")

    # SRAM read paths at setup and SRAM inputs at hold, in the lane alone and flat
    say("flat timing: SRAM read paths (setup) and SRAM inputs (hold), worst slack (ns)")
    say(f"  {'role':5s} {'corner':6s} {'mode':6s} {'SRAMs':>5s} {'read':>8s} {'hold':>8s}  verdict  worst pins")
    for role in ("lane", "flat"):
        for corner in corners:
            for mode in modes:
                sram = results[f"{role}_{corner}_{mode}"]["sram"]
                read = sram.get("read", (0, None, "none"))
                hold = sram.get("hold", (0, None, "none"))
                bad = read[1] is None or hold[1] is None or read[1] < 0.0 or hold[1] < 0.0
                failures += int(bad)
                figures = ["none" if value is None else f"{value:.3f}" for value in (read[1], hold[1])]
                say(f"  {role:5s} {corner:6s} {mode:6s} {read[0]:5d} {figures[0]:>8s} {figures[1]:>8s}  "
                    f"{'FAIL' if bad else 'PASS'}     {read[2]}, {hold[2]}")

    # Keep the clock arrivals for the targets check
    arrivals = {
        "estimated": estimated,
        "propagated": lane.tree and top.tree,
        "sources": {lane.name: lane.source, top.name: top.source},
        "latency": {f"{corner}_{mode}": results[f"flat_{corner}_{mode}"]["latency"]
                    for corner in corners for mode in modes},
        "failures": failures,
    }
    (work / "flat_timing.json").write_text(json.dumps(arrivals, indent=1))
    say(f"flat timing: wrote {work / 'flat_timing.json'}")

    # Write the table only from a whole run under the committed constraints
    whole = corners == CORNERS and modes == MODES and top_sdc == (ROOT / "constraints/dbf.sdc").resolve()
    if whole:
        run = args.run
        if not run:
            names = {Path(args.lane_results).name, Path(args.top_results).name}
            run = f"{' and '.join(sorted(names))} at {git_commit()}"
            if estimated:
                run += ", parasitics ESTIMATED from placement"
        table_path = Path(args.table)
        marked = write_table(table_path, results, corners, modes, run, arrivals["sources"])
        say(f"flat timing: wrote {table_path}, run {run}, {marked} rows where flat slack is worse than the lane's")
    else:
        say("flat timing: no table written, since this run leaves out corners or modes or uses other top constraints")
    if estimated:
        say("flat timing: figures above rest on ESTIMATED parasitics")
    say(f"flat timing: {failures} failing items")
    say(f"flat timing: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
