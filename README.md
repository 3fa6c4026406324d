# Sonneberg-ALN

Sonneberg-ALN is the feedback-path aligner of the linearizer. It captures a
block of 1,024 complex samples from the transmit reference (west) and the
feedback receiver (north), measures the delay between them in the frequency
domain, removes that delay and the feedback path's response, and streams
time-aligned sample pairs east on a 64-bit valid/ready port. A 192-bit
through bus crosses the block in two register stages. It is one flat
sky130hd block with ten SRAM macros, clocked at 83.33 MHz with a 2:1
synchronous AXI4-Lite clock.

![Stepping A0, routed](runs/layout.png)

The picture is the GDS of run A4, the release run of stepping A0 (the
outline grown by 20%, feedback banks turned to face the middle column),
drawn by `make layout-picture` with met3, met4, the n-wells and the cell
outlines. Its detailed route is not finished (below). The flow now builds
the outline grown by 35% (run a35k), which has no GDS yet.

**Release 1.0** is commit 477a2e0 (`runs/release-1.0.rst`). It is not signed
off: stepping A0 (run A4, `make signoff` from a clean checkout) ended
`SIGNOFF OPEN` with 19 checks passed and ten open; stepping B1 (run B1R on
A4's database) ended `SIGNOFF FAIL` (18 checks pass). Since the release,
run A5 (`make signoff` from a clean checkout) closed the grid and IR-drop
misses, and the floorplan of run a35k routes globally without overflow
after the clock tree (`runs/a5-routing-cells.rst`); the state of both
steppings is given under Status.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block pair, last capture sample to last output, two butterfly units | at most 15,000 cycles | 13,638 cycles | CI run C5, dedac0b |
| Bench runs on the RTL | every run passes | 14 of 14 | CI run C5, dedac0b |
| Line and branch coverage | 90% each | 99.29% and 97.16% | CI run C5, dedac0b |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | CI run C5, dedac0b |
| Cells | about 38,000 estimated, about 42,000 placed | 51,265 standard cells after synthesis (0.509 mm2); 62,068 placed cells without the taps (scan, spares and buffers included) | runs F2 (synthesis) and F1b (placement), 7444c4f |
| Utilization at floorplan, plan's definition | 44% starting utilization | 23.1% on the outline grown by 35% (558,981 um2 of cells after scan replacement and 3% for spares over 2,490,106 um2); 44.0% on the frozen outline did not route | run a35k, floorplan check, 0f9adbf |
| Die area and aspect | at most 3,440,000 um2, 1.98 to 2.02 | 4,639,850 um2, 2.00 (3046.12 by 1523.20 um), a listed miss; 4,124,996 um2 in runs A4 and A5 | run a35k, 0f9adbf |
| Macro area | at least 2,000,000 um2 | 2,000,951 um2 | run J2 |
| Global route on met1 to met4 | no overflow | after the tree: 0 on the outline grown by 35% with the macro rows in their routing cells (a35k); 1,963 on the 20% outline (A2, A4, A5), 88 and 202 on the 35% and 40% outlines before the routing-cell rule (g35, g40); at the 44% outline 39,020 (J0) and 12,312 on the first floorplan (A1) | run a35k, 0f9adbf; runs A5 (adac9d3), g35, g40, J0 (79eb409), A1 |
| Setup and hold, extracted parasitics, both modes | no violation | setup -19.65 ns at ss and -2.48 ns at tt, hold -1.277 ns at ss and -0.435 ns at ff, on the 20% outline; no repair runs on the route. On a35k's global route: setup -2.19 ns, and -0.97 ns after repair on the route (a35kr, estimates) | run A5 sign-off, adac9d3; a35k and a35kr route logs |
| SRAM clock 0 to 300 ps after its capture flops, with hold and 50 ps (R8) | every macro, ss and ff | routed: 8 of 10 at ss, 1 of 10 at ff | runs A4 and A5, `make clock-check` |
| clk and axi_clk mean insertion | within 50 ps | after the tree 33 ps apart at ss and 8 ps at ff (J2); on the routed database 2,004 ps at ss and 660 ps at ff (A5) | runs J2 and A5, `make clock-check` |
| Power | none set | 129.1 mW (bench workload, `runs/signoff.csv`) | run A5 sign-off |
| Detailed route, antennas, DRC, LVS | clean | A5: 20,136 router violations after five passes (sign-off reads 18,639 and 6,583 DRC faults); A4: 1,859 antenna nets, LVS 304 shorts; a35k (no global overflow): 72,923, 51,508, 49,233, 10,742, 7,508, 6,356, 5,375, 5,006 and 4,263 after passes 0 to 8 of 15, still routing when the session's runs stopped (no database) | run A5 sign-off, run A4 sign-off, run a35k |
| Static IR drop | 3% per rail | VSS 21.3 mV (1.18%), VDD 21.0 mV (1.16%), fed from the met5 pins on the west and east edges | run A5 sign-off (ir), adac9d3 |
| Equivalence | proved | final against synthesized netlist and RTL against netlist both pass | run A4 sign-off (equiv, rtl) |
| Scan chains | every flop in a chain | 9 chains, 7,903 scan flops, stitched on the final places; shift simulation passes on the final netlist | run A4, `make scan-shift` |
| Spares | 3% of the cell area, one within 100 um of every cell | 3,074 cells in 164 clusters, 3.75% on the final database, every cell within 76.8 um of one; reset spares near 94.7% of the register file | run A4, `make spare-check` |
| Crossings, structure, four-state reset | pass | pass | run A4 sign-off, `make final-xcheck` |

Runs are listed in `runs/index.rst`, with a record of each run that
decided something: `runs/a1-first-full-pass.rst` (the first full pass),
`runs/f1-data-flow-floorplan.rst` (the floorplan redesigned from the data
flow), `runs/j2-grown-outline.rst` (the turned banks, the grown outline
and the routed run A2S, whose sign-off figures are in `runs/signoff.csv`),
`runs/r2-channel-loads.rst` (write strips, the second butterfly's
fence, the east end of the channel, run A3 and the ECO stage),
`runs/release-1.0.rst` (release runs A4 and B1R) and
`runs/a5-routing-cells.rst` (run A5, the grown outlines, the macro edges in
their routing cells, the floorplan a35k that routes globally, repair on
the route).

## Status

Neither stepping is signed off. Only `SIGNOFF PASS` from the installed
`signoff` command signs a level off; no check of the project stands in for
one of its checks, and no row of `signoff/pending` has a 'tool:' reason.

Stepping A0 after the release. Run A5, `make signoff` from a clean
checkout of adac9d3, repeated A4 on the 20% outline with the clock tree's
supply fix: every supply pin is on its net and the static drop is 1.18%,
so grid and IR drop pass (its verdict was `SIGNOFF FAIL` only because
their pending rows still stood; they are removed). The outline grown by 35%
with the macro rows moved into their global-routing cells and the bay's
mouth held to 45% (run a35k, commit 0f9adbf) is the first floorplan whose
global route after the tree has no overflow (setup -2.19 ns on its
estimates, against -13.56 ns on the 20% outline). Its detailed route
converges faster than the 20% outline's after the third pass (10,742
against 30,803) but slowly after it (72,923, 51,508, 49,233, 10,742, 7,508, 6,356, 5,375, 5,006 and 4,263 after passes 0 to 8), and it was still routing when the
session's runs stopped, so a35k has no routed database, GDS or sign-off
yet (`runs/a5-routing-cells.rst`).

Stepping A0, release run A4. `make signoff` ran from a clean checkout
(`runs/release-1.0.rst`: it started on 55536a5 and stopped at the global
route, since `flow-finish` called the flow's own 30-pass route; commit
018267b fixed the dependency and the run went on from the clock tree's
database, which that commit does not change). No floorplan at the 44%
outline of the requirements routed globally after the clock tree (A1
12,312 overflow, F1b 22,693, F4a 50,562, J0 39,020), so the die is grown by
20% at 2:1 (2872.24 by 1436.16 um, 29.0% utilization), which misses the
die-area goal. On that outline the global route leaves 1,963 overflow and
detailed routing 20,497 violations after five passes. Sign-off:
`SIGNOFF OPEN`, 19 checks pass (design, size, structure, crossings, equivalence, the RTL
comparison, the bench, gate simulation, coverage, mutants, placement,
macros, power, parasitics, corners, the SDC checks and the lock); grid,
routing, antennas, IR drop, DRC, LVS, slack, clocks, electrical and the
die-area goal are open, each in `signoff/pending` with its figure. The own
scan-shift, spare, floorplan and four-state checks pass; the clock check
fails at ss and ff.

Stepping B1 after the release, run B1S on A5's database
(`runs/a5-routing-cells.rst`): the same ECO (2,555 router violations on the
change's 136 nets, 42 li1 polygons in the XOR, 121 li1 changes in the
frozen check); grid and IR drop now pass, and B1's sign-off ends
`SIGNOFF FAIL` only on their stale pending rows (removed), with 19 checks
passed and the rest open as below.

Stepping B1, run B1R (`runs/release-1.0.rst`). `make signoff-b1` in the
same clone ran the patches, benches and the XOR's own test (all pass) and
the ECO on A4's database: every tap found, 67 spares used, the new gates'
simulation passes, and A0's wires are kept. The ECO stopped once on a
macro pin without an access point (DRT-1231), and ran again with that net
named in `ECO_EXTRA_NETS`, as the script provides. Its route of the change
leaves 2,634 router violations on the 136 touched nets (16,573 in all),
which run through A0's densest violations around the fit unit, so the
script's own check fails; the XOR through li1 finds 47 li1 polygons, the
li1 enclosures of the contacts at the spares' pins, so B1 is not
metal-only by the requirements' measure. B1's sign-off: `SIGNOFF FAIL`,
18 checks pass (equivalence with the patched RTL and the RTL comparison
among them); frozen (the same li1 changes), routing, DRC, LVS, antennas,
slack, electrical, clocks, grid, IR drop and the die-area goal stood in
`signoff/pending` under `aligner_b1` (grid and IR drop pass since B1S). Its crossings check failed on a stale
configuration entry; with A0's entries (this release) `--only crossings`
passes on the same database. Hand-off views of both steppings build
with `make handoff` (`runs/release-1.0.rst`).

Open (each in `signoff/pending` or `doc/design_review.rst`):

- the detailed route: on the 20% outline five passes leave 20,136
  violations (A5); on a35k's outline, without global overflow, nine passes
  leave 4,263 (about 15% fewer a pass at the end); 60% of A5's faults lie in
  two 200 um squares of the control box and the fit unit (met1 shorts), so
  the next step lowers the density there and reserves more met1 and met2 in
  the global route
- repair on the route: it works once the route has no overflow (a35kr:
  setup -2.19 to -0.97 ns, hold +0.10 ns on the route's estimates), but
  antenna repair inserted 8,649 to 1,277 diodes in five rounds without
  converging, so both stay off until the antenna count is understood
- the ECO stage of A0 (`make flow-eco`, `flow/eco.tcl`) now keeps wires and
  guides as B1's script does (`flow/wires.tcl`); it has not yet run on a
  routed database
- the die-area goal (outline grown by 35%) and the 44% starting utilization
- the clock trees: 7.8 ns mean insertion at ss on the routed database,
  1,404 ps of skew, SRAM clock windows at ff (FR6)
- B1: the route of the change and the XOR through li1 (below and
  `eco/README.rst`)
- W1: the phase unwrap slips a turn on full-band noise above 1.5 samples of
  delay (2 of 160 blocks up to 1.5 samples, 72 of 80 at 32 samples); W5: two
  clock-gate mutants only an own check catches

## RTL freeze

The RTL was frozen at commit 81d4e2a. Its synthesis had 50,951 standard
cells and the ten macros, 508,358 um2 of standard cells, and 558,040 um2
after scan replacement; at 44% of the core outside the macros this gives
a die of 2622.00 by 1311.04 um (3.4375 mm2), which `flow/outline.tcl`
computes. `flow/config.mk` now fixes the die grown by 35% (3046.12 by
1523.20 um, core 16.56 16.32 3029.56 1506.88 um), since the 44% outline did
not route (runs A1, F1b, F4a, J0) and the 20% outline left 1,963 overflow
(runs A2, A4, A5). The plan's estimate of about 38,000 cells is
corrected to the measured 51,265 (run F2), which is within the limits'
76,000.

Late changes, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 68dc5ff | the bank wrappers take the core reset for the same-row assertion alone (no logic) | design review W6: the assertion fired before reset from an all-ones start |
| d1a5d09 | the fit unit registers its zero-denominator test (one flop, same value in every NORMALIZE cycle) | B1 rehearsal on run A1: the test existed only as logic, which the respin could not tap |
| 3e8a00e | the cross-spectrum arrays are mapped to flops before synthesis (flow, no RTL change) | sign-off rtl check of run A1: 156 registers carried the names of the bit below |

## Checks

The project's own checks, each seen to fail once on a bad input:

| Check | Command | What it judges |
|---|---|---|
| scan shift | `make scan-shift` | every chain shifts a pattern through on the final netlist (Icarus) |
| four-state reset | `make xcheck`, `make final-xcheck` | no control output is unknown after reset, on the RTL and the netlists (Icarus); `scan_out` is a test output and is left out |
| floorplan | `make floorplan-check` | utilization by the plan's definition, macro rows, channel widths against their wires, fit unit in the bay, pins, layers |
| placement | `make flow-checks` | constraints, taps, supplies, the through bus, the chains |
| spares | `make spare-check` | spare area, a spare within 100 um of every cell, spare flops on clock leaves and in the chains |
| clocks | `make clock-check` | each SRAM clock's window (R8), skew and insertion of both trees, at ss and ff |
| gated clocks | `sh tests/unit/run_unit_clocks.sh` | every bench run with a monitor on each clock gate: still while idle, running through a block |
| crossing table | `make flow-budget` | the wires through each gap and each cut of the central channel against the tracks there (a sizing aid, not a sign-off check) |
| congestion map | `scripts/congestion_map.py` | overflow per 20 um square, and the share over the macros |
| GDS XOR | `make -f eco/b1.mk b1-xor` | A0 and B1 identical through li1 (`eco/README.rst`) |

## Building

The project needs these tools on the PATH, as installed on the team's
machines: `signoff` (the sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A kit in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, unit benches, the gated-clock check, `signoff run --only lock,design,bench,mutants,coverage`, synthesis through global placement with the floorplan and placement checks, and `signoff run --early` on the placed database |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make unit` | the unit benches of the butterfly, the per-bin path and the AXI and register file |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-global-place` | synthesis, floorplan and global placement |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-finish` | the flow's later stages, each from the saved database of the one before; `FLOW_VARIANT=name` keeps a variant's results apart |
| `make flow-trial-route`, `make flow-budget` | a trial global route of the placed database; the crossing table |
| `make own-checks` | scan shift, spares, clocks (ss and ff), floorplan and the four-state check on the final database and netlist |
| `make layout-picture` | `runs/layout.png` from the final GDS |
| `make signoff` | the whole flow to GDS, the full sign-off run (recorded in `runs/signoff.csv`) and the own checks; fails when any of them fails (hours) |
| `make handoff` | the hand-off views under `build/handoff/` (`doc/integration.rst`) |
| `make -f eco/b1.mk b1` | the stepping B1 patches, ECO, XOR and spare report on the routed A0 database (`eco/README.rst`) |
| `make signoff-b1` | after `make signoff`: `make -k -f eco/b1.mk b1`, the synthesis of the patched RTL and B1's whole sign-off, recorded in `runs/signoff.csv` (about an hour) |

Every result is rebuilt from the committed files into `build/`. The
sign-off configuration judges the base variant that `make` builds, or
another one with `signoff run signoff/aligner.toml -D variant=NAME` (run
A2S was judged so, with the settings that `flow/config.mk` now holds).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/` | bench vectors written by `model/make_cases.py` |
| `tests/unit/` | unit benches and the gated-clock check |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts |
| `scripts/` | the project's own checks, the crossing table, the congestion map, the layout picture, the hand-off scripts, the CI driver |
| `signoff/` | sign-off configuration of both steppings, the locked limits and the pending list |
| `doc/` | specification (with the physical plan), interface, design review, integration notes |
| `runs/` | the table of runs, run records, `signoff.csv`, the layout picture and the congestion maps |
| `eco/` | the stepping B1 patches, ECO script and targets |
