#!/usr/bin/env python3
"""Routing-guide density of a global route (a measuring aid, not a check).

Reads the guides that the global route writes for the detailed router
(route.guide) and counts, for each routing cell of the given size, the
guide boxes on met1 and met2 that touch it. The global route counts no
overflow where the demand is pin access, so the densest cells show where
the detailed router will meet shorts (runs/a9-antenna-first.rst: the cells
with the most guides lay where A8's and A9's routes left most markers).
It prints the densest cells and, for each --box, the densest cell inside
it. It fails on a line that it cannot read and on a file with no guide.

    guide_density.py route.guide [--cell 6.9] [--top 12] [--box X0,Y0,X1,Y1 ...]
                     [--level N ...]
"""
import argparse
import collections
import sys

LAYERS = ("met1", "met2")


def read_guides(path, cell, dbu):
    counts = collections.Counter()
    guides = 0
    state = "net"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if state == "net":
                if len(words) != 1:
                    raise ValueError(f"{path}:{number}: net name expected: {line.strip()}")
                state = "open"
            elif state == "open":
                if words != ["("]:
                    raise ValueError(f"{path}:{number}: '(' expected: {line.strip()}")
                state = "box"
            elif words == [")"]:
                state = "net"
            else:
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: guide box expected: {line.strip()}")
                try:
                    x0, y0, x1, y1 = (int(value) / dbu for value in words[:4])
                except ValueError:
                    raise ValueError(f"{path}:{number}: guide box expected: {line.strip()}")
                guides += 1
                if words[4] not in LAYERS:
                    continue
                for gx in range(int(x0 // cell), int((x1 - 1e-6) // cell) + 1):
                    for gy in range(int(y0 // cell), int((y1 - 1e-6) // cell) + 1):
                        counts[(gx, gy)] += 1
    if state != "net":
        raise ValueError(f"{path}: ends inside a net")
    if guides == 0:
        raise ValueError(f"{path}: no guide")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides")
    parser.add_argument("--cell", type=float, default=6.9, help="routing cell size in um")
    parser.add_argument("--dbu", type=float, default=1000.0, help="database units per um")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--box", action="append", default=[], help="x0,y0,x1,y1 in um")
    parser.add_argument("--level", type=int, action="append", default=[],
                        help="also count the cells with at least this many guides (die and boxes)")
    args = parser.parse_args()
    try:
        counts = read_guides(args.guides, args.cell, args.dbu)
    except (OSError, ValueError) as error:
        print(f"guide_density: {error}", file=sys.stderr)
        return 1
    print(f"met1 and met2 guides per {args.cell} um cell, densest first")
    for (gx, gy), count in counts.most_common(args.top):
        print(f"  x {gx * args.cell:8.1f}  y {gy * args.cell:8.1f}  {count}")
    levels = sorted(args.level)
    if levels:
        print("die: " + ", ".join(f"{sum(1 for count in counts.values() if count >= level)} cells at {level} or more"
                                  for level in levels))
    for box in args.box:
        try:
            x0, y0, x1, y1 = (float(value) for value in box.split(","))
        except ValueError:
            print(f"guide_density: box needs four numbers: {box}", file=sys.stderr)
            return 1
        inside = [count for (gx, gy), count in counts.items()
                  if x0 <= gx * args.cell < x1 and y0 <= gy * args.cell < y1]
        line = f"box {box}: densest cell {max(inside) if inside else 0}"
        if inside:
            line += f", mean {sum(inside) / len(inside):.0f}"
        for level in levels:
            line += f", {sum(1 for count in inside if count >= level)} at {level} or more"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
