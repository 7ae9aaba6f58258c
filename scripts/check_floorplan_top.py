# Top floorplan and scan targets

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan
from check_floorplan import box_text, microns, overlaps, pin_edge

LANE_MASTER = "dbf_lane"
CHANNEL_LIMIT_UM = 40.0
ASPECT_LIMITS = (1.0, 1.3)
WEST_PORTS = ("clk", "clk_csr", "rst_n", "rst_csr_n", "csr_", "scan_")


def lanes_of(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE_MASTER]
    return sorted(found, key=lambda inst: check_floorplan.natural_key(inst.getName()))


# Which edge a top port belongs on, and which stretch of it
def wanted_edge(name):
    if name.startswith("cube_"):
        return "south", "west spine"
    if name.startswith("pc_"):
        return "north", "east spine"
    if name.startswith(WEST_PORTS):
        return "west", None
    return "unknown", None


# The clock port that a clock pin comes from, through clock gates and buffers
def clock_source(net, depth=24):
    for _ in range(depth):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if driver.getMaster().getName().startswith("sg13g2_slgcp"):
            net = driver.findITerm("CLK").getNet()
            continue
        inputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def is_lockup(inst):
    return inst.getMaster().getName().startswith("sg13g2_dllrq")


# The next link of top chain k: a scan flip-flop, a lockup latch, a lane or a scan_out port
def next_top_link(net, k, depth=32):
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    return "port", bterm.getName()
            for sink in current.getITerms():
                if not sink.isInputSignal():
                    continue
                inst = sink.getInst()
                pin = sink.getMTerm().getName()
                if inst.getMaster().getName() == LANE_MASTER and pin == f"scan_in[{k}]":
                    return "lane", inst
                if pin in check_floorplan.SCAN_DATA_PINS and check_floorplan.is_scan_flop(inst):
                    return "flop", inst
                if pin == "D" and is_lockup(inst):
                    return "latch", inst
                if check_floorplan.PASS_THROUGH.match(inst.getMaster().getName()):
                    following += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
        frontier = following
    return None, None


# Follow top chain k from scan_in[k] to its port, as a list of (kind, object)
def trace_top_chain(block, k):
    bterm = block.findBTerm(f"scan_in[{k}]")
    net = bterm.getNet() if bterm is not None else None
    links = []
    seen = set()
    while net is not None:
        kind, found = next_top_link(net, k)
        if kind is None:
            return links, None
        if kind == "port":
            return links, found
        if found.getName() in seen:
            return links, None
        seen.add(found.getName())
        links.append((kind, found))
        if kind == "lane":
            net = found.findITerm(f"scan_out[{k}]").getNet()
        else:
            net = found.findITerm("Q").getNet()
    return links, None


# Scan rules of the top: chains through the top's registers and the lanes
def top_scan_rules(report, block, lanes, chain_count=8, spread=4):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    scan_flops = [inst for inst in flops if check_floorplan.is_scan_flop(inst)]
    report.item("scan flip-flops", scan_flops and len(scan_flops) == len(flops),
                f"{len(scan_flops)} of {len(flops)} top flip-flops have a scan input")
    if not scan_flops:
        return
    enables = [inst.getName() for inst in scan_flops
               if check_floorplan.source_port(inst.findITerm("SCE").getNet(), depth=64) != "scan_en"]
    report.item("scan enable", not enables,
                f"{len(enables)} scan flip-flops not shifted by scan_en" + (f": {enables[:4]}" if enables else ""))

    lane_names = [inst.getName() for inst in lanes]
    chained = {}
    top_counts = []
    register_port_chains = []
    for k in range(chain_count):
        links, end = trace_top_chain(block, k)
        kinds = [kind for kind, _ in links]
        through = [found.getName() for kind, found in links if kind == "lane"]
        problems = []
        if end != f"scan_out[{k}]":
            problems.append(f"ends at {end or 'no port'}")
        if through != lane_names:
            problems.append(f"runs through lanes {through}")
        first_lane = kinds.index("lane") if "lane" in kinds else len(kinds)
        last_lane = len(kinds) - 1 - kinds[::-1].index("lane") if "lane" in kinds else len(kinds)

        # Top clk registers ahead of the first lane
        head = [found for kind, found in links[:first_lane] if kind == "flop"]
        foreign = [inst.getName() for inst in head if clock_source(inst.findITerm("CLK").getNet()) != "clk"]
        if foreign:
            problems.append(f"{len(foreign)} registers ahead of u_lane0 not on clk, such as {foreign[0]}")
        if any(kind != "flop" for kind in kinds[:first_lane]):
            problems.append("a latch ahead of u_lane0")

        # Behind the last lane: nothing, or a lockup latch and the clk_csr segment
        tail = links[last_lane + 1:]
        segment = []
        if tail:
            kind, latch = tail[0]
            if kind != "latch":
                problems.append(f"{tail[0][1].getName()} follows u_lane3 without a lockup latch")
            else:
                gate = clock_source(latch.findITerm("GATE_N").getNet())
                reset = latch.findITerm("RESET_B").getNet()
                tied = reset is not None and any(i.isOutputSignal() and i.getInst().getMaster().getName() == "sg13g2_tiehi"
                                                 for i in reset.getITerms())
                if gate != "clk" or not tied:
                    problems.append(f"lockup latch {latch.getName()} has GATE_N from {gate} and RESET_B "
                                    f"{'tied high' if tied else 'not tied high'}")
            segment = [found for kind, found in tail[1:] if kind == "flop"]
            if any(kind != "flop" for kind, _ in tail[1:]):
                problems.append("more than one latch behind u_lane3")
            foreign = [inst.getName() for inst in segment if clock_source(inst.findITerm("CLK").getNet()) != "clk_csr"]
            if foreign:
                problems.append(f"{len(foreign)} registers behind the lockup latch not on clk_csr, such as {foreign[0]}")
            register_port_chains.append(k)
        if any(kind != "lane" for kind in kinds[first_lane:last_lane + 1]):
            problems.append("top cells between the lanes")

        # The last register before the port is no synchronizer's first stage
        registers = head + segment
        last = registers[-1].getName() if registers else ""
        if end is not None and links and links[-1][0] == "flop" and check_floorplan.SYNC_FIRST_STAGE.search(last):
            problems.append(f"ends on the synchronizer's first stage {last}")

        for inst in registers:
            chained.setdefault(inst.getName(), []).append(k)
        top_counts.append(len(registers))
        detail = f"{len(head)} top clk flip-flops, then {', '.join(through) or 'no lane'}"
        if tail:
            latches = sum(1 for kind, _ in tail if kind == "latch")
            detail += f", {latches} lockup latch and {len(segment)} flip-flops"
        detail += f", ending at {end or 'no port'}"
        report.item(f"scan chain {k}", not problems, detail + (f"; {'; '.join(problems)}" if problems else ""))

    # Every top register on exactly one chain, the clk_csr segment on one
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    twice = [name for name, chains in chained.items() if len(chains) > 1]
    report.item("scan coverage", not missing and not twice,
                f"{len(chained)} top scan flip-flops on the chains, {len(missing)} on none, {len(twice)} on more than one"
                + (f"; off the chains: {missing[:4]}" if missing else ""))
    report.item("clk_csr segment", len(register_port_chains) == 1,
                f"behind a lockup latch on chains {register_port_chains}, on exactly one")
    report.item("scan chain balance", max(top_counts) - min(top_counts) <= spread,
                f"{min(top_counts)} to {max(top_counts)} top flip-flops a chain, at most {spread} apart")

    # Each synchronizer's first stage shifts straight into the stage that it feeds
    for inst in scan_flops:
        if not check_floorplan.SYNC_FIRST_STAGE.search(inst.getName()):
            continue
        kind, following = next_top_link(inst.findITerm("Q").getNet(), -1)
        name = following.getName() if kind in ("flop", "latch") else "no register"
        feeds = [sink.getInst().getName() for sink in inst.findITerm("Q").getNet().getITerms()
                 if sink.getMTerm().getName() == "D"]
        report.item(f"synchronizer {inst.getName()}", name in feeds,
                    f"shifts into {name}, and feeds {feeds}")


def top_rules(report, settings, floorplan, placed):
    # Routing layers
    report.item("max routing layer", settings["MAX_ROUTING_LAYER"] == "Metal5",
                f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, signals stop at Metal5")
    channel_setting = float(settings["TOP_CHANNEL"])
    report.item("channel setting", 0.0 < channel_setting <= CHANNEL_LIMIT_UM,
                f"TOP_CHANNEL is {channel_setting:g} um, at most {CHANNEL_LIMIT_UM:g}")

    # Outline
    die = floorplan.getDieArea()
    width = microns(floorplan, die.dx())
    height = microns(floorplan, die.dy())
    aspect = max(width, height) / min(width, height)
    report.item("die aspect", ASPECT_LIMITS[0] <= aspect <= ASPECT_LIMITS[1],
                f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f}, within {ASPECT_LIMITS[0]} to {ASPECT_LIMITS[1]}")

    # Lane column
    lanes = lanes_of(floorplan)
    report.item("lane count", len(lanes) == 4, f"{len(lanes)} {LANE_MASTER} instances, expected 4")
    if len(lanes) != 4:
        return
    core = floorplan.getCoreArea()
    boxes = [inst.getBBox() for inst in lanes]
    for inst, box in zip(lanes, boxes):
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        on_grid = box.xMin() % 5 == 0 and box.yMin() % 5 == 0
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report.item(f"{inst.getName()} legal", inside and on_grid and fixed,
                    f"{box_text(floorplan, box)}, {inst.getPlacementStatus()}")
        report.item(f"{inst.getName()} orientation", inst.getOrient() == "R0",
                    f"{inst.getOrient()}, every lane R0 so that one abstract serves all four")
    report.item("one column", len({box.xMin() for box in boxes}) == 1,
                "all lanes share their west edge at " + ", ".join(f"{microns(floorplan, b.xMin()):.2f}" for b in boxes))
    south_first = all(boxes[i].yMin() < boxes[i + 1].yMin() for i in range(3))
    report.item("lane order", south_first, "u_lane0 at the south, then 1, 2 and 3 to the north")
    for i in range(3):
        gap = microns(floorplan, boxes[i + 1].yMin() - boxes[i].yMax())
        report.item(f"channel {i}", 0.0 < gap <= CHANNEL_LIMIT_UM,
                    f"{gap:.2f} um between {lanes[i].getName()} and {lanes[i + 1].getName()}, at most {CHANNEL_LIMIT_UM:g}")

    # Spines
    west_spine = microns(floorplan, boxes[0].xMin() - die.xMin())
    east_spine = microns(floorplan, die.xMax() - boxes[0].xMax())
    report.item("west spine", abs(west_spine - float(settings["TOP_WEST_SPINE"])) < 1.0,
                f"{west_spine:.2f} um from the die's west edge to the lanes, TOP_WEST_SPINE {settings['TOP_WEST_SPINE']}")
    report.item("east spine", abs(east_spine - float(settings["TOP_EAST_SPINE"])) < 1.0,
                f"{east_spine:.2f} um from the lanes to the die's east edge, TOP_EAST_SPINE {settings['TOP_EAST_SPINE']}")

    # Keep-outs in the channels
    soft = [b.getBBox() for b in floorplan.getBlockages() if b.isSoft()]
    for i in range(3):
        covered = any(b.xMin() <= boxes[i].xMin() and b.xMax() >= boxes[i].xMax()
                      and b.yMin() <= boxes[i].yMax() and b.yMax() >= boxes[i + 1].yMin() for b in soft)
        report.item(f"channel {i} keep-out", covered, "a soft placement blockage fills the channel")

    # Lanes kept their places through placement
    for inst in lanes:
        moved = placed.findInst(inst.getName())
        same = moved is not None and moved.getBBox().xMin() == inst.getBBox().xMin() \
            and moved.getBBox().yMin() == inst.getBBox().yMin() and moved.getOrient() == inst.getOrient()
        report.item(f"{inst.getName()} kept", same, "same place and orientation after placement")

    # Pin sides
    misplaced = []
    wrong_layer = []
    metal5 = placed.getTech().findLayer("Metal5").getRoutingLevel()
    ports = 0
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = bterm.getName()
        edge, box = pin_edge(placed, bterm)
        wanted, stretch = wanted_edge(name)
        if edge != wanted:
            misplaced.append(f"{name} ({edge})")
            continue
        if stretch == "west spine" and box.xMax() > boxes[0].xMin():
            misplaced.append(f"{name} (east of the west spine)")
        if stretch == "east spine" and box.xMin() < boxes[0].xMax():
            misplaced.append(f"{name} (west of the east spine)")
        if box.getTechLayer().getRoutingLevel() > metal5:
            wrong_layer.append(name)
    report.item("pin sides", not misplaced,
                f"{ports} ports: cube_* south in the west spine, pc_* north in the east spine, the rest west"
                + (f"; misplaced: {misplaced[:8]}" if misplaced else ""))
    report.item("pin layers", not wrong_layer,
                "every pin on Metal5 or below" + (f"; above: {wrong_layer[:8]}" if wrong_layer else ""))

    # Lanes joined to the TopMetal2 straps
    for inst, box in zip(lanes, boxes):
        vias = 0
        for net in placed.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        continue
                    via = shape.getTechVia() or shape.getBlockVia()
                    if via.getBottomLayer().getName() == "TopMetal1" and overlaps(shape, box):
                        vias += 1
        report.item(f"{inst.getName()} supply straps", vias > 0,
                    f"{vias} TopMetal1 to TopMetal2 vias over the lane")

    # Legal cells
    unplaced = [inst.getName() for inst in placed.getInsts() if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report.item("placed cells", not unplaced, f"{len(unplaced)} unplaced" + (f": {unplaced[:5]}" if unplaced else ""))
    lane_boxes = [inst.getBBox() for inst in lanes_of(placed)]
    on_lane = [inst.getName() for inst in placed.getInsts()
               if not inst.getMaster().isBlock() and any(overlaps(inst.getBBox(), b) for b in lane_boxes)]
    report.item("cells off the lanes", not on_lane, f"{len(on_lane)} cells overlap a lane")

    # Spine utilization
    cells = [inst for inst in placed.getInsts() if not inst.getMaster().isBlock()]
    west_area = east_area = 0.0
    for inst in cells:
        box = inst.getBBox()
        area = microns(placed, box.getDX()) * microns(placed, box.getDY())
        if box.xMax() <= lane_boxes[0].xMin():
            west_area += area
        elif box.xMin() >= lane_boxes[0].xMax():
            east_area += area
    rows = microns(placed, core.dy())
    west_room = microns(placed, lane_boxes[0].xMin() - core.xMin()) * rows
    east_room = microns(placed, core.xMax() - lane_boxes[0].xMax()) * rows
    report.note("spine utilization", f"west {100.0 * west_area / west_room:.1f}% of {west_room:.0f} um2, "
                f"east {100.0 * east_area / east_room:.1f}% of {east_room:.0f} um2")

    # Supplies
    loose = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
             for inst in placed.getInsts() for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    report.item("supply pins", not loose, f"{len(loose)} unconnected" + (f": {loose[:5]}" if loose else ""))

    # Scan chains
    top_scan_rules(report, placed, lanes_of(placed))


check_floorplan.LEVELS["dbf"] = top_rules
check_floorplan.SETTINGS += ["TOP_CHANNEL", "TOP_WEST_SPINE", "TOP_EAST_SPINE"]

if __name__ == "__main__":
    sys.exit(check_floorplan.main())
