#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/bin_path}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

python3 "$root/tests/unit/bin_path_vectors.py" --out "$out/vectors.txt"

# The clock gates are the project's wrapper around the kit's functional cell model.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s bin_path_tb -o "$out/bin_path_tb.vvp" \
  "$root/tests/unit/bin_path_tb.sv" \
  "$root/rtl/bin_path.sv" \
  "$root/rtl/xspec.sv" \
  "$root/rtl/cordic.sv" \
  "$root/rtl/fit.sv" \
  "$root/rtl/divider.sv" \
  "$root/rtl/eq_pass.sv" \
  "$root/rtl/clock_gate.sv" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v"

vvp -n "$out/bin_path_tb.vvp" +vectors="$out/vectors.txt" | tee "$out/sim.log"
grep -q '^UNIT PASS$' "$out/sim.log"
