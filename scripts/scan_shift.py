#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
CHAINS = 9
CLOCKS = {"clk": 0, "axi_clk": 1}
EXTRA_BITS = 16
SIMULATION_SECONDS = 1200

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__\w*dlclkp_\d+$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# NETLIST
# Escaped names lose their backslash, so that a port bit and the net of the
# same name meet.
TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+ | \d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"netlist: cannot read '{text[position:position + 40]}'")
        position = match.end()
        if match.group("escaped"):
            yield match.group("escaped")[1:]
        elif match.group("name"):
            yield match.group("name")
        elif match.group("number"):
            yield match.group("number")
        elif match.group("symbol"):
            yield match.group("symbol")
    if position != len(text):
        fail(f"netlist: cannot read '{text[position:position + 40]}'")


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}            # name -> (direction, width)
        self.cells = {}            # instance -> cell type
        self.pins = {}             # instance -> {pin: [nets]}
        self.assigns = []          # (target, source)
        self.read(list(tokens(path.read_text())))

    def read(self, words):
        position = 0
        modules = 0

        def expect(word):
            nonlocal position
            if words[position] != word:
                fail(f"netlist: expected '{word}' before '{' '.join(words[position:position + 8])}'")
            position += 1

        def net():
            nonlocal position
            name = words[position]
            position += 1
            if words[position] == "[":
                if words[position + 2] != "]":
                    fail(f"netlist: part select on {name} is not read")
                name = f"{name}[{words[position + 1]}]"
                position += 3
            return name

        def expression():
            nonlocal position
            if words[position] == "{":
                position += 1
                nets = []
                while True:
                    nets.append(net())
                    if words[position] == "}":
                        position += 1
                        return nets
                    expect(",")
            if words[position] == ")":
                return []
            return [net()]

        while position < len(words):
            word = words[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    fail("netlist: more than one module, a flat netlist is needed")
                self.module = words[position + 1]
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width = 1
                if words[position] == "[":
                    width = abs(int(words[position + 1]) - int(words[position + 3])) + 1
                    position += 5
                while True:
                    name = words[position]
                    position += 1
                    if word != "wire":
                        self.ports[name] = (word, width)
                    if words[position] == ";":
                        position += 1
                        break
                    expect(",")
            elif word == "assign":
                position += 1
                target = net()
                expect("=")
                source = net()
                expect(";")
                self.assigns.append((target, source))
            elif word == "endmodule":
                position += 1
            else:
                cell = word
                instance = words[position + 1]
                position += 2
                expect("(")
                connections = {}
                while words[position] != ")":
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    connections[pin] = expression()
                    expect(")")
                    if words[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.cells[instance] = cell
                self.pins[instance] = connections


# CHAIN TRACING
# From a net, buffers, inverters and assigns are followed to every SCD pin
# and scan_out port behind them. The parity counts inverters.
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        for instance, cell in netlist.cells.items():
            pins = netlist.pins[instance]
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                if pin in ("A", "SCD", "CLK"):
                    self.loads[nets[0]].append((instance, pin))
                if pin in ("X", "Y", "GCLK", "Q", "Q_N"):
                    self.driver[nets[0]] = (instance, pin)
        for target, source in netlist.assigns:
            self.loads[source].append((None, target))
            self.driver[target] = (None, source)
        self.scan_flops = sorted(instance for instance, pins in netlist.pins.items() if "SCD" in pins)

    def successors(self, net, parity):
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), parity))
            for instance, pin in self.loads[net]:
                if instance is None:
                    pending.append((pin, parity))
                    continue
                cell = self.netlist.cells[instance]
                pins = self.netlist.pins[instance]
                if pin == "SCD":
                    found.append(("flop", instance, parity))
                elif pin == "A" and BUFFER.match(cell) and pins.get("X"):
                    pending.append((pins["X"][0], parity))
                elif pin == "A" and INVERTER.match(cell) and pins.get("Y"):
                    pending.append((pins["Y"][0], parity ^ 1))
        return found

    def clock_of(self, instance):
        net = self.netlist.pins[instance]["CLK"][0]
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in CLOCKS and self.netlist.ports.get(net, ("",))[0] == "input":
                return net
            if net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source is None:
                net = pin
                continue
            cell = self.netlist.cells[source]
            pins = self.netlist.pins[source]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                return None
        return None

    def chain(self, index):
        flops = []
        visited = set()
        parity = 0
        ends = self.successors(f"scan_in[{index}]", 0)
        while True:
            if len(ends) != 1:
                described = ", ".join(f"{kind} {where}" for kind, where, _ in ends[:4]) or "nothing"
                after = flops[-1] if flops else f"scan_in[{index}]"
                return None, f"after {after} the chain reaches {described}"
            kind, where, parity = ends[0]
            if kind == "port":
                if where != index:
                    return None, f"ends on scan_out[{where}]"
                if not flops:
                    return None, "scan_in reaches scan_out without a flop"
                return (flops, parity), None
            if where in visited:
                return None, f"loops back to {where}"
            flops.append(where)
            visited.add(where)
            pins = self.netlist.pins[where]
            ends = []
            for output, inverted in (("Q", 0), ("Q_N", 1)):
                if pins.get(output):
                    ends += self.successors(pins[output][0], parity ^ inverted)


# SIMULATION
# Cells that the kit's cell models do not define (the SRAMs) are compiled as
# black boxes with every pin an input, since no scan path goes through them.
def black_boxes(netlist, models, path):
    defined = set(re.findall(r"^\s*module\s+(\w+)", models.read_text(), re.M))
    widths = defaultdict(dict)
    for instance, cell in netlist.cells.items():
        if cell in defined:
            continue
        for pin, nets in netlist.pins[instance].items():
            widths[cell][pin] = max(widths[cell].get(pin, 1), len(nets))
    lines = []
    for cell, pins in sorted(widths.items()):
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin, width in pins.items():
            lines.append(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return sorted(widths)


def chain_header(chains, path):
    def words(values):
        return "{" + ", ".join(f"32'd{value}" for value in reversed(values)) + "}"

    def flags(values):
        return f"{CHAINS}'b" + "".join(str(value) for value in reversed(values))

    seeds = [random.Random(index).getrandbits(31) | 1 for index in range(CHAINS)]
    path.write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int EXTRA_BITS = {EXTRA_BITS};\n"
        f"localparam bit [32*CHAINS-1:0] LENGTHS = {words([len(flops) for flops, _, _ in chains])};\n"
        f"localparam bit [CHAINS-1:0] INVERTED = {flags([parity for _, parity, _ in chains])};\n"
        f"localparam bit [CHAINS-1:0] ON_AXI_CLK = {flags([CLOCKS[clock] for _, _, clock in chains])};\n"
        f"localparam bit [32*CHAINS-1:0] SEEDS = {words(seeds)};\n")


def cell_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    library = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for path in library + [BENCH]:
        if not path.is_file():
            fail(f"missing file {path}")
    return library


def simulate(netlist_path, library, out, seconds):
    image = out / "scan_shift.vvp"
    build_log = out / "build.log"
    sim_log = out / "sim.log"
    for stale in (image, build_log, sim_log):
        stale.unlink(missing_ok=True)

    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(out),
               "-s", "scan_shift_tb", "-o", str(image)]
    command += [str(path) for path in library]
    command += [str(out / "black_boxes.v"), str(netlist_path), str(BENCH)]
    started = time.monotonic()
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not image.is_file():
        errors = [line for line in build_log.read_text().splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"build failed, see {build_log}")
    print(f"build {time.monotonic() - started:.1f} s")

    started = time.monotonic()
    try:
        with open(sim_log, "w") as log:
            simulated = subprocess.run(["vvp", "-n", str(image)], stdout=log,
                                       stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {seconds} s")
    print(f"simulation {time.monotonic() - started:.1f} s")
    if simulated.returncode != 0:
        fail(f"simulation ended with code {simulated.returncode}, see {sim_log}")
    return sim_log.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=SIMULATION_SECONDS, help="simulation time limit")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist).resolve()
    if not netlist_path.is_file():
        fail(f"missing netlist {netlist_path}")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    library = cell_models()

    # TRACE
    started = time.monotonic()
    netlist = Netlist(netlist_path)
    for port in ("clk", "axi_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"netlist has no port {port}")
    tracer = Tracer(netlist)

    chains = []
    problems = []
    chained = set()
    for index in range(CHAINS):
        traced, problem = tracer.chain(index)
        if traced is None:
            problems.append(f"chain {index}: not traceable, {problem}")
            continue
        flops, parity = traced
        clocks = sorted(str(tracer.clock_of(flop)) for flop in set(flops))
        if clocks[0] != clocks[-1] or clocks[0] not in CLOCKS:
            problems.append(f"chain {index}: flops on clocks {' '.join(sorted(set(clocks)))}")
            continue
        chained.update(flops)
        chains.append((flops, parity, clocks[0]))
        print(f"chain {index}: {len(flops)} flops on {clocks[0]}, {'inverting' if parity else 'not inverting'}, "
              f"{flops[0]} first, {flops[-1]} last")
    left_out = [flop for flop in tracer.scan_flops if flop not in chained]
    if left_out and not problems:
        problems.append(f"{len(left_out)} scan flops on no chain, {' '.join(left_out[:4])}")
    print(f"traced {len(netlist.cells)} cells and {len(tracer.scan_flops)} scan flops in "
          f"{time.monotonic() - started:.1f} s")
    if problems:
        print("\n".join(problems))
        fail("chains are not traceable")

    # SHIFT
    boxes = black_boxes(netlist, library[1], out / "black_boxes.v")
    print(f"black boxes: {' '.join(boxes) or 'none'}")
    chain_header(chains, out / "scan_chains.svh")
    text = simulate(netlist_path, library, out, arguments.seconds)

    for line in text.splitlines():
        if line.startswith("mismatch "):
            print(line)
    results = {}
    for match in re.finditer(r"^chain (\d+): (\d+) bits shifted, (\d+) checked, (\d+) wrong$", text, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    passed = True
    for index, (flops, _, clock) in enumerate(chains):
        if index not in results:
            print(f"chain {index}: no result")
            passed = False
            continue
        shifted, checked, wrong = results[index]
        good = wrong == 0 and checked == EXTRA_BITS + 1 and shifted == len(flops) + EXTRA_BITS
        passed = passed and good
        print(f"chain {index}: length {len(flops)} on {clock}, {shifted} bits shifted, "
              f"{checked} checked, {wrong} wrong, {'PASS' if good else 'FAIL'}")
    verdicts = re.findall(r"^SCAN SHIFT (PASS|FAIL)$", text, re.M)
    if verdicts != ["PASS"] or not passed:
        fail(f"shift through the chains failed, see {out / 'sim.log'}")
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
