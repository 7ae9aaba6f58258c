#!/usr/bin/env python3
# Bridge reset crossings

import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCOPE = ("u_csr.", "u_sequencer.")
REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
             "$dffsr", "$dffsre"}
ASYNC_PINS = {"ARST": "ARST_POLARITY", "ALOAD": "ALOAD_POLARITY", "CLR": "CLR_POLARITY", "SET": "SET_POLARITY"}
CONE_PINS = ("D", "EN", "SRST", "AD")


def say(text):
    print(text, flush=True)


# Copy the RTL and apply a patch to the copy
def patched_rtl(work, patch):
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    say(f"bridge reset check: applying {patch} to a copy of the RTL in {copy}")
    subprocess.run(["patch", "-p1", "-d", str(copy.parent), "-i", str(Path(patch).resolve())], check=True)
    return copy


# Elaborate the top with the lane as a black box
def elaborate(work, rtl):
    lane_text = (rtl / "dbf_lane.sv").read_text()
    header = re.search(r"module dbf_lane\b.*?\);\n", lane_text, re.S)
    stub = work / "dbf_lane_stub.sv"
    stub.write_text(header.group(0) + "endmodule\n")
    top_files = json.loads((ROOT / "designs/dbf.json").read_text())["files"]
    lane_files = set(json.loads((ROOT / "designs/dbf_lane.json").read_text())["files"])
    shared = {"rtl/dbf_pkg.sv", "rtl/dbf_sync.sv", "rtl/dbf_reset_sync.sv"}
    sources = [str(rtl / Path(name).name) for name in top_files if name not in lane_files or name in shared]
    sources += [str(rtl / "dbf_clock_gate.sv"), str(stub)]
    netlist = work / "dbf.json"
    script = work / "elaborate.ys"
    script.write_text(f"read_slang --top dbf {' '.join(sources)}\nhierarchy -top dbf\nproc\nflatten\n"
                      f"opt_clean\nwrite_json {netlist}\n")
    say(f"bridge reset check: elaborating {len(sources)} files")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        say(result.stdout + result.stderr)
        say("bridge reset check: elaboration failed")
        return None
    return json.loads(netlist.read_text())["modules"]["dbf"]


# Find each register's name, reset and cone inputs
def registers(module):
    # Name a register by its driver, else by its deepest net name
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int) and name.count(".") >= names.get(bit, "").count("."):
                names[bit] = name
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name
    found = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in REGISTERS:
            continue
        asynchronous = False
        for pin, polarity in ASYNC_PINS.items():
            bits = cell["connections"].get(pin)
            if bits is None:
                continue
            active = str(int(cell["parameters"].get(polarity, "1"), 2) & 1)
            if any(isinstance(bit, int) or bit == active for bit in bits):
                asynchronous = True
        q_bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
        else:
            name = next((names[bit] for bit in q_bits if bit in names), cell_name)
        found[cell_name] = {"name": name, "asynchronous": asynchronous, "q": q_bits}
    return found, drivers


# Walk back from a register's inputs to the registers that drive them
def cone(module, drivers, found, cell_name):
    cells = module["cells"]
    seen = set()
    sources = set()
    stack = [bit for pin in CONE_PINS for bit in cells[cell_name]["connections"].get(pin, [])
             if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            continue
        if driver in found:
            if found[driver]["asynchronous"]:
                sources.add(found[driver]["name"])
            continue
        cell = cells[driver]
        if cell["type"] == "dbf_lane":
            sources.add(f"{driver}.outputs")
            continue
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                stack.extend(b for b in cell["connections"][pin] if isinstance(b, int))
    return sources


def main():
    parser = argparse.ArgumentParser(description="registers without reset in the register bridge "
                                     "that sample registers of an asynchronous reset")
    parser.add_argument("--work", default="build/checks/bridge_reset")
    parser.add_argument("--reasons", default=str(ROOT / "scripts/bridge_reset.toml"))
    parser.add_argument("--patch", help="a patch to the RTL, applied to a copy")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = patched_rtl(work, args.patch) if args.patch else ROOT / "rtl"

    module = elaborate(work, rtl)
    if module is None:
        return 1
    found, drivers = registers(module)
    entries = tomllib.loads(Path(args.reasons).read_text())["register"]

    # Group the bits of each register without reset
    groups = {}
    for cell_name, register in found.items():
        if register["asynchronous"] or not register["name"].startswith(SCOPE):
            continue
        groups.setdefault(register["name"], set()).update(cone(module, drivers, found, cell_name))
    say(f"bridge reset check: {len(groups)} registers without reset in the bridge")

    # Judge each against its reason
    failed = False
    used = set()
    for name in sorted(groups):
        sources = sorted(groups[name])
        if not sources:
            say(f"  {name:40s} no register of an asynchronous reset  PASS")
            continue
        entry = next((e for e in entries if e["name"] == name), None)
        if entry is None:
            say(f"  {name:40s} samples {', '.join(sources)}: no reason listed  FAIL")
            failed = True
            continue
        used.add(name)
        unexpected = [s for s in sources if not any(fnmatch.fnmatchcase(s, p) for p in entry["sources"])]
        if unexpected:
            say(f"  {name:40s} samples {', '.join(unexpected)}, beyond its reason  FAIL")
            failed = True
        else:
            say(f"  {name:40s} samples {len(sources)} reset registers, as listed  PASS")
    for entry in entries:
        if entry["name"] not in used:
            say(f"  {entry['name']:40s} listed, but samples no register of an asynchronous reset  FAIL")
            failed = True

    say("bridge reset check: FAIL" if failed else "bridge reset check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
