#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/unit/unit_clocks}
srams=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out/models"

# OpenRAM models with VERBOSE cleared, to keep every access out of the log
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  grep -q "parameter VERBOSE = 1 ;" "$srams/$macro.v"
  sed "s/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/" "$srams/$macro.v" > "$out/models/$macro.v"
done

# The top-level bench with a monitor on every clock gate cell
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
(cd "$root" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module aligner_tb -Mdir "$out/obj" -o aligner_tb \
  "$out/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  tests/unit/unit_clock_monitor.sv \
  $(for f in $files; do echo "$rtl/$(basename $f)"; done) \
  tb/aligner_tb.sv) > "$out/build.log" 2>&1

# Every run of design.json with the gated clock checks on
python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['bench']['plusargs']))" > "$out/runs.txt"
failed=0
solves=0
while read -r args; do
  log="$out/$(echo "$args" | tr -d '+' | tr ' =' '_-').log"
  (cd "$root" && "$out/obj/aligner_tb" +unit_clocks $args +period_ns=12 > "$log" 2>&1) || true
  checked=$(sed -n 's/^UNIT CLOCKS equalize rule over \([0-9]*\) solves$/\1/p' "$log")
  solves=$((solves + ${checked:-0}))
  if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "FAIL  $args ($(grep -m 1 ERROR "$log" || tail -n 1 "$log"))"
    failed=1
  elif test -z "$checked"; then
    echo "FAIL  $args (no count from the equalize rule)"
    failed=1
  else
    echo "PASS  $args (solves checked: $checked)"
  fi
done < "$out/runs.txt"

# A rule that saw no solve has checked nothing
test "$(wc -l < "$out/runs.txt")" -gt 0
test $solves -gt 0 || { echo "FAIL  no run reached fit_done with the equalize rule bound"; failed=1; }
test $failed -eq 0 && echo "UNIT PASS"
