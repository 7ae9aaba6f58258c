# Four-state reset check

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IVERILOG = "/usr/local/bin/iverilog"
VVP = "/usr/local/bin/vvp"
SRAM_MODELS = Path("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CELL_MODELS = Path("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
MODELS = [
    SRAM_MODELS / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    CELL_MODELS / "sg13g2_stdcell.v",
    CELL_MODELS / "sg13g2_udp.v",
]
LEVELS = {
    "dbf": ("designs/dbf.json", "scripts/reset_x_dbf_tb.sv", "reset_x_dbf_tb"),
    "dbf_lane": ("designs/dbf_lane.json", "scripts/reset_x_lane_tb.sv", "reset_x_lane_tb"),
}


def say(text):
    print(text, flush=True)


# Copy the RTL and apply a patch to the copy
def patched_rtl(work, patch):
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    say(f"reset check: applying {patch} to a copy of the RTL in {copy}")
    subprocess.run(["patch", "-p1", "-d", str(copy.parent), "-i", str(Path(patch).resolve())], check=True)
    return copy


def run_level(level, work, rtl):
    design, bench, top = LEVELS[level]
    files = json.loads((ROOT / design).read_text())["files"]
    sources = [rtl / Path(name).name for name in files] + [rtl / "dbf_clock_gate.sv"]
    missing = [str(path) for path in sources + MODELS + [ROOT / bench] if not path.exists()]
    if missing:
        say(f"reset check {level}: missing {', '.join(missing)}")
        return False

    # Compile
    image = work / f"{level}.vvp"
    command = [IVERILOG, "-g2012", "-gsupported-assertions", "-o", str(image), "-s", top,
               str(ROOT / bench)] + [str(path) for path in sources + MODELS]
    say(f"reset check {level}: compiling {len(sources)} RTL files with Icarus")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / f"{level}.compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        say(f"reset check {level}: compile failed, see {work / f'{level}.compile.log'}")
        say("\n".join(line for line in compiled.stderr.splitlines() if "error" in line.lower())[:2000])
        return False

    # Simulate
    say(f"reset check {level}: simulating")
    try:
        run = subprocess.run([VVP, "-n", str(image)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        say(f"reset check {level}: simulation timed out")
        return False
    (work / f"{level}.run.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith("reset check") or line.startswith("  "):
            say(line)
    # An RTL assertion that fires fails the level too
    fired = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("ERROR")]
    for line in fired[:5]:
        say(f"reset check {level}: assertion fired: {line}")
    verdict = f"reset check {level}: PASS"
    return run.returncode == 0 and verdict in lines and not fired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["dbf", "dbf_lane", "both"], default="both")
    parser.add_argument("--patch", help="a patch to the RTL, applied to a copy")
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset_x"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in (IVERILOG, VVP):
        if not Path(tool).exists():
            say(f"reset check: {tool} is missing")
            say("reset check: FAIL")
            return 1
    rtl = patched_rtl(work, args.patch) if args.patch else ROOT / "rtl"

    levels = ["dbf", "dbf_lane"] if args.level == "both" else [args.level]
    results = {level: run_level(level, work, rtl) for level in levels}
    for level, passed in results.items():
        say(f"  {level:10s} {'PASS' if passed else 'FAIL'}")
    passed = all(results.values())
    say(f"reset check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
