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

The picture is the final GDS of run A18R (run A18's layout of the RTL of
commit 99f607b with the flow of 527f73e, and the core reset's ECO of
2b015fd; the outline grown by 35%, placement at a density of 0.50),
drawn by `make layout-picture` with met3, met4, the n-wells and the cell
outlines: the reference banks west, the feedback banks east, twiddle over
eq_coef in the middle column, and the central channel between the rows.

**Release 1.1** is the design and flow of commit f58e28e: run A7 built
stepping A0 from a clean checkout and ran its sign-off, and run B1A7 did
the same for stepping B1 on A7's database (`runs/a7-placement-density.rst`). It is not signed off: A0 ends
`SIGNOFF OPEN` with 20 checks passed and eight open (routing, antenna,
DRC, LVS, slack, clocks, electrical, the die-area goal), each in
`signoff/pending` with its figure; B1's state is given under Status.
Release 1.0 was commit 477a2e0 (runs A4 and B1R, `runs/release-1.0.rst`)
on the 20% outline.

Since release 1.1 the RTL mends seven faults. Run A18 laid out the first
four, and run A18R added the fifth, the core's reset from a register after
its synchronizer (commit b3f7e66), by an ECO on A18's routed database. The
sixth, the segment rule of the fit's unwrap (commits 0ca2469, 5cf944d,
0908959 and 8d3a2b7; design review, review of the segment unwrap), and the
seventh, a segment whose next anchor lies exactly 128 bins past its last
(239502e), change the fit unit too much for an ECO, so run A20 lays the
present RTL out again with the flow of `make signoff` (Status). The
present RTL has no finished layout yet: the last layout that finished is
run A18R's, of the RTL of commit b3f7e66, and the layout figures below are
A18R's and name their run.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block pair, last capture sample to last output, two butterfly units | at most 15,000 cycles | 13,639 cycles | `make ci-signoff` at 46d14ac (CI) |
| Bench runs on the RTL | every run passes | 12 runs, 16 of 16 items | `make ci-signoff` at 46d14ac (CI) |
| Line and branch coverage | 90% each | 99.71% and 97.68% | `make ci-signoff` at 46d14ac (CI) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (survivors 23 and 105, design review W5) | `make ci-signoff` at 46d14ac (CI) |
| Cells | about 38,000 estimated, about 42,000 placed | 57,791 cells after synthesis of the present RTL, the ten SRAMs among them (run A20, 239502e); 51,265 at RTL freeze (0.509 mm2); 64,791 placed cells in the routed block as sign-off counts them (scan, spares, tree and repair buffers included), 719,843 um2 | runs A20 and F2 (synthesis, 7444c4f) and A7 (sign-off, 8398a82) |
| Utilization at floorplan, plan's definition | 44% starting utilization | 25.5% on the outline grown by 35% for the present RTL (617,089 um2 of cells after scan replacement and 3% for spares over 2,490,106 um2); 23.1% at RTL freeze; 44.0% on the frozen outline did not route | floorplan check in CI at 75d088d; run a35k, 0f9adbf |
| Die area and aspect | at most 3,440,000 um2, 1.98 to 2.02 | 4,639,850 um2, 2.00 (3046.12 by 1523.20 um), a listed miss; 4,124,996 um2 in runs A4 and A5 | run a35k, 0f9adbf |
| Macro area | at least 2,000,000 um2 | 2,000,951 um2 | run J2 |
| Global route on met1 to met4 | no overflow | present RTL: 6 markers of one track after the tree and 20 after repair on the route (A20); 0 after the tree and 0 after repair on the route (A7; placement at 0.50); 1,963 on the 20% outline (A2, A4, A5); at the 44% outline 39,020 (J0) and 12,312 on the first floorplan (A1) | run A20, 239502e; run A7, 8398a82; runs A5 (adac9d3), J0 (79eb409), A1 |
| Setup and hold, extracted parasitics, both modes | no violation | setup -0.886 ns at ss (49 of 18,145 endpoints, the equalizer's `product_high` to `equalized_im`), +3.46 ns at tt, +4.31 ns at ff; hold +0.018 ns at ff, +0.130 ns at ss; shift mode setup +2.30 ns at ss | run A18R sign-off |
| SRAM clock 0 to 300 ps after its capture flops, with hold and 50 ps (R8) | every macro, ss and ff | routed: 10 of 10 at ss, 9 of 10 at ff (fb_bank2 6 ps against 15); every macro inside at both corners on A18's tree-step estimates | run A18R, `make clock-check` on its sign-off extraction |
| clk and axi_clk mean insertion | within 50 ps | routed: 64 ps apart at ss and 24 ps at ff; `clk` skew 1,083 ps at ss and 333 ps at ff against 360 (own check); on A18's tree-step estimates 151 and 40 ps | run A18R, `make clock-check` on its sign-off extraction |
| Power | none set | 132.70 mW, 18.56 mW of it in the clock and 73.68 mW in the macros (bench workload) | run A18R sign-off |
| Detailed route, antennas, DRC, LVS | clean | A18's route: 698 router violations after 16 passes, 671 met4 pin patches; the ECO's route of its 5 nets: none on them, 81 in the design; sign-off reads 80 router faults (25 NS met4 and 19 met4 spacing at the SRAM pins, 24 met2 and 3 met1 shorts and 7 met2 spacing in the control box's corner) and 8 shorts; 581 antenna nets; DRC m4.1 50, m4.2 12, m2.2 4, m2.1 2, m2.7 1; LVS 4 shorts | runs A18 (route) and A18R (ECO, sign-off) |
| Static IR drop | 3% per rail | 20.7 mV (1.15%), fed from the met5 pins on the west and east edges | run A18R sign-off (ir) |
| Equivalence | proved | final against synthesized netlist and RTL against netlist both pass (one of 24,495 compare points on 20,000 random cycles, `out_stream.guard[16]`); the ECO's spare flop is matched to the RTL's reset register | run A18R sign-off (equiv, rtl) |
| Scan chains | every flop in a chain | 9 chains (8 of 1,030 or 1,031 on clk, 105 on axi_clk), stitched on the final places; shift simulation passes on the final netlist | run A18R, `make scan-shift` |
| Spares | 3% of the cell area, one within 100 um of every cell | 3,641 cells in 222 clusters, 4.46% of the other standard cells, every cell within 77.5 um of one, all FIRM, every spare flop on the ungated `clk` tree; reset spares within 100 um of 89.3% of the fit unit and 85.3% of the register file against 90%, so the check fails; the reset ECO uses one spare flop and one spare buffer | run A18R's final database, `make spare-check` |
| Crossings, structure, four-state reset | pass | crossings passes both reset synchronizers (A18 failed the core's, W8); structure passes; the four-state check passes on the RTL and both netlists; floorplan check passes (on A18's floorplan, which the ECO keeps) | run A18R sign-off, `make xcheck`, `make final-xcheck`, `make floorplan-check FLOW_VARIANT=base` |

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
core reset's register, run A18R by ECO on A18's database, and B1 on it;
the layout picture is A18R's final GDS).

## Status

Neither stepping is signed off. Only `SIGNOFF PASS` from the installed
`signoff` command signs a level off; no check of the project stands in for
one of its checks, and no row of `signoff/pending` has a 'tool:' reason.

**RTL of stepping A0.** The present RTL mends seven faults of release 1.1's
RTL, each with a test that fails on the RTL before it
(`runs/a14-design-fixes.rst`, `runs/a15-predicted-unwrap.rst`,
`runs/a18r-reset-eco.rst`, `runs/a19-segment-unwrap.rst`,
`runs/a20-gap-edge.rst`):

- the fit unit unwraps each bin's phase from the anchor, the last bin with
  signal (band-limited blocks were measured up to 1.7 samples wrong),
- a gap of 128 bins or more ends a segment, and its turn is decided once
  the segment after it is summed, by the fit with the larger denominator,
  the segment's own or the best one before the gap (a weak carrier before
  a long gap slipped a turn: bench run `weak_bins`, B1's `weak_carrier`),
- a segment whose next anchor lies exactly 128 bins past its last anchor
  joins the best fit before every later long gap (a later long gap was
  decided with slope zero, 0.69 samples for 1.5: bench case `gap_edge` in
  run `band`, in both steppings),
- STATUS returns the value before or after a discarded capture,
- the AXI readies are low from the fifth clk edge of a core reset: the
  ready enable samples the core reset synchronizer's second stage, and the
  core's reset comes from a register after it, so the core's flops take
  the reset at the fourth edge (W8; 99f607b sampled the first stage,
  which failed sign-off's crossings check).

On this RTL the sign-off bench passes 16 of 16 items (12 runs), the unit
benches and the gated-clock check pass, and `make model-check` measures
within 0.01 samples 1,512 band-limited blocks at seven delays up to 1.5
samples, 960 blocks of two carriers at different levels, 240 of three
carriers and 2,880 of two bins beside a band, with full-band noise at 0 of
160 slips up to 1.5 samples. The same check on B1's patched model (`make
-f eco/b1.mk b1-model-check`) passes every class as well. B1's patches apply to it,
and `b1-unit`, `b1-bench` and `b1-lock` pass. The segment rule grew the
fit unit from 85,985 to 127,880 um2 in synthesis (57,791 cells in all with
the ten SRAMs; run A20).

**Layout of stepping A0.** Run A20 lays out the present RTL: `make
flow-finish` on a clean checkout of commit 239502e, the flow of `make
signoff` (`runs/a20-gap-edge.rst`). Its synthesis has the fit unit at
127,880 um2 (85,985 before the segment rule), the floorplan check passes
at 25.6% and the four-state check passes on its synthesized netlist. The
tree step's repair ended at -0.775 ns at ss on 1,199 endpoints. Its first
global route left 6 overflow markers of one track each, where A19's had
none, and the step stopped on them; run
again with repair allowed on up to six markers, it ended with 20 markers
of one track after repair, setup -0.83 ns at ss on the estimates (TNS
-19.7 ns, the worst on the fit's before sums) and hold +0.09 ns. The
antenna repair's incremental route after it (6,904 diodes) ran for over
two hours on one thread in the global router's maze stage under that
overflow and had not ended when this state was written. The detailed
route, the final steps, A0's sign-off, the own checks on the final
database and B1 on it have not run, so the present RTL has no finished
layout. The overflow lies at the south mouth of the north row's channel
between `twiddle` and `fb_bank0`, the channel with the least margin in
the floorplan check; a wider channel, and with it a new placement, is the
step read but not tried (`runs/a20-gap-edge.rst`). Run A19 (8d3a2b7, the segment rule
without the mend) reached its global route, but its build folder was lost
with its machine and it was never routed; runs A19a to A19c were stopped
earlier (`runs/a19-segment-unwrap.rst`).

The layout figures below and in the targets table are of the RTL of b3f7e66.
Run A18 laid out the RTL of 99f607b: `make
signoff` on a clean checkout of commit a7f8838, brought to 527f73e after
the detailed placement (`runs/a15-predicted-unwrap.rst`). Its clock tree
step took 24 min, its global route ended with 0 overflow and setup
+0.03 ns on estimates after repair, and its detailed route took 3 h on
fourteen threads and ended its 16 passes at 698 markers, 671 of them
patched at the SRAMs' met4 pins. A18's sign-off failed crossings (W8).

Run A18R is stepping A0 as it stands: A18's routed database with the core
reset's register added by ECO (`make a0-reset` at 2b015fd,
`eco/a0_reset_eco.tcl`). A free spare flop beside the synchronizer takes
the second stage and drives the reset multiplexer, the ready enable's
wire moves from the first stage to the second through a spare buffer,
and five nets are routed again (none of the router's 81 violations is on
them); every other cell and wire is A18's. Its reference netlist is the
synthesis of `rtl/`. `scripts/a0_reset_build.sh` rebuilds it from
committed files: the start at 527f73e, then the ECO and the sign-off. It
has not run end to end; A18 itself was built at a7f8838 up to the
placement and at 527f73e from the tree step on, which lay out the same
inputs.

A18R's sign-off (`make signoff-a0-reset`, signoff 1.6d) ended `SIGNOFF
FAIL` with 20 checks passed, crossings failing only on its pending row of
W8, under which nothing failed any more; with that row removed, the same
sign-off (`--out build/signoff/aligner-reset-open`) ends `SIGNOFF OPEN`
with 21 checks passed: every miss is on the pending list. Passing: lock,
design, size, bench, coverage, mutants
(30 of 30, 18 of 20 in control), structure, crossings, equiv, rtl,
gatesim, grid, macros, placement, parasitics, power, ir, corners, sdc,
constrained and exceptions. Open, each item in `signoff/pending` with its
figure: routing (8 of 12 items: 25 NS met4 and 19 met4 spacing at the
SRAM pins, 24 met2 and 3 met1 shorts and 7 met2 spacing in the control
box's corner, 8 shorts), LVS (4 shorts), antenna (581 nets), slack (setup
-0.886 ns at ss on 49 of 18,145 endpoints, the equalizer's `product_high`
to `equalized_im`; hold passes), electrical (slew at ss and tt, one
capacitance pin), clocks (port skew 0.675 ns on `clk` at ss, clock slew
178.7 ps at tt on 15 pins), DRC (m4.1 50 and m4.2 12 at the SRAM pins,
m2.2 4, m2.1 2 and m2.7 1 in the control box's corner) and the die-area
goal. Its main figures are in `runs/signoff.csv`: power 132.70 mW, IR
drop 1.15%, hold +0.018 ns at ff, 76,067 placed cells, 790,418 um2 of
cells, the clk and axi_clk register means 64 ps apart at ss and 24 ps at
ff on the extraction.

**Stepping B1.** B1 on A20's database (`make signoff-b1`) waits for A20's
route and sign-off. On the present RTL B1's patches apply, and `b1-unit`
(231,508 checks), `b1-bench` (16 of 16 items, B1's cases made by B1's
model, `gap_edge` among them) and `b1-lock` pass. Run B1A18R is B1 on A18R's database (`make signoff-b1
A0_VARIANT=reset` at 9312068; `runs/a18r-reset-eco.rst`). B1's patches
of that commit applied to the RTL of b3f7e66, and its unit bench, its 11
bench runs and its sign-off's lock, design and bench passed. The ECO finds every tap and builds
the change from 65 spares within 220 um; the simulation of its new gates
passes on 6,144 patterns. Its route of the 132 touched nets in the control
box ends its four passes at 746 router violations, 561 of them on those
nets (2,315, 1,526, 938, 746 after each pass), so the script stops on its
own check, and the XOR through li1 finds 30 li1 polygons (the contact
enclosures at the spares' pins): B1 is not metal-only by the requirements'
measure. B1A18R's sign-off ends `SIGNOFF OPEN` under the pending rows of
9312068, which were keyed to whole checks; `signoff/pending` now keys
each of its failing items with its figure: frozen (120 li1 changes), routing (11 of
15 items; 307 met1 and 141 met2 shorts, 192 shorts in all), LVS (22
shorts), DRC (165: m1.2 65, m2.2 34 and m3.2 1, most on the change's route, with A18R's m4.1 50, m4.2 12, m2.1 2 and m2.7 1), antenna (585 nets), slack (setup -0.886 ns at ss,
A0's path), electrical (894 slew pins at ss against A0's 860), clocks
(A0's) and the die-area goal; 21 checks pass, equiv, rtl and crossings
among them. On the keyed list the same sign-off
(`--out build/signoff/aligner_b1-final`) ends `SIGNOFF OPEN` with 22
checks passed, the record check with them. Before the present reach of the a22oi in the ECO, B1 on A18's and on
A18R's databases stopped on the ECO's slew check (run B1A18 and B1A18R's
first try).

Open (each in `signoff/pending` or `doc/design_review.rst`):

- stepping A0 of the present RTL: a global route without overflow (A20's
  left 20 markers after repair, and its antenna repair's route did not
  end), then the detailed route, its sign-off and the
  own checks on it, then B1 on its database (`make signoff-b1`) and B1's
  sign-off; until then neither stepping has a layout of the present RTL
  that is signed off
- B1 (run B1A18R): the route of the change leaves 561 router violations
  on its 132 nets in the control box after four passes, still falling
  (2,315 to 746 in all); the XOR through li1 finds 30 li1 polygons at the
  spares' contacts, and frozen 120 li1 changes (`eco/README.rst`)
- routing, DRC and LVS on A18R (A18's route): the SRAMs' met4 pins and
  the control box's corner at the register file (x 1,500 to 1,530 um, y 840 to 910 um)
- antennas: A18R 581 nets; the round after the detailed route is left out
  of the flow (three hours), and the repair round on the routed database
  (`flow/eco.tcl`) made the route worse (A13H), so it stays out of
  `flow-finish`
- setup and slew: A18R setup -0.886 ns at ss on 49 endpoints (the
  equalizer's `product_high` to `equalized_im`), 860 slew misses at ss;
  no repair on the routed database. On A20's global route the worst path
  is the fit's before sums (-0.83 ns at ss on estimates: two carry-save
  rows and a 62-bit add in one cycle); if sign-off keeps it, those sums
  need a further pipeline stage and another layout
- clock trees: port skew 0.675 ns on `clk` at ss, clock slew at tt; the
  clk and axi_clk means 151 ps apart at ss on A18's tree-step estimates
  (limit 50), the AXI chain being chosen before the tree step's repair
- the die-area goal (outline grown by 35%) and the 44% starting
  utilization
- a core reset of one clk cycle, shorter than the interface's three
  edges, can pass between two `axi_clk` edges without closing the
  readies, and an access accepted at its fourth edge is answered SLVERR
  (W8)
- W1: full-band noise slips a turn above 1.5 samples of delay (11 of 80
  blocks at 8 samples, 69 of 80 at 32); W5: mutants that leave every port
  unchanged (a clock gate's enable, the fit's path through MERGE in a
  block without a long gap), which only own checks catch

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
| `make signoff` | the whole flow to GDS from `rtl/`, the full sign-off run (recorded in `runs/signoff.csv`) and the own checks; fails when any of them fails (about six hours on this machine's run A20: 13 min to the placement, 17 min for the tree, 1 h 30 min for the global route with its repair, then the detailed route and about an hour of sign-off) |
| `make a0-reset`, `make signoff-a0-reset` | at commit 7cfdf2d, on a build whose base variant is run A18's database (built at 527f73e): the synthesis of `rtl/`, the core reset's ECO (`eco/a0_reset_eco.tcl`) and the final steps as the variant `reset`; then its whole sign-off and the own checks (run A18R) |
| `sh scripts/a0_reset_build.sh` | at commit 7cfdf2d: run A18R from committed files, the base variant built in a worktree of 527f73e, then `make a0-reset signoff-a0-reset` (about six hours) |
| `make handoff` | the hand-off views under `build/handoff/` (`doc/integration.rst`) |
| `make -f eco/b1.mk b1` | the stepping B1 patches, ECO, XOR and spare report on the routed A0 database (`eco/README.rst`) |
| `make signoff-b1` | after `make signoff` (or, at commit 7cfdf2d, `A0_VARIANT=reset` after `make a0-reset`): `make -k -f eco/b1.mk b1` on that A0 database, the synthesis of the patched RTL and B1's whole sign-off, recorded in `runs/signoff.csv` (about two hours) |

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
