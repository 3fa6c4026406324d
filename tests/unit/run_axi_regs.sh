#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/axi_regs}
mkdir -p "$out"

verilator --binary --timing -j 4 \
  --top-module axi_regs_tb -Mdir "$out/obj" -o axi_regs_tb \
  "$root/tests/unit/axi_regs_tb.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/axi_slave.sv" \
  "$root/rtl/regs.sv" > "$out/build.log"

"$out/obj/axi_regs_tb" +verilator+quiet | tee "$out/sim.log"
grep -q '^UNIT PASS$' "$out/sim.log"
