#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# LEF: the kit's abstract states no gate area, so check_antennas and the
# router's repair never see the long nets into the macro pins.
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"

# Liberty: 0.04 ns on the address and mask pins is met by no cell at ss.
# Without it the library's default of 0.5 ns binds them in the flow, inside
# the 0.75 ns of the SDC that sign-off holds them to.
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def lef_copy(text):
    out = []
    added = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if line.split()[:2] == ["DIRECTION", "INPUT"]:
            out.append(ANTENNA_LINE)
            added += 1
    return "".join(out), added


def lib_copy(text):
    out = []
    removed = 0
    for line in text.splitlines(keepends=True):
        if SLEW_LIMIT.match(line):
            removed += 1
            continue
        out.append(line)
    return "".join(out), removed


def renamed(text, corner):
    # Both corners read the same typical data. Each needs a library of its
    # own name, or the timer keeps only the first one it reads.
    return re.sub(r"^library\s*\((\w+)\)", lambda m: f"library ({m.group(1)}_{corner})", text, count=1, flags=re.M)


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    kit = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out_dir, exist_ok=True)

    for macro in MACROS:
        lef, added = lef_copy(open(os.path.join(kit, "lef", macro + ".lef")).read())
        lib, removed = lib_copy(open(os.path.join(kit, "lib", macro + "_TT_1p8V_25C.lib")).read())
        if added == 0 or removed == 0:
            sys.exit(f"{macro}: expected input pins and 0.04 ns limits, found {added} and {removed}")
        write_if_changed(os.path.join(args.out_dir, macro + ".lef"), lef)
        for corner in ("slow", "fast"):
            write_if_changed(os.path.join(args.out_dir, f"{macro}_{corner}.lib"), renamed(lib, corner))
        print(f"{macro}: antenna gate area on {added} input pins, {removed} slew limits removed")


if __name__ == "__main__":
    main()
