# Targets outside sign-off

import argparse
import collections
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_libs import cell_lib  # noqa: E402

import odb

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIB = cell_lib("typ")
SRAM_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
STAGES = ["6_final", "5_route", "4_cts", "3_place", "2_floorplan"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
WEST_PORTS = ("clk", "clk_csr", "rst_n", "rst_csr_n", "csr_", "scan_")

# Limits of the specification
UTILIZATION = (54.0, 58.0)
CHANNEL_UM = 40.0
ASPECT = (1.0, 1.3)
IR_DROP_PCT = {"dbf_lane": 2.0, "dbf": 1.0}
IR_DROP_SUM_PCT = 3.0
LEVEL_SKEW_NS = 0.300
CLOCK_OFFSET_NS = 0.050
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LATENCY_CYCLES = 5


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, limit, figure, ok):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: limit {limit}, figure {figure}", flush=True)
        if not ok:
            self.failures += 1

    def missing(self, name, limit, reason):
        self.item(name, limit, f"none ({reason})", False)


def say(text):
    print(text, flush=True)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def latest(results):
    for stage in STAGES:
        path = results / f"{stage}.odb"
        if path.exists():
            return path
    return None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# Lane utilization at floorplan
def check_utilization(report, lane_results):
    limit = f"{UTILIZATION[0]:g} to {UTILIZATION[1]:g}% (56% at floorplan)"
    path = lane_results / "2_floorplan.odb"
    if not path.exists():
        report.missing("lane utilization", limit, f"{path} is missing")
        return
    say(f"targets: lane utilization from {path}")
    block = read_block(path)
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                    for inst in block.getInsts())
    utilization = 100.0 * cell_area / core_area
    report.item("lane utilization", limit, f"{utilization:.1f}% ({cell_area:.0f} of {core_area:.0f} um2, SRAMs included)",
                UTILIZATION[0] <= utilization <= UTILIZATION[1])


# Edge of the die that a port's pins lie on
def port_edge(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            return "inside", box
    return "unplaced", None


def check_top(report, top_results):
    path = latest(top_results)
    if path is None:
        for name in ("channel widths", "die aspect", "die rectangle", "pin sides"):
            report.missing(name, "see the specification", f"no database in {top_results}")
        return
    say(f"targets: top outline, channels and pins from {path}")
    block = read_block(path)

    # Channels between lanes
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dbf_lane"),
                   key=lambda inst: inst.getBBox().yMin())
    if len(lanes) != 4:
        report.missing("channel widths", f"at most {CHANNEL_UM:g} um", f"{len(lanes)} dbf_lane instances, expected 4")
    else:
        gaps = [microns(block, lanes[i + 1].getBBox().yMin() - lanes[i].getBBox().yMax()) for i in range(3)]
        report.item("channel widths", f"at most {CHANNEL_UM:g} um",
                    ", ".join(f"{gap:.2f}" for gap in gaps) + " um", all(0.0 < gap <= CHANNEL_UM for gap in gaps))

    # Outline
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = max(width, height) / min(width, height)
    report.item("die aspect", f"{ASPECT[0]} to {ASPECT[1]}", f"{aspect:.3f} ({width:.2f} x {height:.2f} um)",
                ASPECT[0] <= aspect <= ASPECT[1])
    outline = block.getDieAreaPolygon()
    corners = len({(point.getX(), point.getY()) for point in outline.getPoints()})
    report.item("die rectangle", "a rectangle", f"{corners} corners", outline.isRect())

    # Pin sides
    # The west end of the south edge is the west spine, and the east end of
    # the north edge the east spine, each outside the lane column.
    if len(lanes) != 4:
        report.missing("pin sides", "cube south-west, pc north-east, the rest west", "lane column not found")
        return
    west_spine_end = lanes[0].getBBox().xMin()
    east_spine_start = lanes[0].getBBox().xMax()
    misplaced = []
    counts = collections.Counter()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, box = port_edge(block, bterm)
        if name.startswith("cube_"):
            good = edge == "south" and box.xMax() <= west_spine_end
        elif name.startswith("pc_"):
            good = edge == "north" and box.xMin() >= east_spine_start
        elif name.startswith(WEST_PORTS):
            good = edge == "west"
        else:
            good = False
        counts[edge] += 1
        if not good:
            misplaced.append(f"{name} ({edge})")
    figure = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    if misplaced:
        figure += f"; misplaced {len(misplaced)}: {', '.join(misplaced[:6])}"
    report.item("pin sides", "cube_* south in the west spine, pc_* north in the east spine, the rest west",
                figure, not misplaced)


# IR drop of both levels from sign-off's reports
def check_ir_drop(report, signoff):
    drops = {}
    for level, limit in IR_DROP_PCT.items():
        path = signoff / level / "report.json"
        if not path.exists():
            report.missing(f"IR drop {level}", f"{limit}%", f"{path} is missing")
            continue
        figures = json.loads(path.read_text()).get("figures", {})
        if "ir_drop_pct" not in figures:
            report.missing(f"IR drop {level}", f"{limit}%", f"no ir_drop_pct in {path}")
            continue
        drops[level] = float(figures["ir_drop_pct"])
        report.item(f"IR drop {level}", f"{limit}%", f"{drops[level]:.3f}%", drops[level] <= limit)
    if len(drops) == len(IR_DROP_PCT):
        total = sum(drops.values())
        report.item("IR drop sum", f"{IR_DROP_SUM_PCT}%", f"{total:.3f}%", total <= IR_DROP_SUM_PCT)
    else:
        report.missing("IR drop sum", f"{IR_DROP_SUM_PCT}%", "a level's figure is missing")


# Clock arrival of the lanes' registers against the top's
def check_skew(report, flat_json):
    limit = f"{LEVEL_SKEW_NS * 1000:.0f} ps between the mean arrivals of top and lane registers"
    if not flat_json.exists():
        report.missing("clock skew across levels", limit, f"{flat_json} is missing; run the flat timing first")
        return
    arrivals = json.loads(flat_json.read_text())
    if not arrivals.get("propagated"):
        report.missing("clock skew across levels", limit, "the flat timing ran with ideal clocks")
        return
    note = " (ESTIMATED parasitics)" if arrivals.get("estimated") else ""
    for session, levels in sorted(arrivals["latency"].items()):
        if not session.endswith("_func"):
            continue
        if "top" not in levels or any(lane not in levels for lane in LANES):
            report.missing(f"clock skew across levels, {session}", limit, "latencies missing")
            continue
        top = levels["top"]["mean"]
        offsets = {lane: levels[lane]["mean"] - top for lane in LANES}
        worst = max(abs(value) for value in offsets.values())
        figure = (f"top insertion {top:.3f} ns, lanes " + ", ".join(f"{levels[lane]['mean']:.3f}" for lane in LANES)
                  + f" ns, worst offset {worst * 1000:.0f} ps{note}")
        report.item(f"clock skew across levels, {session}", limit, figure, worst <= LEVEL_SKEW_NS)


# Mean arrival of clk_csr's registers against clk's, from the top's sign-off
# Both are sign-off's own figures, over each clock's port registers.
def check_clock_offset(report, signoff):
    limit = f"{CLOCK_OFFSET_NS * 1000:.0f} ps between the mean arrivals of clk and clk_csr registers"
    path = signoff / "dbf" / "report.json"
    if not path.exists():
        report.missing("clock offset clk_csr to clk", limit, f"{path} is missing")
        return
    checks = json.loads(path.read_text()).get("checks", {})
    figures = checks.get("clocks", {}).get("figures", {}) if isinstance(checks, dict) else {}
    for corner in CORNERS:
        keys = [f"clock_arrival_{clock}_func_{corner}_ns" for clock in ("clk", "clk_csr")]
        if any(key not in figures for key in keys):
            report.missing(f"clock offset clk_csr to clk, {corner}", limit, f"no {' or '.join(keys)} in {path}")
            continue
        clk, csr = (float(figures[key]["value"]) for key in keys)
        offset = csr - clk
        report.item(f"clock offset clk_csr to clk, {corner}", limit,
                    f"clk {clk:.3f} ns, clk_csr {csr:.3f} ns, offset {offset * 1000:+.0f} ps",
                    abs(offset) <= CLOCK_OFFSET_NS)


# Netlist graph from Yosys's JSON
class Graph:
    def __init__(self, module):
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = module["netnames"]
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    def port_bits(self, name):
        return self.ports[name]["bits"]

    def net_bits(self, name):
        return self.names[name]["bits"]


def is_flop(cell_type):
    return cell_type.startswith(("sg13g2_df", "sg13g2_sdf"))


# Fewest register stages from one net to a destination pin or net
# Clock gates and latches stop the search, and a register is entered only at D.
def fewest_stages(graph, start, at_pin=None, at_bits=(), most=8):
    best = {start: 0}
    queue = collections.deque([start])
    found = None
    while queue:
        bit = queue.popleft()
        stages = best[bit]
        if bit in at_bits:
            found = stages if found is None else min(found, stages)
            continue
        for name, pin, index in graph.loads.get(bit, []):
            cell = graph.cells[name]
            cell_type = cell["type"]
            if at_pin and at_pin(cell_type, pin):
                found = stages if found is None else min(found, stages)
                continue
            if is_flop(cell_type):
                if pin != "D":
                    continue
                step = 1
            elif cell_type.startswith("sg13g2_") and not cell_type.startswith(("sg13g2_slgcp", "sg13g2_dl")):
                step = 0
            else:
                continue
            if stages + step > most:
                continue
            for out_pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(out_pin) != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, str):
                        continue
                    if out_bit not in best or best[out_bit] > stages + step:
                        best[out_bit] = stages + step
                        if step == 0:
                            queue.appendleft(out_bit)
                        else:
                            queue.append(out_bit)
    return found


# Whether a net is driven by a register through logic alone
def registered(graph, bit, depth=16):
    for _ in range(depth):
        if bit not in graph.drivers:
            return False
        name, pin, index = graph.drivers[bit]
        cell_type = graph.cells[name]["type"]
        if is_flop(cell_type):
            return True
        inputs = [bits for input_pin, bits in graph.cells[name]["connections"].items()
                  if graph.cells[name].get("port_directions", {}).get(input_pin) == "input"]
        if len(inputs) != 1 or isinstance(inputs[0][0], str):
            return False
        bit = inputs[0][0]
    return False


def netlist_json(work, top_netlist, lane_netlist):
    out = work / "netlists.json"
    libs = [CELL_LIB] + [SRAM_LIB / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libs]
                       + [f"read_verilog {lane_netlist}", f"read_verilog {top_netlist}",
                          "hierarchy -top dbf", f"write_json {out}"])
    log = work / "netlists.log"
    with open(log, "w") as handle:
        done = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        say(f"targets: Yosys could not read the netlists, see {log}")
        return None
    return json.loads(out.read_text())["modules"]


def check_latency(report, work, top_results, lane_results):
    limit = f"{LATENCY_CYCLES} cycles"
    top_netlist = top_results / "1_2_yosys.v"
    lane_netlist = lane_results / "1_2_yosys.v"
    missing = [str(path) for path in (top_netlist, lane_netlist) if not path.exists()]
    if missing:
        for name in ("cube to lane SRAM latency", "lane output to pc latency"):
            report.missing(name, limit, f"missing {', '.join(missing)}")
        return
    say(f"targets: register stages in {top_netlist} and {lane_netlist}")
    modules = netlist_json(work, top_netlist, lane_netlist)
    if modules is None or "dbf" not in modules or "dbf_lane" not in modules:
        for name in ("cube to lane SRAM latency", "lane output to pc latency"):
            report.missing(name, limit, "the synthesized netlists could not be read")
        return
    top = Graph(modules["dbf"])
    lane = Graph(modules["dbf_lane"])

    # Cube port to the lane's input pins, then to the SRAM data inputs
    def lane_input(cell_type, pin):
        return cell_type == "dbf_lane" and pin == "in_data"

    def sram_input(cell_type, pin):
        return cell_type in SRAMS and pin in ("A_DIN", "B_DIN")

    top_stages = [fewest_stages(top, bit, at_pin=lane_input) for bit in top.port_bits("cube_tdata")]
    lane_stages = [fewest_stages(lane, bit, at_pin=sram_input) for bit in lane.port_bits("in_data")]
    if None in top_stages or None in lane_stages:
        report.missing("cube to lane SRAM latency", limit,
                       f"{top_stages.count(None)} cube_tdata bits reach no lane and "
                       f"{lane_stages.count(None)} in_data bits no SRAM")
    else:
        cycles = max(top_stages) + max(lane_stages) + 1
        report.item("cube to lane SRAM latency", limit,
                    f"{cycles} cycles ({max(top_stages)} registers at the top, {max(lane_stages)} in the lane, "
                    f"then the write)", cycles <= LATENCY_CYCLES)

    # Lane output register to the pc port
    outputs = ["out_data", "out_valid", "out_tag", "out_doppler", "out_azimuth"]
    unregistered = [f"{name}[{index}]" for name in outputs for index, bit in enumerate(lane.port_bits(name))
                    if not registered(lane, bit)]
    pc_bits = set(top.port_bits("pc_tdata"))

    per_lane = {name: [fewest_stages(top, bit, at_bits=pc_bits) for bit in top.cells[name]["connections"]["out_data"]]
                for name in LANES if name in top.cells}
    flat = [value for values in per_lane.values() for value in values]
    if unregistered or len(per_lane) != 4 or None in flat:
        reason = []
        if unregistered:
            reason.append(f"lane outputs without a register: {', '.join(unregistered[:6])}")
        if len(per_lane) != 4:
            reason.append(f"{len(per_lane)} lane instances")
        if None in flat:
            reason.append(f"{flat.count(None)} out_data bits reach no pc_tdata bit")
        report.missing("lane output to pc latency", limit, "; ".join(reason))
    else:
        cycles = max(flat)
        report.item("lane output to pc latency", limit,
                    f"{cycles} cycles (registers from each lane's out_data to pc_tdata: "
                    + ", ".join(f"{name} {max(values)}" for name, values in per_lane.items()) + ")",
                    cycles <= LATENCY_CYCLES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-results", default=str(ROOT / "build/dbf_lane/results/ihp-sg13g2/dbf_lane/base"))
    parser.add_argument("--top-results", default=str(ROOT / "build/dbf/results/ihp-sg13g2/dbf/base"))
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff"))
    parser.add_argument("--flat", default=str(ROOT / "build/checks/flat_timing/flat_timing.json"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/targets"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lane_results = Path(args.lane_results)
    top_results = Path(args.top_results)
    report = Report()

    check_utilization(report, lane_results)
    check_top(report, top_results)
    check_ir_drop(report, Path(args.signoff))
    check_skew(report, Path(args.flat))
    check_clock_offset(report, Path(args.signoff))
    check_latency(report, work, top_results, lane_results)

    say(f"targets: {report.failures} failing items")
    say(f"targets: {'PASS' if report.failures == 0 else 'FAIL'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
