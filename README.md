# Sonneberg-ALN

Sonneberg-ALN is the feedback-path aligner of the linearizer. It captures a
block of 1,024 complex samples from the transmit reference (west) and the
feedback receiver (north), measures the delay between them in the frequency
domain, removes that delay and the feedback path's response, and streams
time-aligned sample pairs east on a 64-bit valid/ready port. A 192-bit
through bus crosses the block in two register stages. It is one flat
sky130hd block with ten SRAM macros, clocked at 83.33 MHz with a 2:1
synchronous AXI4-Lite clock.

![Placed stepping A0](runs/layout.png)

The picture shows the placed database of run P1.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Block pair, last capture sample to last output, two butterfly units | at most 15,000 cycles | 13,636 cycles | bench run `workload`, CI run C2 of commit 1b014ec |
| Bench runs on the RTL | every run passes | 10 of 10 | CI run C2 |
| Line and branch coverage | 90% each | 99.3% and 97.1% | `signoff run --only coverage` on commit 310c604 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | CI run C2 |
| Core clock at ss 1.60 V 100 C | 12.0 ns, no negative slack | +0.05 ns at global placement, ideal clocks (C2); -0.61 ns after detailed placement before the last pipeline change (P1) | runs C2, P1 |
| Synthesized cells | about 38,000 (estimate) | 98,852, 0.586 mm2 of standard cells | run C2 |
| Utilization at floorplan, plan's definition | 44% | 43.6% (632,042 um2 of cells after scan replacement and 3% for spares) | run C2 |
| Die aspect | 1.98 to 2.02 | 2.00 (2692.84 by 1346.40 um) | run P1 |
| Macro area | at least 2,000,000 um2 | 2,000,950 um2 | run P1 |
| Global route on met1 to met4 | no overflow | 44,351 overflow (trial route); 44,785 at lower density; stopped with GRT-0228 with aligned bank edges | runs P1, P3, P4 |
| Static IR drop | 3% per rail | not run | |
| Setup and hold with extracted parasitics, both modes | no violation | not run | |
| DRC, LVS, antennas | clean | not run | |
| Equivalence, scan chains, spares | as specified | not run | |

Runs are listed in `runs/index.rst`, with a record of each run that
decided something.

## Status

Stepping A0 is not signed off. The RTL, the testbench, the model and the
flow through placement stand; clock trees, routing, GDS and the full
sign-off run come next, and stepping B1 after them.

Closed:

- specification, interface and design review (`doc/`)
- the bit-accurate model, checked against floating point, and its vectors
- the full RTL at size: two butterfly units, ten macros, every unit of the plan
- the self-checking top-level bench, with the throughput figure, each reset
  alone in mid-traffic, coverage and mutants within their bars
- unit benches for the butterfly, the per-bin path and the AXI and register
  file
- constraints for `func` and `shift`, the flow through placement on the
  designed floorplan, the floorplan and placement checks, and
  `signoff run --early` on the placed database, all in CI

Open, each listed in `signoff/pending` or `doc/design_review.rst`:

- the trial global route of the 44% outline overflows, so the outline is
  not frozen and the floorplan or the per-bin path's area must change
  (first of three floorplans); lower placement density (P3) and aligned
  bank edges (P4) did not cure it
- the RTL is 2.6 times the planned cell count, set by the per-bin path
- the four-state reset check (`scripts/xcheck.py`) and the central cut
  count (`scripts/cut_count.tcl`) stand; the scan shift simulation, the
  spare checks and the macro clock-order check wait for the chains, the
  spares and the clock tree
- the phase unwrap of the fit can slip a turn on noise with delays above
  about 4 samples (W1)
- scan stitching, spares, clock trees, routing, GDS, the full sign-off
  run and stepping B1 are not started
- the locked limits plan 76,000 cells where the requirements estimate
  38,000, and the locked pair-cycle limit of 15,000 leaves no room for
  the one-unit option that requirement 3 accepts at about 25,000 cycles;
  the first is listed in `signoff/pending`, and two units are kept

The layout picture is an OpenROAD GUI image of run P1, scaled with
ImageMagick; no committed script makes it yet, since `save_image` fails
headless on this machine.

## Building

The project needs these tools on the PATH, as installed on the team's
machines: `signoff` (the sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A kit in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, unit benches, `signoff run --only lock,design,bench,mutants`, synthesis through global placement with the floorplan and placement checks, and `signoff run --early` on the placed database |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make unit` | the unit benches of the butterfly, the per-bin path and the AXI and register file |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-global-place` | synthesis, floorplan and global placement |
| `make signoff` | the whole flow to GDS and the full sign-off run (hours) |

Every result is rebuilt from the committed files into `build/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/` | bench vectors written by `model/make_cases.py` |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts |
| `scripts/` | floorplan and placement checks, the CI driver |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs, run records and the layout picture |
