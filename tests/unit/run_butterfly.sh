#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/butterfly}
mkdir -p "$out"

python3 "$root/tests/unit/butterfly_vectors.py" "$out/vectors.hex"

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
  --top-module butterfly_tb -Mdir "$out/obj" -o butterfly_tb \
  "$root/tests/unit/butterfly_tb.sv" \
  "$root/rtl/butterfly.sv" > "$out/build.log"

"$out/obj/butterfly_tb" +verilator+quiet +vectors="$out/vectors.hex" | tee "$out/sim.log"
grep -q '^UNIT PASS$' "$out/sim.log"
