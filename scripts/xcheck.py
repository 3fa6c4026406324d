#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck_tb.sv"
NETLIST = ROOT / "build" / "flow" / "results" / "sky130hd" / "aligner" / "base" / "1_2_yosys.v"
SIMULATION_SECONDS = {"rtl": 300, "netlist": 1200}


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def require(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


# SRAM MODELS
# The OpenRAM models have no timescale and declare mem below its first use,
# which Icarus rejects, so a copy with the declaration moved up is compiled.
# VERBOSE is cleared to keep every read and write out of the log.
def sram_copy(source, target):
    text = source.read_text()
    declaration = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        fail(f"{source.name}: expected one mem declaration, found {len(found)}")
    text = declaration.sub("", text)

    anchor = re.compile(r"^(\s*parameter T_HOLD\b[^\n]*\n)", re.M)
    if len(anchor.findall(text)) != 1:
        fail(f"{source.name}: T_HOLD parameter not found")
    text = anchor.sub(lambda match: match.group(1) + found[0], text)

    verbose = re.compile(r"parameter VERBOSE = 1 ;")
    if len(verbose.findall(text)) != 1:
        fail(f"{source.name}: VERBOSE parameter not found")
    text = verbose.sub("parameter VERBOSE = 0 ;", text)

    target.write_text("`timescale 1ns/1ps\n" + text)
    return target


def library_files(out, macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    srams = Path(pdk) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "verilog"
    models = out / "models"
    models.mkdir(parents=True, exist_ok=True)

    files = [require(cells / "primitives.v"), require(cells / "sky130_fd_sc_hd.v")]
    for macro in macros:
        source = require(srams / f"{macro}.v")
        files.append(sram_copy(source, models / f"{macro}.v"))
    return files


# BUILD AND RUN
def run(view, design_files, library, out, seconds):
    folder = out / view
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "xcheck.vvp"
    build_log = folder / "build.log"
    sim_log = folder / "sim.log"
    for stale in (image, build_log, sim_log):
        stale.unlink(missing_ok=True)

    # The cell models end with `timescale 1ns/1ps, which the design files
    # after them inherit.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
               "-s", "xcheck_tb", "-o", str(image), str(BENCH)]
    command += [str(path) for path in library]
    command += [str(path) for path in design_files]

    started = time.monotonic()
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not image.is_file():
        errors = [line for line in build_log.read_text().splitlines()
                  if "error" in line.lower() or "failed" in line.lower()]
        print("\n".join(errors[:20]))
        print(f"{view}: build failed, see {build_log}")
        return False
    build_seconds = time.monotonic() - started

    started = time.monotonic()
    try:
        with open(sim_log, "w") as log:
            simulated = subprocess.run(["vvp", "-n", str(image)], stdout=log,
                                       stderr=subprocess.STDOUT,
                                       timeout=seconds)
    except subprocess.TimeoutExpired:
        print(f"{view}: simulation did not finish in {seconds} s")
        return False
    sim_seconds = time.monotonic() - started

    text = sim_log.read_text()
    for line in text.splitlines():
        if line.startswith("unknown ") or re.match(r"^\d+ passed, \d+ failed$", line):
            print(f"{view}: {line}")
    print(f"{view}: build {build_seconds:.1f} s, simulation {sim_seconds:.1f} s")

    counts = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    verdicts = re.findall(r"^XCHECK (PASS|FAIL)$", text, re.M)
    if simulated.returncode != 0 or counts is None or len(verdicts) != 1:
        print(f"{view}: simulation ended without a verdict, see {sim_log}")
        return False
    return verdicts[0] == "PASS" and int(counts.group(2)) == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", nargs="?", choices=["rtl", "netlist", "all"], default="all")
    parser.add_argument("--out", default=str(ROOT / "build" / "xcheck"))
    parser.add_argument("--netlist", default=str(NETLIST))
    parser.add_argument("--seconds", type=int, help="simulation time limit")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY",
                        help="compile COPY in place of the design file FILE")
    arguments = parser.parse_args()

    design = json.loads(require(ROOT / "design.json").read_text())
    rtl_files = [ROOT / name for name in design["files"]]
    for swap in arguments.swap:
        original, _, copy = swap.partition("=")
        if ROOT / original not in rtl_files:
            fail(f"--swap {original} is not a design file")
        rtl_files[rtl_files.index(ROOT / original)] = Path(copy)
    for path in rtl_files:
        require(path)
    require(BENCH)

    out = Path(arguments.out).resolve()
    library = library_files(out, design["macros"])

    views = ["rtl", "netlist"] if arguments.view == "all" else [arguments.view]
    results = {}
    for view in views:
        seconds = arguments.seconds or SIMULATION_SECONDS[view]
        if view == "rtl":
            results[view] = run(view, rtl_files, library, out, seconds)
        else:
            results[view] = run(view, [require(arguments.netlist)], library, out, seconds)

    for view in views:
        print(f"XCHECK {view.upper()} {'PASS' if results[view] else 'FAIL'}")
    if all(results.values()):
        print("XCHECK PASS")
        return 0
    print("XCHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
