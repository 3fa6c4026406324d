#!/usr/bin/env python3
"""Congestion map of a global route as a PNG.

Reads the global router's congestion report (the file that global_route
writes with -congestion_report_file) and the die and macro outlines of the
routed database, and draws the overflow of each 20 um square: grey where no
edge overflows, yellow to red with the overflow, macros outlined in blue.
It prints the total overflow and the share of it inside macro outlines, and
fails on a report that it cannot read or that names no overflow box.

    congestion_map.py --report R --db X.odb --out map.png
"""
import argparse
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

BIN_UM = 20.0
DUMP = r"""
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "DIE [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]"
  }
}
"""
ENTRY = re.compile(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def fail(message):
    print(f"CONGESTION MAP FAIL: {message}")
    sys.exit(1)


def outlines(db):
    script = Path("/tmp") / f"congestion_map_{Path(db).stem}.tcl"
    script.write_text(DUMP)

    env = dict(os.environ, MAP_DB=str(db))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True, env=env)
    die = None
    macros = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DIE"]:
            die = (float(words[1]), float(words[2]))
        elif words[:1] == ["MACRO"]:
            macros.append((words[1], *map(float, words[2:6])))
    if die is None:
        fail(f"no die area read from {db}")
    return die, macros


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels per 20 um square")
    arguments = parser.parse_args()

    report = Path(arguments.report)
    if not report.is_file():
        fail(f"missing report {report}")
    text = report.read_text()
    blocks = text.split("violation type:")[1:]
    if not blocks:
        fail(f"{report} names no overflow box")
    (die_x, die_y), macros = outlines(arguments.db)
    columns = int(die_x // BIN_UM) + 1
    rows = int(die_y // BIN_UM) + 1
    grid = [[0] * columns for _ in range(rows)]
    total = inside = 0
    for block in blocks:
        match = ENTRY.search(block)
        if not match:
            fail(f"cannot read the entry '{block.strip()[:80]}'")
        overflow = int(match.group(1))
        x0, y0, x1, y1 = map(float, match.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        grid[min(rows - 1, int(y // BIN_UM))][min(columns - 1, int(x // BIN_UM))] += overflow
        total += overflow
        if any(a <= x <= c and b <= y <= d for _, a, b, c, d in macros):
            inside += overflow

    scale = arguments.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    peak = max(max(row) for row in grid) or 1
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            if value == 0:
                colour = (224, 224, 224)
            else:
                level = min(1.0, (value / peak) ** 0.5)
                colour = (255, int(230 * (1 - level)), 0)
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                for dx in range(scale):
                    offset = (y * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)
    for _, a, b, c, d in macros:
        xa, xc = int(a / BIN_UM * scale), min(width - 1, int(c / BIN_UM * scale))
        yb, yd = int(b / BIN_UM * scale), min(height - 1, int(d / BIN_UM * scale))
        for x in range(xa, xc + 1):
            for y in (yb, yd):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes((0, 60, 200))
        for y in range(yb, yd + 1):
            for x in (xa, xc):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes((0, 60, 200))
    png(arguments.out, width, height, pixels)
    share = 100.0 * inside / total if total else 0.0
    print(f"overflow {total} in {len(blocks)} entries, {inside} ({share:.1f}%) inside {len(macros)} macro outlines; "
          f"peak {peak} in a {BIN_UM:.0f} um square; map {arguments.out} ({width} x {height})")


if __name__ == "__main__":
    main()
