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

The picture is the final GDS of run A21 (`make signoff` at commit
fbbcf32: the present RTL, the outline grown by 35%, placement at a
density of 0.50 with the bay's south end kept clear), drawn by `make
layout-picture` with met3, met4, the n-wells and the cell outlines: the
reference banks west, the feedback banks east, twiddle over eq_coef in
the middle column, and the central channel between the rows.

**Release 1.1** is the design and flow of commit f58e28e: run A7 built
stepping A0 from a clean checkout and ran its sign-off, and run B1A7 did
the same for stepping B1 on A7's database (`runs/a7-placement-density.rst`).
It is not signed off. Release 1.0 was commit 477a2e0 (runs A4 and B1R,
`runs/release-1.0.rst`). The present RTL mends seven faults of release
1.1's RTL (RTL freeze, late changes), and run A21 is its layout.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block pair, last capture sample to last output, two butterfly units | at most 15,000 cycles | 13,639 cycles | run A21 sign-off, fbbcf32 |
| Bench runs on the RTL | every run passes | 12 runs, 16 of 16 items | run A21 sign-off |
| Line and branch coverage | 90% each | 99.71% and 97.68% | run A21 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (survivors 23 and 105, design review W5) | run A21 sign-off |
| Cells | about 38,000 estimated, about 42,000 placed | 57,781 standard cells after synthesis (54,376 without buffers and ties); 81,567 placed cells in the routed block as sign-off counts them (scan, spares, taps, tree, repair buffers and diodes included), 846,881 um2 | run A21 sign-off |
| Utilization at floorplan, plan's definition | 44% starting utilization | 25.6% on the outline grown by 35% (619,864 um2 of cells after scan replacement and 3% for spares over 2,490,106 um2); 44.0% on the frozen outline did not route | run A21, `make floorplan-check`; run a35k, 0f9adbf |
| Die area and aspect | at most 3,440,000 um2, 1.98 to 2.02 | 4,639,850 um2, 2.00 (3046.12 by 1523.20 um), a listed miss | run A21 sign-off |
| Macro area | at least 2,000,000 um2 | 2,000,951 um2 | run A21 sign-off |
| Global route on met1 to met4 | no overflow | 0 after the tree and 0 after repair on the route; with the bay's south end not kept clear, 6 markers after the tree (A20, and variant C of A21's session) | runs A21 (fbbcf32) and A20 (239502e) |
| Setup and hold, extracted parasitics, both modes | no violation | setup -0.901 ns at ss (61 of 19,162 endpoints, the fit unit's `sum_bits[35]` to `numerator[77]`), +3.48 ns at tt, +4.06 ns at ff; hold +0.033 ns at ff, +0.083 ns at tt, +0.272 ns at ss; shift mode setup +2.44 ns at ss | run A21 sign-off |
| SRAM clock 0 to 300 ps after its capture flops, with hold and 50 ps (R8) | every macro, ss and ff | 10 of 10 at ss and at ff | run A21, `make clock-check` on its sign-off extraction |
| clk and axi_clk mean insertion | within 50 ps | 131 ps apart at ss (4.747 and 4.879 ns), 15 ps at ff; `clk` skew 745 ps at ss and 238 ps at ff against 360 (own check) | run A21, `make clock-check` on its sign-off extraction |
| Power | none set | 132.47 mW, 18.82 mW of it in the clock and 73.68 mW in the macros (bench workload) | run A21 sign-off |
| Detailed route, antennas, DRC, LVS | clean | the route's ten passes leave 2,336 markers, 670 of them patched at the SRAMs' met4 pins (35 held for spacing); sign-off reads 1,605 router faults and 434 shorts, most in the feedback crossbar and the fit unit; 564 antenna nets; 355 DRC faults (m1.2 171, m2.2 91, m4.1 56, m1.7 15, m4.2 14 and 8 others); LVS 31 shorts, one of them VDD to VSS | run A21 |
| Static IR drop | 3% per rail | 20.5 mV (1.14%), fed from the met5 pins on the west and east edges | run A21 sign-off (ir) |
| Equivalence | proved | final against synthesized netlist and RTL against netlist both pass (one of 25,812 compare points on 20,000 random cycles, `out_stream.guard[16]`) | run A21 sign-off (equiv, rtl) |
| Scan chains | every flop in a chain | 9 chains (8 of 1,087 or 1,088 on clk, 105 on axi_clk), stitched on the final places; shift simulation passes on the final netlist | run A21, `make scan-shift` |
| Spares | 3% of the cell area, one within 100 um of every cell | 3,797 cells in 222 clusters, 4.36% of the other standard cells, every cell within 77.4 um of one, all FIRM, every spare flop on the ungated `clk` tree; reset spares within 100 um of 86.7% of the fit unit against 90%, so the check fails (register file 93.6%) | run A21's final database, `make spare-check` |
| Crossings, structure, four-state reset | pass | crossings passes both reset synchronizers; structure passes; the four-state check passes on the RTL and both netlists; the floorplan check passes | run A21 sign-off, `make xcheck`, `make final-xcheck`, `make floorplan-check` |

`runs/signoff.csv` holds the sign-off figures of runs A21 and B1A21.
Runs are listed in `runs/index.rst`, with a record of each run that
decided something: `runs/a1-first-full-pass.rst` (the first full pass),
`runs/f1-data-flow-floorplan.rst` (the floorplan redesigned from the data
flow), `runs/j2-grown-outline.rst` (the turned banks, the grown outline
and the routed run A2S),
`runs/r2-channel-loads.rst` (write strips, the second butterfly's
fence, the east end of the channel, run A3 and the ECO stage),
`runs/release-1.0.rst` (release runs A4 and B1R) and
`runs/a5-routing-cells.rst` (run A5, the grown outlines, the macro edges in
their routing cells, the floorplan a35k that routes globally, repair on
the route), `runs/a7-placement-density.rst` (the placement density,
variant p50r, release run A7 and B1 on it) and `runs/a8-route-classes.rst`
(the causes of A7's open classes, the flow's fixes, antenna repair on A7's
route, and run A8, which did not reach sign-off), `runs/a9-antenna-first.rst`
(antenna repair on the global route, run A9) and `runs/a11-route-spots.rst`
(runs A10 and A11: the two spots of router markers, the sign-offs A10R and
A11R) and `runs/a12-antenna-margin.rst` (the repair round on A11's route,
run A12E, and run A12 with the global route's fixes, signed off as A12S) and
`runs/a13-eco-extraction.rst` (the cause of the repair round's explosion,
runs X1, G0, G1, A13E and A13F on A12's route, and a reading of the clock
tree's late leaves) and `runs/t2-clock-trim.rst` (the repair round signed
off as A13H, and the clock trim, runs T1 to T3), `runs/a14-design-fixes.rst` (three
mends of the RTL, run A14) and `runs/a15-predicted-unwrap.rst` (the
predicted unwrap, runs A15 to A18) and `runs/a18r-reset-eco.rst` (the
core reset's register, run A18R by ECO on A18's database, and B1 on it),
`runs/a19-segment-unwrap.rst` (the segment unwrap, runs A19a to A19),
`runs/a20-gap-edge.rst` (the segment at a long gap's edge, run A20) and
`runs/a21-bay-south.rst` (the bay's south end kept clear, run A21 and B1
on it, B1A21; the layout picture is A21's final GDS).

## Status

Neither stepping is signed off. Only `SIGNOFF PASS` from the installed
`signoff` command signs a level off; no check of the project stands in for
one of its checks, and no row of `signoff/pending` has a 'tool:' reason.

**RTL of stepping A0.** The present RTL mends seven faults of release
1.1's RTL, each with a test that fails on the RTL before it (late changes
under RTL freeze; records `runs/a14-design-fixes.rst`,
`runs/a15-predicted-unwrap.rst`, `runs/a18r-reset-eco.rst`,
`runs/a19-segment-unwrap.rst`, `runs/a20-gap-edge.rst`):

- the fit unit unwraps each bin's phase from the anchor, the last bin with
  signal,
- a gap of 128 bins or more ends a segment, and its turn is decided once
  the segment after it is summed, by the fit with the larger denominator,
  the segment's own or the best one before the gap (bench run
  `weak_bins`, B1's `weak_carrier`),
- a segment whose next anchor lies exactly 128 bins past its last anchor
  joins the best fit before every later long gap (bench case `gap_edge`
  in run `band`, in both steppings),
- STATUS returns the value before or after a discarded capture,
- the AXI readies are low from the fifth clk edge of a core reset: the
  ready enable samples the core reset synchronizer's second stage, and the
  core's reset comes from a register after it (W8).

On this RTL the sign-off bench passes 16 of 16 items (12 runs), the unit
benches and the gated-clock check pass, and `make model-check` measures
within 0.01 samples 1,512 band-limited blocks at seven delays up to 1.5
samples, 960 blocks of two carriers at different levels, 240 of three
carriers and 2,880 of two bins beside a band, with full-band noise at 0 of
160 slips up to 1.5 samples. The same check on B1's patched model (`make
-f eco/b1.mk b1-model-check`) passes every class.

**Layout of stepping A0: run A21.** `make signoff` on a checkout of commit
fbbcf32 (`runs/a21-bay-south.rst`) built the layout in 3 h 10 min on this
machine: 15 min to the detailed placement, 20 min for the tree, 19 min
for the global route with its repairs (no overflow before or after
repair), 1 h 47 min for the detailed route's ten passes on fourteen
threads (2,336 router markers left) and 7 min for the pin patches, fill
and final steps; the sign-off took 33 min on ten cores. Its sign-off
(signoff 1.6d) ends `SIGNOFF OPEN` with 21 checks passed. Passing: lock, design, size, bench,
coverage, mutants (29 of 30, 19 of 20 in control), structure, crossings, equiv, rtl, gatesim,
grid, macros, placement, parasitics, power, ir, corners, sdc, constrained
and exceptions. Open, each item in `signoff/pending` with its figure:

- slack: setup -0.901 ns at ss on 61 of 19,162 endpoints, the fit unit's
  `sum_bits[35]` to `numerator[77]`; hold passes (+0.033 ns at ff, +0.272 ns at ss);
- routing: 849 met1 and 280 met2 shorts, 280 met1, 144 met2, 2 met3 and
  20 met4 spacing, 28 met4 NS and one mcon cut spacing markers, 434
  shorts; most in the feedback crossbar (x 2,100 to 2,300 um, y 900 to
  1,100 um) and the fit unit (x 900 to 1,100 um, y 700 to 900 um), the
  met4 ones at the turned SRAMs' pins;
- LVS: 31 shorts, one of them joining VDD and VSS;
- DRC: m1.2 171, m2.2 91, m4.1 56, m1.7 15, m4.2 14, m1.1 2, m2.1 2,
  m2.7 2, ct.2 1, m3.2 1;
- antenna: 564 nets (worst ratio 4,148.8 against 400 on a met3 net into
  `twiddle`'s `addr0[2]`);
- electrical: slew at ss on 501 pins (worst 1.492 ns against 0.75), at tt
  on 13 pins, one capacitance pin at ss (30.35 fF against 29.31);
- clocks: clock slew 191.09 ps at tt against 150 on 10 of 8,806 clock
  pins (the clk and axi_clk port skew passes);
- goals: the die area, 4,639,850 um2 against 3,440,000.

Own checks on A21: scan shift, the floorplan check (25.6%) and the
four-state check of the final netlist pass. The clock check fails at ss
(clk skew 745 ps against 360, the clk and axi_clk means 131 ps apart
against 50) and passes at ff, every SRAM clock inside its window at both
corners. The spare check fails on the fit unit's reset spares (86.7%
against 90%). Both are pending rows.

**Stepping B1: run B1A21.** Run B1A21 is B1 on A21's database by the
steps of `make signoff-b1` at commit 7f4c41b: `make -k -f eco/b1.mk b1`,
the synthesis of the patched RTL and B1's sign-off (the ECO and its final
steps took 39 min on two threads, the sign-off 32 min). B1's patches apply to the present
RTL, and `b1-unit` (231,508 checks), `b1-bench` (16 of 16 items) and
`b1-lock` pass. The ECO finds every tap and builds the change from spares within 220 um; its new gates
match on 6,144 patterns. Its route of the 135 touched nets ends its four
passes at 2,848 router violations in all, 866 of them on those nets, so
the script stops on its own check, and the XOR through li1 finds 32 li1
polygons (the contact enclosures at the spares' pins): B1 is not
metal-only by the requirements' measure. B1's sign-off ends `SIGNOFF OPEN` with 21 checks passed;
each failing item is a row of `signoff/pending` with its figure: frozen
(123 li1 changes), routing (1,307 met1 and 617 met2 shorts, 742 shorts
in all), LVS (38 shorts), DRC (m1.2 251, m2.2 172 and the rest), antenna
(566 nets), slack (A0's path, -0.902 ns), electrical (545 slew pins at
ss), clocks (A0's clock slew at tt) and the die-area goal.

Open (each in `signoff/pending` or `doc/design_review.rst`):

- the detailed route: ten passes leave 2,336 router markers on A21, and
  the shorts, spacing, LVS and DRC items above come from them; no repair
  round on the routed database is in the flow (`flow/eco.tcl` made A12's
  route worse, `runs/a13-eco-extraction.rst`), and more passes do not fit
  a session together with B1
- setup at ss: the fit unit's sums (the before sums at -1.07 ns on the
  global route's estimates; `sum_bits` to `numerator` at sign-off) need a
  further pipeline stage and another layout
- antennas (564 nets), slew at ss and tt, the clock slew at tt, the clk
  skew and the means of the two trees at ss (own clock check), the fit
  unit's reset spares
- the die-area goal (outline grown by 35%) and the 44% starting
  utilization
- B1: the change's route leaves 866 router violations on its 135 nets
  in the control box, and the XOR through li1 finds 32 li1 polygons at the
  spares' contacts (frozen: 123 li1 changes), so B1 is not metal-only
  (`eco/README.rst`)
- a core reset of one clk cycle, shorter than the interface's three
  edges, can pass between two `axi_clk` edges without closing the
  readies, and an access accepted at its fourth edge is answered SLVERR
  (W8)
- W1: full-band noise slips a turn above 1.5 samples of delay (11 of 80
  blocks at 8 samples, 69 of 80 at 32); W5: mutants that leave every port
  unchanged (a clock gate's enable, the fit's path through MERGE in a
  block without a long gap), which only own checks catch

The core reset's ECO on run A18's database (`make a0-reset`,
`make signoff-a0-reset`, `scripts/a0_reset_build.sh`, run A18R) runs at
commit 7cfdf2d; the present RTL has the reset register, so `make
signoff` has no need of it.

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
| 6bd252e, ce500f1 | the fit unit unwraps each bin's phase from the last bin with signal; the sequencer drives `capture_error` from its condition; the AXI ready enable also samples the core reset synchronizer's first stage | a band-limited block at most receiver phases measured the delay up to 1.7 samples wrong (design review W1); STATUS read idle without CAPTURE_ERROR for one clk cycle after a discard; the readies stayed high for one or two clk edges after the core took a reset |
| 0b057b8, e3b20ab, 99f607b | from 128 bins past the anchor the fit predicts the unwrap's step from the delay of the fit over the bins up to the anchor, measured by its own solver during the gap (144 flops of moment copies, a distance counter, a product register built by steps and one more pipeline stage) | across a gap of G empty bins the anchored unwrap slipped a turn from 512 / G samples of delay: the band across the block end from 0.64 samples, the two carriers from 1.07 (design review, review of the predicted unwrap) |
| b3f7e66 | the core's reset comes from a register after the core reset synchronizer, and the AXI ready enable samples the synchronizer's second stage; the readies' rule moves to the fifth clk edge | sign-off's crossings check failed the synchronizer of `rst_n` on run A18, since the ready enable sampled its first stage (design review W8) |
| 239502e | an anchor in the cycle of `segment_end` no longer clears `segment_ready`, so a segment whose next anchor lies exactly 128 bins past its last joins the best fit | a later long gap was decided with slope zero (0.69 samples for 1.5 in A0, 0.62 in B1, bench case `gap_edge`) |
| 0ca2469, 5cf944d, 0908959, 8d3a2b7 | the fit unwraps every bin from its anchor modulo a turn, and decides each long gap's turn once the segment after it is summed, by the fit with the larger denominator (a second set of the five sums, the segment solve during the gap, a six-cycle decision and one turn a cycle of the sums before the gap) | the predicted step took a long gap's turn from the fit before the gap alone, which slipped a turn after a weak carrier (design review W7; in B1 up to 1.45 samples on two carriers at different levels) |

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
| guide density | `scripts/guide_density.py route.guide [--box ...] [--level N]`; for a placement, `scripts/place_guides.tcl` writes the guides first | met1 and met2 guides per 6.9 um routing cell, the measure that points to the detailed route's markers away from the SRAM pins (a measuring aid, not a sign-off check) |
| GDS XOR | `make -f eco/b1.mk b1-xor` | A0 and B1 identical through li1 (`eco/README.rst`) |
| ties beside diodes | inside the global route's antenna repair (`flow/tie_neighbours.tcl`); by hand: `TIE_DB=<odb> openroad -no_init -exit tests/flow/tie_neighbours_test.tcl` | nothing but a diode (no npc shape) within a site of a tie after the repair's legalization; the test needs a placed database and is not in `make ci` |
| port buffers | inside the global route step (`flow/port_buffers.tcl`); by hand: `PORT_DB=<4_cts.odb> openroad -no_init -exit tests/flow/port_buffers_test.tcl` | each buffered output port is driven by its buffer alone, and no net carries a port's name without the port (the netlist would write it as the port); seen to fail with run A10's script on A11's tree; not in `make ci` |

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
| `make unit` | the geometry cases of the met4 pin patches, and the unit benches of the butterfly, the per-bin path and the AXI and register file |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-global-place` | synthesis, floorplan and global placement |
| `make flow-resume` | in a new checkout with a kept `build/`: dates back every flow input whose content equals the build's record (`scripts/keep_dates.sh`), so that the flow resumes from its saved stages and redoes only those behind a changed input; fails without a record |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-finish` | the flow's later stages, each from the saved database of the one before; `FLOW_VARIANT=name` keeps a variant's results apart |
| `make flow-route-antenna`, `make flow-pin-patches` | antenna repair on a saved detailed route; the met4 pin patches (both run inside `flow-route`'s steps; `runs/a8-route-classes.rst`) |
| `make flow-trial-route`, `make flow-budget` | a trial global route of the placed database; the crossing table |
| `make own-checks` | scan shift, spares, clocks (ss and ff), floorplan and the four-state check on the final database and netlist |
| `make clock-pin-skew` | after a sign-off run: the skew between the `clk` and `axi_clk` pins that the paths between them tolerate, each way, from their worst setup and hold slack in `func` at ss and ff |
| `make layout-picture` | `runs/layout.png` from the final GDS |
| `make signoff` | the whole flow to GDS from `rtl/`, the full sign-off run (recorded in `runs/signoff.csv`) and the own checks; fails when any of them fails (run A21: 3 h 10 min to the final database on this machine and 33 min of sign-off on ten cores) |
| `make a0-reset`, `make signoff-a0-reset` | at commit 7cfdf2d, on a build whose base variant is run A18's database (built at 527f73e): the synthesis of `rtl/`, the core reset's ECO (`eco/a0_reset_eco.tcl`) and the final steps as the variant `reset`; then its whole sign-off and the own checks (run A18R) |
| `sh scripts/a0_reset_build.sh` | at commit 7cfdf2d: run A18R from committed files, the base variant built in a worktree of 527f73e, then `make a0-reset signoff-a0-reset` (about six hours) |
| `make handoff` | the hand-off views under `build/handoff/` (`doc/integration.rst`) |
| `make -f eco/b1.mk b1` | the stepping B1 patches, ECO, XOR and spare report on the routed A0 database (`eco/README.rst`) |
| `make signoff-b1` | after `make signoff` (or, at commit 7cfdf2d, `A0_VARIANT=reset` after `make a0-reset`): `make -k -f eco/b1.mk b1` on that A0 database, the synthesis of the patched RTL and B1's whole sign-off, recorded in `runs/signoff.csv` (run B1A21: about 1 h 30 min) |

Kept outside the build and CI: `scripts/rename_clashing_nets.tcl`
renames nets that share a name with an SRAM clock lead or a port, on
databases built before commit 6a55841 (run A10's of ef8b7c7, A11's
placement k1; the flow names them apart since), and the repair
round on a routed database, `make flow-eco` (`flow/eco.tcl`, runs at the
present commit, not part of `flow-finish`; `runs/t2-clock-trim.rst`). The
core reset's ECO (`make a0-reset`, `make signoff-a0-reset`,
`eco/a0_reset_eco.tcl`, `scripts/a0_reset_build.sh`) runs at commit
7cfdf2d on run A18's database, built at commit 527f73e. The present RTL
has the reset register, so its layout by `make signoff` has no need of
the ECO, and it is not part of `make signoff` or CI.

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
| `tests/flow/` | checks of flow scripts on a built database (run by hand) |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts |
| `scripts/` | the project's own checks, the crossing table, the congestion map, the layout picture, the hand-off scripts, the CI driver |
| `signoff/` | sign-off configuration of both steppings, the locked limits and the pending list |
| `doc/` | specification (with the physical plan), interface, design review, integration notes |
| `runs/` | the table of runs, run records, `signoff.csv`, the layout picture and the congestion maps |
| `eco/` | the stepping B1 patches, ECO script and targets, and stepping A0's core reset ECO |
