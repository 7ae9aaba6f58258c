# Floorplan and scan targets

import argparse
import os
import re
import subprocess
import sys

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CUBE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TURN_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCAN_DATA_PINS = ("SCD", "SI")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}", flush=True)


# Resolve the flow's settings as ORFS sees them
def flow_settings(config, names):
    command = ["make", "-s", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile",
               f"DESIGN_CONFIG={os.path.abspath(config)}", "WORK_HOME=/tmp/check_floorplan"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(
        *(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))


def macros_of(block, master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# Which edge of the die a port's pin lies on
def pin_edge(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
            return "inside", box
    return "unplaced", None


# A synchronizer's first stage is a register named stage
SYNC_FIRST_STAGE = re.compile(r"\.stage(\\?\[\d+\\?\])?\$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


# The scan data pin or scan_out port that a net reaches, through buffers and delay cells
# The repair strings up to a dozen buffers on a long scan wire, so the search goes 32 cells deep.
def next_link(net, depth=32):
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    return bterm
            for sink in current.getITerms():
                if not sink.isInputSignal():
                    continue
                if sink.getMTerm().getName() in SCAN_DATA_PINS and is_scan_flop(sink.getInst()):
                    return sink
                if PASS_THROUGH.match(sink.getInst().getMaster().getName()):
                    following += [o.getNet() for o in sink.getInst().getITerms()
                                  if o.isOutputSignal() and o.getNet() is not None]
        frontier = following
    return None


# Follow a scan chain from a scan_in port to the port where it ends
def trace_chain(bterm):
    flops = []
    net = bterm.getNet()
    seen = set()
    while net is not None:
        link = next_link(net)
        if link is None:
            return flops, None
        if isinstance(link, odb.dbBTerm):
            return flops, link.getName()
        inst = link.getInst()
        if inst.getName() in seen:
            return flops, None
        seen.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("Q").getNet()
    return flops, None


# The port that a net comes from, through buffers
def source_port(net, depth=12):
    for _ in range(depth):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"sg13g2_buf", drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [i for i in drivers[0].getInst().getITerms() if i.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


# Scan rules: every flip-flop on one of the chains, balanced, shifted by scan_en
def scan_rules(report, block, chain_count=8, spread=4):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    scan_flops = [inst for inst in flops if is_scan_flop(inst)]
    report.item("scan flip-flops", scan_flops and len(scan_flops) == len(flops),
                f"{len(scan_flops)} of {len(flops)} flip-flops have a scan input")
    if not scan_flops:
        return

    # Scan enable
    enables = [inst.getName() for inst in scan_flops
               if source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    report.item("scan enable", not enables,
                f"{len(enables)} scan flip-flops not shifted by scan_en" + (f": {enables[:4]}" if enables else ""))

    # Trace the chains
    lengths = []
    chained = {}
    for k in range(chain_count):
        bterm = block.findBTerm(f"scan_in[{k}]")
        chain, end = trace_chain(bterm) if bterm is not None else ([], None)
        ok = end == f"scan_out[{k}]"
        first = chain[0].getName() if chain else "none"
        last = chain[-1].getName() if chain else "none"
        report.item(f"scan chain {k}", ok,
                    f"{len(chain)} flip-flops from scan_in[{k}] to {end or 'no port'}, first {first}, last {last}")
        if ok:
            lengths.append(len(chain))
        for position, inst in enumerate(chain):
            chained.setdefault(inst.getName(), []).append((k, position, len(chain)))

        # A synchronizer's first stage must not be the last flip-flop before scan_out
        if chain and SYNC_FIRST_STAGE.search(last):
            report.item(f"scan chain {k} end", False, f"ends on the synchronizer's first stage {last}")

    report.item("scan chain count", len(lengths) == chain_count,
                f"{len(lengths)} of {chain_count} chains run from scan_in[k] to scan_out[k]")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    twice = [name for name, places in chained.items() if len(places) > 1]
    report.item("scan coverage", not missing and not twice,
                f"{len(chained)} scan flip-flops on the chains, {len(missing)} on none, {len(twice)} on more than one"
                + (f"; off the chains: {missing[:4]}" if missing else ""))
    if lengths:
        report.item("scan chain balance", max(lengths) - min(lengths) <= spread,
                    f"lengths {min(lengths)} to {max(lengths)}, at most {spread} apart")

    # Each synchronizer first stage shifts straight into the stage that it feeds
    for inst in scan_flops:
        if not SYNC_FIRST_STAGE.search(inst.getName()):
            continue
        link = next_link(inst.findITerm("Q").getNet())
        follower = link.getInst().getName() if isinstance(link, odb.dbITerm) else None
        feeds = [sink.getInst().getName() for sink in inst.findITerm("Q").getNet().getITerms()
                 if sink.getMTerm().getName() == "D"]
        report.item(f"synchronizer {inst.getName()}", follower is not None and follower in feeds,
                    f"shifts into {follower or 'a port'}, and feeds {feeds}")


# The flip-flop D pins that a net reaches, through buffers
def flop_inputs(net, depth=4):
    found = []
    for sink in net.getITerms():
        if not sink.isInputSignal():
            continue
        master = sink.getInst().getMaster().getName()
        if sink.getMTerm().getName() == "D" and re.match(r"sg13g2_s?df", master):
            found.append(sink)
        elif depth and re.match(r"sg13g2_buf", master):
            outputs = [o for o in sink.getInst().getITerms() if o.isOutputSignal() and o.getNet() is not None]
            for output in outputs:
                found += flop_inputs(output.getNet(), depth - 1)
    return found


# Lane rules
def lane_rules(report, settings, floorplan, placed):
    # Routing layers
    report.item("max routing layer", settings["MAX_ROUTING_LAYER"] == "Metal5",
                f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, signals stop at Metal5")

    # Macro settings
    report.item("lower row setting", settings["CUBE_LOWER_ORIENTATION"] == "MX",
                f"CUBE_LOWER_ORIENTATION is {settings['CUBE_LOWER_ORIENTATION']}, the lower row must be MX")
    report.item("upper row setting", settings["CUBE_UPPER_ORIENTATION"] == "R0",
                f"CUBE_UPPER_ORIENTATION is {settings['CUBE_UPPER_ORIENTATION']}, the upper row must be R0")
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    report.item("halo setting", halo >= 10.0, f"MACRO_PLACE_HALO is {settings['MACRO_PLACE_HALO']} um, at least 10")

    # Utilization at floorplan
    core = floorplan.getCoreArea()
    core_area = microns(floorplan, core.dx()) * microns(floorplan, core.dy())
    cell_area = sum(microns(floorplan, inst.getMaster().getWidth()) * microns(floorplan, inst.getMaster().getHeight())
                    for inst in floorplan.getInsts())
    utilization = 100.0 * cell_area / core_area
    report.item("utilization", abs(utilization - 56.0) <= 2.0,
                f"{utilization:.1f}% of {core_area:.0f} um2 at floorplan, target 56 +/- 2")

    # SRAMs
    cube_rams = macros_of(floorplan, CUBE_MASTER)
    turn_rams = macros_of(floorplan, TURN_MASTER)
    report.item("SRAM count", len(cube_rams) == 4 and len(turn_rams) == 1,
                f"{len(cube_rams)} cube and {len(turn_rams)} corner-turn SRAMs, expected 4 and 1")
    if len(cube_rams) != 4 or len(turn_rams) != 1:
        return
    middle_y = (core.yMin() + core.yMax()) / 2
    for index, inst in enumerate(cube_rams):
        box = inst.getBBox()
        lower = box.yMax() <= middle_y
        wanted_row = "lower" if index % 2 == 0 else "upper"
        wanted_orient = "MX" if wanted_row == "lower" else "R0"
        row = "lower" if lower else "upper"
        report.item(f"cube SRAM {index} row", row == wanted_row,
                    f"{inst.getName()} in the {row} row, expected the {wanted_row}")
        report.item(f"cube SRAM {index} orientation", inst.getOrient() == wanted_orient,
                    f"{inst.getOrient()}, expected {wanted_orient} so that its pins face the strip")
    west = [cube_rams[0].getBBox().xMin(), cube_rams[1].getBBox().xMin()]
    east = [cube_rams[2].getBBox().xMin(), cube_rams[3].getBBox().xMin()]
    report.item("half columns", west[0] == west[1] and east[0] == east[1] and max(west) < min(east),
                "half 0 (SRAMs 0 and 1) in the west column, half 1 (SRAMs 2 and 3) in the east column")
    cube_east = max(inst.getBBox().xMax() for inst in cube_rams)
    turn = turn_rams[0]
    turn_box = turn.getBBox()
    report.item("corner-turn SRAM place", turn_box.xMin() > cube_east,
                f"{turn.getName()} at {box_text(floorplan, turn_box)}, east of the cube SRAMs")
    facing = "MX" if turn_box.yMax() <= middle_y else "R0"
    report.item("corner-turn SRAM orientation", turn.getOrient() == facing,
                f"{turn.getOrient()}, expected {facing} so that its pins face the core")

    # Legal macros
    macros = cube_rams + turn_rams
    for inst in macros:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        on_grid = box.xMin() % 5 == 0 and box.yMin() % 5 == 0
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report.item(f"{inst.getName()} legal", inside and on_grid and fixed,
                    f"{box_text(floorplan, box)}, {inst.getPlacementStatus()}")
    crossing = sorted({row.getName() for row in floorplan.getRows() for inst in macros
                       if overlaps(row.getBBox(), inst.getBBox())})
    report.item("rows off the SRAMs", not crossing,
                f"{len(crossing)} rows cross an SRAM, where their Metal1 rails would touch its own Metal1"
                + (f": {crossing[:4]}" if crossing else ""))
    clash = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:]
             if overlaps(a.getBBox(), b.getBBox())]
    report.item("macro overlap", not clash, f"overlapping pairs: {clash}" if clash else "none")

    # Halos
    blockages = [b.getBBox() for b in floorplan.getBlockages() if not b.isSoft()]
    reach = round(10.0 * floorplan.getDbUnitsPerMicron())
    for inst in macros:
        box = inst.getBBox()
        covered = any(b.xMin() <= max(core.xMin(), box.xMin() - reach)
                      and b.yMin() <= max(core.yMin(), box.yMin() - reach)
                      and b.xMax() >= min(core.xMax(), box.xMax() + reach)
                      and b.yMax() >= min(core.yMax(), box.yMax() + reach) for b in blockages)
        report.item(f"{inst.getName()} halo", covered, "a hard placement blockage reaches 10 um or more beyond it")

    # Macros kept their places through placement
    for inst in macros:
        moved = placed.findInst(inst.getName())
        same = moved is not None and moved.getBBox().xMin() == inst.getBBox().xMin() \
            and moved.getBBox().yMin() == inst.getBBox().yMin() and moved.getOrient() == inst.getOrient()
        report.item(f"{inst.getName()} kept", same, "same place and orientation after placement")

    # Output registers at the SRAMs' pins
    reach_um = 40.0
    far = []
    count = 0
    for inst in macros:
        moved = placed.findInst(inst.getName())
        for iterm in moved.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            for sink in flop_inputs(iterm.getNet()):
                count += 1
                box = sink.getInst().getBBox()
                dx = max(box.xMin() - pin.xMax(), pin.xMin() - box.xMax(), 0)
                dy = max(box.yMin() - pin.yMax(), pin.yMin() - box.yMax(), 0)
                if microns(placed, dx + dy) > reach_um:
                    far.append(sink.getInst().getName())
    report.item("read registers", count > 0 and not far,
                f"{count} registers on SRAM outputs, {len(far)} more than {reach_um:.0f} um from their pins"
                + (f": {far[:4]}" if far else ""))

    # Pin sides
    strip_low = max(inst.getBBox().yMax() for inst in cube_rams if inst.getBBox().yMax() <= middle_y)
    strip_high = min(inst.getBBox().yMin() for inst in cube_rams if inst.getBBox().yMin() >= middle_y)
    misplaced = []
    outside_strip = []
    wrong_layer = []
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = "east" if name.startswith("out_") else "west"
        edge, box = pin_edge(placed, bterm)
        if edge != wanted:
            misplaced.append(f"{name} ({edge})")
            continue
        if wanted == "west" and not (strip_low <= box.yMin() and box.yMax() <= strip_high):
            outside_strip.append(name)
        if box.getTechLayer().getRoutingLevel() > placed.getTech().findLayer("Metal5").getRoutingLevel():
            wrong_layer.append(name)
    ports = len([b for b in placed.getBTerms() if b.getSigType() not in ("POWER", "GROUND")])
    report.item("pin sides", not misplaced,
                f"{ports} ports, out_* east and the rest west" + (f"; misplaced: {misplaced[:8]}" if misplaced else ""))
    report.item("pins at the strip", not outside_strip,
                f"west pins between {microns(placed, strip_low):.2f} and {microns(placed, strip_high):.2f} um"
                + (f"; outside: {outside_strip[:8]}" if outside_strip else ""))
    report.item("pin layers", not wrong_layer, "every pin on Metal5 or below" + (f"; above: {wrong_layer[:8]}" if wrong_layer else ""))

    # Legal cells
    unplaced = [inst.getName() for inst in placed.getInsts() if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report.item("placed cells", not unplaced, f"{len(unplaced)} unplaced" + (f": {unplaced[:5]}" if unplaced else ""))
    macro_boxes = [inst.getBBox() for inst in macros]
    on_macro = [inst.getName() for inst in placed.getInsts()
                if not inst.getMaster().isBlock() and inst.isPlaced()
                and any(overlaps(inst.getBBox(), m) for m in macro_boxes)]
    report.item("cells off the SRAMs", not on_macro, f"{len(on_macro)} cells overlap an SRAM")

    # Supplies
    loose = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
             for inst in placed.getInsts() for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    report.item("supply pins", not loose, f"{len(loose)} unconnected" + (f": {loose[:5]}" if loose else ""))

    # Scan chains
    scan_rules(report, placed)


LEVELS = {"dbf_lane": lane_rules}
SETTINGS = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "CUBE_LOWER_ORIENTATION", "CUBE_UPPER_ORIENTATION",
            "MACRO_PLACE_HALO"]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan targets")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    arguments = parser.parse_args()

    report = Report()
    for path in (arguments.config, arguments.floorplan, arguments.placed):
        if not os.path.isfile(path):
            report.item("input", False, f"{path} is missing")
    if report.failures:
        print("FLOORPLAN CHECK FAIL")
        return 1

    print(f"reading the settings of {arguments.config}", flush=True)
    settings = flow_settings(arguments.config, SETTINGS)
    print(f"reading {arguments.floorplan} and {arguments.placed}", flush=True)
    floorplan = read_block(arguments.floorplan)
    placed = read_block(arguments.placed)

    LEVELS[arguments.level](report, settings, floorplan, placed)
    print(f"FLOORPLAN CHECK {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
