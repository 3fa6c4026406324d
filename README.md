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

The picture is the GDS of run T2 (commit d5f3eff on A12's placement, the
outline grown by 35%, placement at a density of 0.50), drawn by `make
layout-picture` with met3, met4, the n-wells and the cell outlines: the
reference banks west, the feedback banks east, twiddle over eq_coef in the
middle column, and the central channel between the rows.

**Release 1.1** is the design and flow of commit f58e28e: run A7 built
stepping A0 from a clean checkout and ran its sign-off, and run B1A7 did
the same for stepping B1 on A7's database (`runs/a7-placement-density.rst`). It is not signed off: A0 ends
`SIGNOFF OPEN` with 20 checks passed and eight open (routing, antenna,
DRC, LVS, slack, clocks, electrical, the die-area goal), each in
`signoff/pending` with its figure; B1's state is given under Status.
Release 1.0 was commit 477a2e0 (runs A4 and B1R, `runs/release-1.0.rst`)
on the 20% outline.

The RTL of release 1.1 had three faults, mended in commits 6bd252e and
ce500f1 (`runs/a14-design-fixes.rst`): the fit's phase unwrap stepped
through bins without signal and measured band-limited blocks up to 1.7
samples wrong, STATUS read idle without CAPTURE_ERROR for one clk cycle
after a discarded capture, and the AXI readies stayed high for one or two
clk edges after the core took a reset. Every layout figure below predates
them. Run A14, `make signoff` from a clean checkout of ce500f1, is stepping
A0 with the fixes; its state is given under Status.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block pair, last capture sample to last output, two butterfly units | at most 15,000 cycles | 13,638 cycles | CI run C5, dedac0b |
| Bench runs on the RTL | every run passes | 14 of 14 | CI run C5, dedac0b |
| Line and branch coverage | 90% each | 99.29% and 97.16% | CI run C5, dedac0b |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | CI run C5, dedac0b |
| Cells | about 38,000 estimated, about 42,000 placed | 51,265 standard cells after synthesis (0.509 mm2); 64,791 placed cells in the routed block as sign-off counts them (scan, spares, tree and repair buffers included), 719,843 um2 | runs F2 (synthesis, 7444c4f) and A7 (sign-off, 8398a82) |
| Utilization at floorplan, plan's definition | 44% starting utilization | 23.1% on the outline grown by 35% (558,981 um2 of cells after scan replacement and 3% for spares over 2,490,106 um2); 44.0% on the frozen outline did not route | run a35k, floorplan check, 0f9adbf |
| Die area and aspect | at most 3,440,000 um2, 1.98 to 2.02 | 4,639,850 um2, 2.00 (3046.12 by 1523.20 um), a listed miss; 4,124,996 um2 in runs A4 and A5 | run a35k, 0f9adbf |
| Macro area | at least 2,000,000 um2 | 2,000,951 um2 | run J2 |
| Global route on met1 to met4 | no overflow | 0 after the tree and 0 after repair on the route (A7; placement at 0.50); 1,963 on the 20% outline (A2, A4, A5); at the 44% outline 39,020 (J0) and 12,312 on the first floorplan (A1) | run A7, 8398a82; runs A5 (adac9d3), J0 (79eb409), A1 |
| Setup and hold, extracted parasitics, both modes | no violation | setup -1.231 ns at ss (16 of 17,208 endpoints), hold +0.028 ns (T2S, with the clock trim); setup -0.183 ns at ss (2 of 17,202 endpoints), hold +0.059 ns (A12S); -0.174 ns (13 endpoints), hold passes (A11R); setup -0.037 ns (2 endpoints), hold +0.076 ns (A10R); A7: -0.239 ns and -0.014 ns | runs T2S (d5f3eff, working build), A12S (6b223a1, working build), A11R (011d2ee, working build) and A10R (ef8b7c7) sign-off; A7, 8398a82 |
| SRAM clock 0 to 300 ps after its capture flops, with hold and 50 ps (R8) | every macro, ss and ff | routed: 10 of 10 at ss, 9 of 10 at ff (ref_bank3 13 ps against 14); A12S 7 of 10 at ff; on T3's tree 10 of 10 at both corners (estimates) | run T2S (d5f3eff, working build), `make clock-check` on its extraction; T3 (6eb4375) on its clock-tree database (A10R: 6 of 10 at ff) |
| clk and axi_clk mean insertion | within 50 ps | on the routed database 8 ps apart at ss and 77 ps at ff; `clk` skew 781 ps at ss and 254 ps at ff against 360 (own check); A12S 56 and 71 ps, skew 1,127 and 428 ps; T3's tree 15 and 136 ps, skew 257 and 134 ps (estimates) | run T2S, `make clock-check` on its extraction; A12S; T3's clock-tree database |
| Power | none set | 131.12 mW, 17.70 mW of it in the clock (T2S, with 1,556 trim cells); A12S 129.08 mW (bench workload; A10R 128.02 mW, A7 126.7 mW in `runs/signoff.csv`) | runs T2S and A12S sign-off |
| Detailed route, antennas, DRC, LVS | clean | T2S: 752 router violations after 15 passes (sign-off reads 127 faults after the pin patches), 528 antenna nets, DRC m4.1 52, m4.2 12, m1.2 11, m2.2 2, LVS 12 shorts. A12S: 750 router violations after 16 passes (645 met4 at the SRAM pins; 37 in the control box, 49 at the output stream's corner), 504 antenna nets (global route's repair at 20% margin, no round after the route), DRC m4.1 48, m4.2 9, m1.2 18, m1.1 2, m1.7 1, m2.2 3, LVS 10 shorts. A11: 722 router violations after 16 passes (641 met4 at the SRAM pins, which the pin patches take; 52 in the control box); 548 antenna nets (no round after the route); DRC m4.1 48, m4.2 10, m1.2 11, m2.2 4; LVS 8 shorts. A10R: 905, 527, m4.1 38 and m1.2 29, 25 shorts; A7: 840, 1,668, m4.1 1,312, 17 shorts | runs T2S (d5f3eff, working build), A12S (6b223a1, working build) and A11R sign-off (011d2ee, working build); A10R (ef8b7c7); A7 (8398a82) |
| Static IR drop | 3% per rail | 19.9 mV (1.10%) on VDD, fed from the met5 pins on the west and east edges | run A11R sign-off (ir); A7 1.11% |
| Equivalence | proved | final against synthesized netlist and RTL against netlist both pass (one of 23,556 compare points on 20,000 random cycles, `out_stream.guard[16]`) | runs A10R and A11R sign-off (equiv, rtl); A7 |
| Scan chains | every flop in a chain | 9 chains, 7,776 scan flops, stitched on the final places; shift simulation passes on the final netlist | run A7, `make scan-shift` |
| Spares | 3% of the cell area, one within 100 um of every cell | 3,318 cells in 222 clusters, 3.56% on the final database, every cell within 78.5 um of one, all FIRM, every spare flop on a leaf of the ungated `clk` tree; reset spares near 93.4% of the fit unit and 91.1% of the register file; the check passes | run A12S's database, `make spare-check` (A10R and A11R failed it) |
| Crossings, structure, four-state reset | pass | pass; floorplan check passes | run A7 sign-off, `make final-xcheck`, `make floorplan-check` |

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
off as A13H, and the clock trim, runs T1 to T3; the layout picture
`runs/layout.png` is T2's final GDS).

## Status

Neither stepping is signed off. Only `SIGNOFF PASS` from the installed
`signoff` command signs a level off; no check of the project stands in for
one of its checks, and no row of `signoff/pending` has a 'tool:' reason.

Stepping A0, run A14 (`runs/a14-design-fixes.rst`), `make signoff` on a
clean checkout of ce500f1, with the fit unit's anchored unwrap, the capture
error with the sequencer's phase change and the AXI readies from the core
reset synchronizer's first stage. Its clock tree took 1 h 32 min (1,266
trim cells, every SRAM clock inside its window at both corners on
estimates), its global route ended with 0 overflow and setup -0.08 ns after
repair on estimates, and its detailed route on ten threads stood at 1,331
violations after ten of its 15 passes. The session's stop ended the run in
a later pass, before it wrote a database, so its finish, sign-off and own
checks have not run, nor has B1 on its database,
so `signoff/pending` still gives the figures of the runs before the fixes
and B1's of run B1A7. The fixes' benches pass: bench 15 of 15 (new run
`band`, and new checks in `capture` and `reset_core` that fail on the RTL
of b465f99), unit benches, the model check (720 band-limited blocks within
0.0001 samples) and the B1 patches made again on the new RTL (`b1-unit`,
`b1-bench`, `b1-lock`); CI passed on ce500f1.

Stepping A0, run A7 (release 1.1). A clean clone of 8398a82 with an empty
build folder and `HOME` ran `make signoff` (`runs/a7-placement-density.rst`).
The placement density of 0.50 (in place of 0.58, which packed the control
box and the through bus's register columns to 0.73 of a 100 um bin) and
repair on the global route (0 overflow before and after it; setup -0.05 ns,
hold +0.10 ns on its estimates) let the detailed route reach 840 violations
in its 15 passes, against 3,084 after ten passes for a35k and 20,136 on the
20% outline. Sign-off: `SIGNOFF OPEN`, 20 checks pass (the lock is compared in the working tree); open: routing (840,
of which 656 are met4 stubs where routes meet SRAM pins on the north-south
macro edges), DRC (the same stubs as 1,312 m4.1 faults, and 37 others in
the control box and below fb_bank0), LVS (17 shorts), antennas (1,668 nets,
no antenna repair runs), slack (setup -0.239 ns at ss on 31 endpoints,
hold -0.014 ns on one input path), clocks (port-register skew 0.599 ns on
`clk`, clock slew up to 302.8 ps at tt at fb_bank0's read capture flops),
electrical (1,338 slew misses at ss, no repair on the routed database) and
the die-area goal. Grid, IR drop (1.11%), equivalence, the RTL comparison,
crossings, structure, the SDC checks and the rest pass. Variant p50r, run
from the same settings before A7, gave the same database (equal SHA-256 of
`6_final.odb`).

After release 1.1 the flow takes each of A7's open classes at its cause
(`runs/a8-route-classes.rst`): constant gates, which synthesis keeps behind
tied module inputs, leave the netlist before the floorplan (410 gates; 19
such nets held A7's worst slew misses, up to 13.2 ns); repair works to
margins of 0.2 ns and 20% slew and capacitance; buffers at the `clk` port,
after the AXI delay chain and on output ports that share a net; `rst_n`
hold is timed as in shift mode; the register file's, AXI slave's and output
stream's cells keep a site free each side from the clock tree on; one round
of antenna repair follows the detailed route (on A7's route it took the
antenna nets from 1,668 to 397, and the route ended at 854, run p50b); and
met4 patches join the route to the turned SRAMs' pins over full width (on
A7's route a met4 check from the LEF and DEF went from 1,312 width faults,
sign-off's m4.1 count, to 42). Run A8 (`make signoff` from a clean clone)
reached the global route with 0 overflow and setup -0.00 ns after repair on
its estimates, and the detailed route with 1,010 violations after 16
passes; its antenna round (52,802 violations after the first pass, 11,754
after the seventh) was stopped, since it could not end and be signed off in
the session, so A8 has no sign-off and A7's figures stand in
`signoff/pending`.

Run A9 (`runs/a9-antenna-first.rst`) moved the bulk of the antenna repair
before the detailed route: one iteration on the global route (4,188 diodes,
559 jumpers; the units' padding cleared for it, and a check that only
diodes stand beside ties). On A8's placement and tree, the detailed route
ended its 16 passes at 1,144 violations (655 of them the SRAM pins' met4,
which the pin patches take), and the round after it found 550 antenna nets
(A8 1,547), inserted 2,607 diodes and began at 28,396 violations (A8
52,802); it read 2,979 after thirteen of the round's 16 passes, and its
finish and sign-off had not run when its records were written (the
session's stop ended it). A7 remains the last clean-clone sign-off that
wrote `runs/signoff.csv` in full; the table above and `signoff/pending`
give A10R's and A11R's figures where those runs reached them.

Runs A10 and A11 (`runs/a11-route-spots.rst`) routed in detail without the
antenna round after the route (it runs on a saved route as `make
flow-route-antenna`), so that route, finish and sign-off fit in a session.
A10 (`make signoff`, clean clone of ef8b7c7, sibling SRAM clock leads)
ended at 905 router violations (650 of them the SRAM pins' met4); its
sign-off could not read the final netlist, since each SRAM clock lead and
its net had one name (fixed in the flow; `scripts/rename_clashing_nets.tcl`
renames them on an older database), and judged again so (A10R) it passes
20 classes, among them equivalence, the RTL comparison, gate-level
simulation, power and IR drop. A11 holds the control box's north-east
corner to 40% and keeps the output stream's fence 40 um below the north
row (placement k1, judged first by its guides, `scripts/place_guides.tcl`
and `scripts/guide_density.py`): its detailed route ended at 722 (641 at
the SRAM pins, 52 in the control box, none at the output stream's corner
under fb_bank0, where A10 had 152), and its sign-off (A11R, run in the
working checkout's build folder, not a clean clone) counts 18 shorts
against A10's 70 and A7's 46. A11's netlist first failed equivalence and
every gate-level bench: a port buffer had moved `scan_out[5]` off a net
that repair had named `scan_out[5]`, which the netlist writes as the port
itself; the flow's port buffers now keep the port on its net
(`tests/flow/port_buffers_test.tcl` fails with the old script on k1's
tree).

Runs A12E and A12 (`runs/a12-antenna-margin.rst`) took A11R's open items
at their causes. The repair round on the routed database (`flow/eco.tcl`,
now with antenna diodes on the routed wires, the spare flops' clocks, the
router's marker nets and port buffers) was tried on A11's route (A12E): its
detailed route, in a session of its own, rose to 738,667 violations after
one pass, and in diagnostic rounds to 770,759, or to 202,163 by 30% of the
first pass, however the other nets' guides and wire copies were set; the
cause was found later (`runs/a13-eco-extraction.rst`, below). A12 routed A11's placement and tree again
with the fixes that act on the global route: spare cells FIRM after
repair, port buffers where a cell other than a buffer drives a port alone,
spare flops off trunk nets, and antenna repair at a 20% margin (6,849
diodes). Its sign-off (A12S, working build, not a clean clone): `SIGNOFF
FAIL`, 21 classes pass; antennas 504 nets (A11R 548), slew misses at ss
684 (328), setup -0.183 ns on 2 endpoints, port-register skew 0.548 ns at a
functional register, clock slew 286.9 ps at a spare flop that the first
rule moved 961 um (since narrowed), routing 124 faults with 23 shorts, DRC
81, LVS 10 shorts. The spare check passes for the first time since A7.

Runs X1, G0, G1, A13E and A13F (`runs/a13-eco-extraction.rst`, working
build, A12's route) found why the repair round's route exploded: the
extraction before the repair ordered every wire anew in the database and
dropped the router's patches (the router's own check read 129 markers on
A12's patched route and 30,730 after the extraction). The round now keeps
every wire through extraction, and its route converged (X1: 959
violations after 16 passes), but its incremental global route sent 136
nets on detours of 500 um and more, which took setup at ss from -0.024 to
-8.304 ns and slew misses from 607 to 980. The round with diodes on A12's
504 antenna nets (A13E, 2,538 diodes) and the round with the detour fixes
(A13F) were stopped before their end to land this work, so no repaired
route has been signed off and the round stays out of `flow-finish`.

Runs A13H, T1, T2 and T3 (`runs/t2-clock-trim.rst`, working build, A12's
placement). A13H ran the committed repair round on A12's route to
sign-off: antenna nets 504 -> 209, but router violations 124 -> 1,451, DRC
81 -> 532, LVS 10 -> 192 shorts and setup at ss -0.183 -> -2.457 ns, so
the round stays out of the flow. The clock trees get a trim
(`flow/clock_trim.tcl`): each leaf buffer whose registers arrive early gets
a chain of delay cells in front of it. On the clock-tree database the own
check reads clk skew 257 ps at ss and 134 ps at ff (T3, commit 6eb4375;
A12's tree 1,210 ps at ss on the same estimates), every SRAM clock inside
its window at both corners; the trees' means are 15 ps apart at ss and 136
ps at ff. The first version of the trim (T2, commit d5f3eff, before the
SRAM leads) was routed and signed off as T2S: `SIGNOFF FAIL`, 21 classes
pass, the same classes open as A12S; port-register skew passes (0.395 ns
against 0.548), clock slew at tt 191.2 ps on 4 pins (286.9 on 16), own
check's clk skew 781 ps at ss and 254 ps at ff (1,127 and 428 on A12S),
9 of 10 SRAM clocks in their window at ff (7); setup at ss -1.231 ns on 16
endpoints (A12S -0.183 on 2), the equalizer's path whose data path came
out 1.14 ns longer after the route's repair; slew misses at ss 638 (684),
antennas 528 (504), router faults 127, DRC 77, LVS 12 shorts. T3's
detailed route ended with 756 violations after 15 passes; on its routed
database (partial sign-off and own clock check) the skew is 943 ps at ss
and 279 ps at ff, port-register skew 0.627 ns, setup -1.285 ns: the
trim's balance, set on placement estimates, does not survive the route,
so it has to be read again on the global route's parasitics.

Stepping B1, run B1A7 (release 1.1): `make signoff-b1` on A7's database
(commit f58e28e). The patches and benches pass; the ECO finds every tap,
builds the change from 68 spares within 220 um (its 6,144 simulated
patterns match) and keeps every untouched wire, but its route leaves 572
router violations on the change's 137 nets in the control box, so the
script stops on its own check; the XOR through li1 finds 37 li1 polygons
(the contact enclosures at the spares' pins), so B1 is not yet metal-only
by the requirements' measure. B1's sign-off: `SIGNOFF OPEN`, 20 checks pass
(equivalence with the patched RTL and the RTL comparison among them);
open: frozen (125 li1 changes), routing, antenna, DRC, LVS (23 shorts),
slack, clocks, electrical and the die-area goal, each under `aligner_b1`
in `signoff/pending`. Hand-off views of both steppings build with `make
handoff` (`runs/handoff-a7.rst`).

Release 1.0 (runs A4 and B1R, `runs/release-1.0.rst`) was built on the 20%
outline, whose global route left 1,963 overflow and detailed route 20,497
violations; run A5 repeated it with the clock tree's supply fix, which
closed grid and IR drop (`runs/a5-routing-cells.rst`).

Open (each in `signoff/pending` or `doc/design_review.rst`):

- the detailed route (A10 905, A11 722 violations): 641 of A11's are the
  turned SRAMs' met4 pins, which the pin patches take (sign-off DRC m4.1
  38 on A10R against A7's 1,312; 23 to 33 patches held back for spacing);
  52 remain in the control box's corner where the register file's and AXI
  slave's nets meet (x 1,480-1,520 um, y 760-800 um), moved there from
  under the bay mouth by the 40% density; A11 is not a clean-clone run
- antennas: the round after the detailed route was left out of A10 to
  A12 (527, 548 and 504 nets); it costs three hours after a route of two
  (A9), and runs on a saved route as `make flow-route-antenna`; the global
  route's 20% margin took 44 nets off at 2,611 more diodes (A12)
- the repair round on the routed database (`flow/eco.tcl`): its route
  exploded because the extraction rewrote every wire (fixed in 6b61ea0;
  `tests/flow/wires_extract_test.tcl`); on A12's route it now converges
  (X1 959 router violations after 16 passes; A13E, with 2,538 diodes on
  A12's 504 antenna nets, 920 after 14, stopped), but its
  incremental global route sends nets on detours of 500 um and more (136
  in X1), which took setup at ss to -8.304 ns; A13F, with no share of tracks
  reserved and a box guide for the nets that still detour, stood higher
  (1,785 after 11 passes) when it was stopped; the committed round, run
  to sign-off on A12's route (A13H), took antennas from 504 to 209 nets but
  router faults from 124 to 1,451, DRC from 81 to 532, LVS shorts from 10
  to 192 and setup at ss from -0.183 to -2.457 ns, so it stays out of
  `flow-finish`, and antennas, slew (638 misses at ss in T2S), the last
  setup misses and the clock slew are not yet repaired after routing;
  antennas need a repair before the detailed route
- the die-area goal (outline grown by 35%) and the 44% starting utilization
- the clock trees after the trim (`runs/t2-clock-trim.rst`): own check's
  clk skew on the routed database 781 ps at ss (T2S; T3's tree reads 257
  ps on estimates and 943 ps on its routed database, so the trim needs
  the global route's parasitics), the AXI tree's mean 77 ps
  (T2S) and 136 ps (T3's tree) from clk's at ff, since the core tree's
  long wires lower its ff-to-ss ratio (2.53 against 2.74) and the AXI chain
  is cells only; clock slew at tt on spare flops (T2S 191.2 ps, 4 pins);
  leaves with a lag below the smallest cell's 210 ps stay early; the
  chains lengthen the uncommon clock paths, so the derates cost more on
  long paths
- the clock trees before the trim: port-register skew (A12S 0.548 ns at
  `fb_capture/valid`; the scan-end spare flops on the south edge, A11R
  0.601 ns, sit where every leaf arrives 0.35 to 0.7 ns after the mean);
  clock slew at tt (A12S 286.9 ps at `spare_0_0`, moved 961 um by the first
  spare-clock rule, since narrowed to 200 um); clk skew in the own check
  (1,127 ps at ss on A12S, 1,755 on A10R); three SRAM clocks short of their
  window at ff (A12S); the trees' means 80 ps apart at ff (A10R; the delay
  cells slow down about 2.7 times from ff to ss and the core tree 2.49
  times, so no chain of them meets both corners); on A12S the latest leaves
  (4.9 ns at ss against 3.2 ns for the earliest) hang on
  `clkbuf_4_4_0_clk_regs`, which the macro pushed under `ref_bank0`, 270
  to 500 um from its 18 leaf buffers (0.84 ns on that net), and a trial
  that moved the tree's 56 inner buffers to their sinks' centroid raised
  the estimated skew from 1,210 to 1,841 ps, so the fix is the tree's
  topology (`runs/a13-eco-extraction.rst`)
- electrical: A12S 684 slew misses at ss; the worst (3.8 ns) are long
  nets whose guides the detailed route lengthened, such as fb_bank0's
  `din0[28]` behind a buf_16 that repair put at the top of the gap east of
  fb_bank0; repair margins of 40% at the global route made its repair_design
  several times slower (12,000 of 75,724 nets in 20 minutes) and were not
  kept
- placement: the router's markers move between the control box's spot
  under the bay mouth and its west end (a 60 um box at 60% cells, 162 of
  them the register file's) and the output stream's corner under fb_bank0
  with the diode count (A11 52 and 0, A12 37 and 49)
- B1: the route of the change (572 violations on its nets, B1A7) and the
  XOR through li1 (`eco/README.rst`)
- W1: the phase unwrap slips a turn on full-band noise above 1.5 samples of
  delay, where a weak bin with signal moves the anchor (0 of 160 blocks up
  to 1.5 samples, 11 of 80 at 8 samples, 69 of 80 at 32 samples, `make
  model-check`); W5: two clock-gate mutants only an own check catches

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
| 6bd252e, ce500f1 | the fit unit unwraps each bin's phase from the last bin with signal (ten flops for the anchor's turns); the sequencer drives `capture_error` from its condition; the AXI ready enable also samples the core reset synchronizer's first stage | a band-limited block at most receiver phases measured the delay up to 1.7 samples wrong (design review W1); STATUS read idle without CAPTURE_ERROR for one clk cycle after a discard; the readies stayed high for one or two clk edges after the core took a reset |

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
| `make flow-place`, `flow-cts`, `flow-route`, `flow-finish` | the flow's later stages, each from the saved database of the one before; `FLOW_VARIANT=name` keeps a variant's results apart |
| `make flow-route-antenna`, `make flow-pin-patches` | antenna repair on a saved detailed route; the met4 pin patches (both run inside `flow-route`'s steps; `runs/a8-route-classes.rst`) |
| `make flow-trial-route`, `make flow-budget` | a trial global route of the placed database; the crossing table |
| `make own-checks` | scan shift, spares, clocks (ss and ff), floorplan and the four-state check on the final database and netlist |
| `make clock-pin-skew` | after a sign-off run: the skew between the `clk` and `axi_clk` pins that the paths between them tolerate, each way, from their worst setup and hold slack in `func` at ss and ff |
| `make layout-picture` | `runs/layout.png` from the final GDS |
| `make signoff` | the whole flow to GDS, the full sign-off run (recorded in `runs/signoff.csv`) and the own checks; fails when any of them fails (hours) |
| `make handoff` | the hand-off views under `build/handoff/` (`doc/integration.rst`) |
| `make -f eco/b1.mk b1` | the stepping B1 patches, ECO, XOR and spare report on the routed A0 database (`eco/README.rst`) |
| `make signoff-b1` | after `make signoff`: `make -k -f eco/b1.mk b1`, the synthesis of the patched RTL and B1's whole sign-off, recorded in `runs/signoff.csv` (about an hour) |

Kept outside the build and CI: `scripts/rename_clashing_nets.tcl`
renames nets that share a name with an SRAM clock lead or a port, on
databases built before commit 6a55841 (run A10's of ef8b7c7, A11's
placement k1; the flow names them apart since), and the repair
round on a routed database, `make flow-eco` (`flow/eco.tcl`, runs at the
present commit, not part of `flow-finish`; `runs/t2-clock-trim.rst`).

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
| `eco/` | the stepping B1 patches, ECO script and targets |
