Runs
====

One row per run that decided something. Slack is setup at the ss 1.60 V
100 C corner with ideal clocks (no tree yet), hold at the ff corner.
Standard-cell area is from synthesis, before scan replacement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, std-cell area
     - Record
   * - P1
     - f939b5c
     - detailed placement, trial global route
     - -0.61
     - -1.20
     - +0.109
     - 44,351
     - not routed
     - 102,818, 0.592 mm2
     - ``p1-first-placement.rst``
   * - P2
     - f939b5c with ``SYNTH_OPERATIONS_ARGS = -booth``
     - detailed placement, trial global route
     - -1.33
     - -23.22
     - not recorded
     - 85,400
     - not routed
     - 79,508, 0.506 mm2
     - ``p1-first-placement.rst``
   * - P3
     - bd230c6 with ``PLACE_DENSITY = 0.47``
     - detailed placement, trial global route
     - -3.41
     - -52.06
     - not recorded
     - 44,785
     - not routed
     - 102,818, 0.592 mm2
     - ``p3-placement-density.rst``
   * - C2
     - 1b014ec
     - global placement (the CI flow on a clean clone)
     - +0.05
     - 0.00
     - +0.109
     - not routed
     - not routed
     - 98,852, 0.586 mm2
     - this table
   * - P4
     - dfa6628 with the banks' west edges 0.8 um short of a routing cell boundary
     - detailed placement, trial global route (stopped)
     - -1.44
     - -14.15
     - not recorded
     - GRT-0228 in extra iteration 25
     - not routed
     - 102,818, 0.592 mm2
     - ``p4-macro-edges.rst``
   * - P5
     - 81d4e2a's parent with the speed mapping
     - detailed placement, trial global route
     - -0.95
     - -32.52
     - not recorded
     - 35,477
     - not routed
     - 49,279, 0.493 mm2
     - ``p5-speed-mapping.rst``
   * - P6a
     - as P5, narrow channels at 25%, no routability inflation
     - detailed placement, trial global route
     - -2.05
     - -27.32
     - not recorded
     - 5,140
     - not routed
     - 49,279, 0.493 mm2
     - ``p6-channel-density.rst``
   * - P6b
     - as P5, narrow channels at 25%, with routability inflation
     - detailed placement, trial global route (stopped)
     - not recorded
     - not recorded
     - not recorded
     - GRT-0229 in the extra iterations
     - not routed
     - 49,279, 0.493 mm2
     - ``p6-channel-density.rst``
   * - C3
     - cf45ff7
     - global placement (the CI flow on a clean clone, empty HOME)
     - -1.784 (estimate at global placement)
     - -12.8
     - +0.121
     - not routed
     - not routed
     - 50,951, 0.508 mm2
     - this table
   * - A1
     - 81d4e2a (RTL) with spares, chains, clock trees
     - GDS; full sign-off run (SIGNOFF FAIL, 17 passed, 12 failed)
     - -13.64 (sign-off, ss, propagated clocks)
     - -2,143 (sign-off, 798 endpoints)
     - -0.49 at ff, -1.23 at ss (sign-off)
     - 12,312 after the clock tree (18,286 in the trial route of the placement)
     - 122,334 router violations; m1.2 15,819 and more
     - 50,951, 0.508 mm2
     - ``a1-first-full-pass.rst``
   * - F1
     - c51951d with the new macro arrangement, fences and the RTL of run A1
     - detailed placement, trial global route
     - not recorded
     - not recorded
     - not recorded
     - 77,953 (trial)
     - not routed
     - 50,951, 0.508 mm2
     - ``f1-data-flow-floorplan.rst``
   * - F1b
     - F1 with the late RTL changes, the output stream left free
     - clock tree, global route
     - -0.94 at placement; -14.94 at the global route
     - -4.17 at placement; -2,517 at the global route
     - -1.33 at the global route
     - 22,693 after the tree
     - not routed
     - 51,265, 0.509 mm2; 62,068 placed cells
     - ``f1-data-flow-floorplan.rst``
   * - F1c
     - F1b with the output stream fenced by stretching
     - detailed placement, trial global route
     - -0.75
     - -11.05
     - not recorded
     - 60,934 (trial)
     - not routed
     - 51,265, 0.509 mm2; 62,781 placed cells
     - ``f1-data-flow-floorplan.rst``
   * - F2
     - 7444c4f (the fit unit in the bay, unfenced units left free, chains stitched after the second placement)
     - global placement; floorplan and placement checks pass
     - not recorded
     - not recorded
     - not recorded
     - not routed; crossing table 107% at the busiest cut
     - not routed
     - 51,265, 0.509 mm2
     - ``f1-data-flow-floorplan.rst``
   * - C4
     - cf8f41c
     - global placement (the CI flow on a clean clone, empty HOME, 8 minutes)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 51,265, 0.509 mm2
     - this table: 14 of 14 bench runs, 13,638 pair cycles, coverage 99.29% and 97.16%, mutants 30 of 30 and 18 of 20
   * - F3
     - 983bd51
     - detailed placement (stopped)
     - -19.05
     - -4,630
     - not recorded
     - not routed
     - not routed
     - 51,265, 0.509 mm2
     - ``f1-data-flow-floorplan.rst``
   * - F3b
     - 289be90
     - clock tree, global route
     - -8.24 at placement; -121.51 at the global route
     - -7,865 at the global route
     - -6.78 at the global route
     - 290,302 after the tree
     - not routed
     - 51,265, 0.509 mm2
     - ``f1-data-flow-floorplan.rst``
   * - G1
     - 7444c4f with the die grown to 2752.64 by 1376.32 um
     - clock tree, global route
     - -16.13 at placement; -81.20 at the global route
     - -13,182 at the global route
     - -1.31 at the global route
     - 364,336 after the tree
     - not routed
     - 51,265, 0.509 mm2
     - ``f1-data-flow-floorplan.rst``
   * - F4a
     - dedac0b (F3b without the fit unit's fence), hook scripts given on the command line
     - clock tree, global route
     - -2.26 at placement
     - -3,035 at the global route
     - -0.25 at the global route
     - 50,562 after the tree
     - not routed
     - 51,265, 0.509 mm2
     - ``f1-data-flow-floorplan.rst``
   * - F4b
     - F3b with the chains stitched after the first placement
     - detailed placement (stopped)
     - -15.13
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 51,265, 0.509 mm2
     - ``f1-data-flow-floorplan.rst``
   * - F4c
     - F4a with the chains stitched after the first placement
     - detailed placement
     - -0.86
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 51,265, 0.509 mm2
     - ``f1-data-flow-floorplan.rst``
   * - C5
     - dedac0b
     - global placement (the CI flow on a clean clone, empty HOME, 8.5 minutes)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 51,265, 0.509 mm2
     - this table: 14 of 14 bench runs, 13,638 pair cycles, coverage 99.29% and 97.16%, mutants 30 of 30 and 18 of 20
   * - J0
     - J2's scripts at the 44% outline (2622.00 x 1311.04 um)
     - clock tree, global route
     - -0.004 after the tree (J2 scripts)
     - -1,940 at the global route
     - -0.51 at the global route
     - 25,601 trial, 39,020 after the tree
     - not routed
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``
   * - K0
     - J0 with every gap but the bay held to 25% density
     - detailed placement, trial route
     - not recorded
     - not recorded
     - not recorded
     - 25,275 trial
     - not routed
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``
   * - J1
     - J2's scripts, die grown 10% (2752.64 x 1376.32 um)
     - clock tree, global route
     - not recorded
     - -1,909 at the global route
     - -4.41 at the global route
     - 8,329 trial, 14,936 after the tree
     - not routed
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``
   * - J15
     - J2's scripts, die grown 15% (2812.44 x 1406.24 um)
     - clock tree, global route
     - not recorded
     - not recorded
     - not recorded
     - 12,728 after the tree
     - not routed
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``
   * - J2
     - feedback banks turned, gaps from live wires, read buffers fenced, die grown 20% (2872.24 x 1436.16 um)
     - clock tree, global route
     - -0.004 after the tree, -13.79 at the global route
     - -678 at the global route
     - -1.55 at the global route
     - 704 trial, 2,586 after the tree (1,138 with 100 passes)
     - not routed
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``
   * - M15, M20
     - J15 and J2 with fb_bank0 turned back east
     - clock tree, global route
     - not recorded
     - not recorded
     - not recorded
     - 12,086 and 5,782 after the tree
     - not routed
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``
   * - C2
     - J2's placement, tree built with ``-balance_levels`` added to the flow's tree arguments
     - clock tree
     - -0.004 after the tree
     - not recorded
     - met after 303 hold buffers
     - not routed
     - not routed
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``: same tree as J2 (mean insertions 5.587 and 5.620 ns at ss), so not kept
   * - A2
     - J2's database (commit 79eb409 scripts), global route with 100 passes, detailed routing of 20 passes
     - detailed routing (stopped after its third pass)
     - not recorded
     - not recorded
     - not recorded
     - 1,963 (the router stopped adding passes at 70, GRT-0230)
     - 100,236, 69,099 and 64,446 router violations after passes 0 to 2
     - 51,265, 0.509 mm2
     - ``j2-grown-outline.rst``
   * - A2S
     - A2's global route, five detailed-routing passes on seven threads, no antenna repair after them, finish (commit 79eb409 scripts, route settings on the command line)
     - GDS, whole sign-off
     - -19.70 at ss (sign-off)
     - -760.3 at ss (sign-off)
     - -1.255 at ss, -0.427 at ff (sign-off)
     - 1,963
     - 21,394 router violations; sign-off routing 4 of 21 items
     - 61,347 standard cells, 686,023 um2 besides the spares (spare check)
     - ``j2-grown-outline.rst``, ``signoff.csv``
   * - R2
     - J2's floorplan, write strips, second butterfly fenced, feedback gaps at 25%, density 0.47 (settings on the command line, scripts of this commit)
     - global route after the tree
     - -1.09 after the tree
     - not recorded
     - not recorded
     - 3,231
     - not routed
     - 726,131 um2 after the tree (bin count)
     - ``r2-channel-loads.rst`` (Q1 to Q3, R1 to R6 there)
   * - R5
     - R2 with the east-edge gaps at 20%
     - global route after the tree
     - -0.80 after detailed placement
     - not recorded
     - not recorded
     - 2,944
     - not routed
     - not recorded
     - ``r2-channel-loads.rst``
   * - A3
     - A2's global route, detailed routing with 20 passes on seven threads
     - detailed routing (stopped in its eleventh pass when the session's runs ended)
     - not recorded
     - not recorded
     - not recorded
     - 1,963
     - 21,394 after five passes (as A2S), 12,789 after ten; run again (A3B) the same passes repeat exactly, then 11,274 after eleven and 10,430 after twelve; A3B was still routing when this release landed and leaves no database
     - as A2S
     - ``r2-channel-loads.rst``
   * - A4
     - 55536a5 through the clock tree, 018267b after it (clean checkout, ``make signoff``; the release run of A0)
     - GDS, whole sign-off (``SIGNOFF OPEN``, 19 checks pass), own checks
     - -19.72 at ss (sign-off)
     - -759.7 at ss (sign-off)
     - -1.272 at ss, -0.433 at ff (sign-off)
     - 1,963
     - 20,497 router violations after five passes; sign-off routing 4 of 22 items
     - 711,768 um2 of cells (sign-off figure)
     - ``release-1.0.rst``, ``signoff.csv``
   * - E2 to E6
     - 99d88b2 (E6's script)
     - B1 ECO on A2S's database, rehearsals
     - not timed
     - not timed
     - not timed
     - as A2S
     - E6: 16,758 router violations, 2,395 on the 135 touched nets; XOR 38 li1 polygons
     - 67 spares used
     - ``release-1.0.rst``
   * - B1R
     - 789c565 (ECO run again with ``ECO_EXTRA_NETS``), B1 sign-off configuration of 789c565
     - B1 ECO on A4's database, finish, whole B1 sign-off (``SIGNOFF FAIL``, 18 checks pass), hand-off
     - -19.80 at ss (sign-off)
     - -766.7 at ss (sign-off)
     - -1.263 at ss, -0.431 at ff (sign-off)
     - as A4
     - 16,573 router violations, 2,634 on the 136 touched nets; XOR 47 li1 polygons
     - 67 spares used
     - ``release-1.0.rst``, ``signoff.csv``
   * - A5
     - adac9d3 (clean checkout, ``make signoff``; clock tree with the supply fix of fddc311)
     - GDS, whole sign-off (``SIGNOFF FAIL`` only on the stale grid and ir rows; 19 checks pass), own checks
     - -19.65 at ss (sign-off)
     - not read
     - -1.277 at ss, -0.435 at ff (sign-off)
     - 1,963
     - 20,136 router violations after five passes; sign-off 18,639 router and 6,583 DRC violations
     - 711,768 um2 of cells, 64,421 placed cells (sign-off)
     - ``a5-routing-cells.rst``, ``signoff.csv``
   * - g30, g35, g40
     - adac9d3 with the outline grown by 30%, 35% and 40%
     - global route after the tree
     - g35 -10.51, g40 -13.10 (route estimates)
     - g35 -452.9, g40 -434.0
     - g35 -0.53, g40 -0.14 (route estimates)
     - g30 about 2,500 (stopped), g35 88, g40 202
     - not routed
     - as A5
     - ``a5-routing-cells.rst``
   * - a35
     - g35 with the macro rows moved into their routing cells (first rule)
     - global route, detailed route stopped after four passes
     - -11.23 (route estimates)
     - -449.1
     - -0.16 (route estimates)
     - 93 (58 markers)
     - 73,908, 51,592, 49,512, 20,955 router violations after passes 0 to 3
     - as A5
     - ``a5-routing-cells.rst``
   * - a35k
     - 0f9adbf (as variant a35k of its working tree)
     - global route after the tree; detailed route stopped in its tenth pass of 15 by the session's end
     - -2.19 (route estimates)
     - -55.76
     - -0.02 (route estimates)
     - 0
     - 72,923, 51,508, 49,233, 10,742 ... 4,263 router violations after passes 0 to 8
     - as A5
     - ``a5-routing-cells.rst``
   * - g35r, a35kr
     - 02808e5 (repair on the route with overflow allowed) on g35's and a35k's trees
     - global route with repair on the route and antenna repair
     - g35r -26.03, a35kr -0.97 after repair (route estimates)
     - g35r -669.1, a35kr -1.95
     - g35r +0.09, a35kr +0.10
     - 0 after repair
     - not routed; a35kr's antenna repair 8,649 to 1,277 diodes in five iterations, not converged
     - as A5
     - ``a5-routing-cells.rst``
   * - B1S
     - adac9d3 (ECO run again with ``ECO_EXTRA_NETS``), in A5's clone
     - B1 ECO on A5's database, finish, whole B1 sign-off (``SIGNOFF FAIL`` only on the stale grid and ir rows; 19 checks pass)
     - -19.71 at ss (sign-off)
     - not read
     - -1.266 at ss (sign-off)
     - as A5
     - 16,058 router violations, 2,555 on the 136 touched nets; XOR 42 li1 polygons
     - as B1R
     - ``a5-routing-cells.rst``, ``signoff.csv``
   * - A6
     - a79bb74, clean clone, ``make signoff`` (stopped in the detailed route)
     - global route after the tree (repeats a35k exactly); global placement's densest 100 um bins 0.73 and 0.72
     - -2.19 (route estimates)
     - -55.76
     - -0.02 (route estimates)
     - 0
     - not routed (stopped in the second pass)
     - as A5
     - ``a7-placement-density.rst``
   * - a6adj, p50adj
     - A6's and p50's trees with ``GRT_LAYER_ADJUST = 0.4 0.3 0.1 0.1``
     - global route, stopped (not converging)
     - not reached
     - not reached
     - not reached
     - a6adj 1,696, 1,363, 2,562, 3,196 markers after 10 to 40 extra passes; p50adj 1,734, 1,747
     - not routed
     - as A5
     - ``a7-placement-density.rst``
   * - p50, p50r
     - a79bb74 with ``PLACE_DENSITY=0.50`` (p50), and repair on the route (p50r); then 8398a82's settings
     - detailed route (15 passes), finish, sign-off not recorded (``SIGNOFF FAIL``, 21 checks pass)
     - -1.16 before and -0.05 after repair (route estimates); -0.239 at ss (sign-off)
     - -0.09 (route estimates)
     - +0.10 (route estimates); -0.014 at ff, shift (sign-off)
     - 0
     - 840 router violations after 15 passes (58,403 after pass 0); sign-off DRC m4.1 1,312, m1.2 23, m4.2 9, m2.2 4, ct.2 1
     - as A5
     - ``a7-placement-density.rst``
   * - p50re
     - 8398a82, ``flow/eco.tcl`` on a copy of p50r's route
     - repair stage, stopped in its detailed route
     - -0.082 before repair (own extraction)
     - not read
     - +0.335 before repair (own extraction)
     - not applicable
     - 759,976 after the first pass of the stage's route (5,229 nets' wires removed)
     - as A5
     - ``a7-placement-density.rst``
   * - A7
     - 8398a82, clean clone, ``make signoff``
     - GDS, whole sign-off (``SIGNOFF OPEN``, 20 checks pass), own checks (scan, spares, floorplan, four-state pass; clock check fails)
     - -0.239 at ss (sign-off)
     - -2.894 (31 endpoints)
     - -0.014 at ff, shift (sign-off)
     - 0 before and after repair on the route
     - 840 router violations; DRC m4.1 1,312, m1.2 23, m4.2 9, m2.2 4, ct.2 1; LVS 17 shorts; 1,668 antenna nets
     - 64,791 placed, 719,843 um2 (sign-off)
     - ``a7-placement-density.rst``, ``handoff-a7.rst``, ``signoff.csv``
   * - B1A7
     - f58e28e, in A7's clone, ``make signoff-b1``
     - B1 ECO on A7's database, finish, whole B1 sign-off (``SIGNOFF OPEN``, 20 checks pass)
     - -0.239 at ss (sign-off)
     - not read
     - -0.014 at ff, shift (sign-off)
     - as A7
     - 1,454 router violations, 572 on the 137 touched nets; XOR 37 li1 polygons; LVS 23 shorts
     - as A7 with 68 spares used
     - ``a7-placement-density.rst``, ``signoff.csv``
   * - p50b
     - 3c50382's ``flow/route_antenna.tcl`` on a copy of A7's route, three rounds asked
     - antenna repair after the detailed route; stopped in its second round
     - not read
     - not read
     - not read
     - as A7
     - 854 router violations after the first round's 16 passes (20,688 after its first); 397 antenna nets after one round (A7 1,668)
     - as A7 with 6,171 diodes
     - ``a8-route-classes.rst``
   * - A8
     - 3c50382 to ad69bd8, clean clone, ``make signoff`` (resumed after DPL-0033 and to route on ten threads)
     - detailed route's antenna round (stopped after seven passes); no sign-off
     - -0.68 before and -0.00 after repair (route estimates)
     - not read
     - +0.10 (route estimates)
     - 0 before and after repair on the route
     - 1,010 router violations after 16 passes; antenna round: 1,547 nets, 5,489 diodes, 11,754 after its seventh pass
     - 410 constant gates removed before the floorplan
     - ``a8-route-classes.rst``
   * - A9
     - a2c0c42, in a copy of A8's clean clone with A8's databases to the clock tree, ``make signoff``
     - detailed route's antenna round (2,979 after 13 of its 16 passes when recorded); no sign-off yet
     - -0.68 before and -0.00 after repair (route estimates, as A8)
     - -0.00 (route estimates)
     - +0.10 (route estimates)
     - 0 before and after repair on the route
     - 1,144 router violations after 16 passes; global route's antenna repair 4,188 diodes and 559 jumpers; round after the route: 550 nets, 2,607 diodes, 28,396 after its first pass and 2,979 after its thirteenth
     - as A8 with the diodes
     - ``a9-antenna-first.rst``
   * - A10
     - ef8b7c7, clean clone, ``make flow-cts`` and the global route step (four threads); then ``make signoff ROUTE_CORES=8 SKIP_ANTENNA_REPAIR_POST_DRT=1``
     - ``SIGNOFF FAIL``, 12 pass: seven classes could not read the netlist (a lead net named as its cell)
     - -0.71 before and +0.14 after repair (route estimates)
     - see A10R
     - see A10R
     - 0 before and after repair on the route
     - 905 router violations after 16 passes (650 NS met4 at SRAM pins; 87 in the control spot, 152 at the output stream's corner); no antenna round
     - as A8, tree with sibling leads
     - ``a9-antenna-first.rst``, ``a11-route-spots.rst``
   * - A10R
     - A10's final database with the 20 lead nets renamed (``scripts/rename_clashing_nets.tcl``), ``signoff run -D variant=a10r``
     - ``SIGNOFF FAIL``, 20 pass; failed: record (power figure missing from the csv); open: routing, antenna, drc, lvs, slack, clocks, electrical, goals
     - -0.037 at ss (2 endpoints)
     - not read
     - +0.076
     - as A10
     - sign-off routing 258, DRC m4.1 38 (A7 1,312), LVS 25 shorts, 527 antenna nets, 357 slew misses at ss; power 128.02 mW
     - as A10
     - ``a11-route-spots.rst``
   * - k1, k2, k3, k5
     - A10's synthesis and floorplan, ``do-place`` with the control corner at 40% and the output stream's fence top at -40 um (k1), with outliers spread (k2), fence west edge at fb_bank0's east edge (k3), both (k5)
     - placement and its global-route guides (``scripts/place_guides.tcl``)
     - not read
     - not read
     - not read
     - not read
     - routing cells at 140 or more met1/met2 guides: A10 30, k1 36, k2 67, k3 37, k5 34 (by spot in the record)
     - as A10
     - ``a11-route-spots.rst``
   * - A11
     - placement k1 (settings of 011d2ee) in the working checkout's build folder: tree, global route (four threads), detailed route (seven threads, no antenna round), pin patches, finish
     - detailed route; sign-off as A11R
     - -0.75 before and -0.02 after repair (route estimates)
     - see A11R
     - +0.10 (route estimates)
     - 0 before and after repair on the route
     - 722 router violations after 16 passes (641 NS met4 at SRAM pins; 52 in the control corner, 0 at the output stream's corner); 4,238 diodes, 535 jumpers on the global route
     - as A10 with the control corner at 40%
     - ``a11-route-spots.rst``
   * - A11R
     - A11's final database with 21 clashing net names renamed, ``signoff run -D variant=k1r`` in the working checkout
     - ``SIGNOFF FAIL``, 21 pass; failed: record (the csv holds A7's figures); open: routing, antenna, drc, lvs, slack, clocks, electrical, goals
     - -0.174 at ss (13 endpoints)
     - not read
     - +0.061
     - as A11
     - sign-off routing 100, 18 shorts; DRC m4.1 48, m4.2 10, m1.2 11, m2.2 4; LVS 8 shorts; 548 antenna nets; 328 slew misses at ss; power 128.79 mW, IR 1.10%
     - as A11
     - ``a11-route-spots.rst``
   * - A12E
     - A11's final route (names renamed), ``flow/eco.tcl`` on seven threads in the working checkout: antenna diodes on the routed wires, spare clocks, the router's marker nets, repair; rounds stopped
     - repair round's detailed route, first pass
     - +0.133 at ss before the round (flow's extraction)
     - not read
     - +0.055 at ff before the round
     - not run
     - 738,667 router violations after the first pass (6,557 nets touched; 2,502 diodes); in diagnostic rounds without diodes 770,759 after the first pass, and 396,905 by 60% and 202,163 by 30% of it with the untouched nets' guides set otherwise
     - as A11
     - ``a12-antenna-margin.rst``
   * - A12
     - A11's placement and tree (lead nets renamed), global route of 6b223a1 (spare clocks in their first version, spares FIRM, port buffers, antenna margin 20%) on seven threads, detailed route on eight (no antenna round), pin patches, finish, in the working checkout
     - final database; sign-off as A12S
     - -0.75 before and -0.02 after repair (route estimates)
     - -0.02 (route estimates)
     - +0.09 (route estimates)
     - 0 before and after repair
     - 750 router violations after 16 passes (645 NS met4 at the SRAM pins; control corner 37, output stream's corner 49); 6,849 diodes, 794 jumpers; 674 pin patches, 31 held
     - as A11
     - ``a12-antenna-margin.rst``
   * - A12S
     - A12's final database, ``signoff run -D variant=a12`` in the working checkout; own checks with ``FLOW_VARIANT=a12``
     - ``SIGNOFF FAIL``, 21 pass; failed: record (the csv holds A7's figures); open: routing, antenna, drc, lvs, slack, clocks, electrical, goals
     - -0.183 at ss (2 endpoints)
     - not read
     - +0.059
     - as A12
     - sign-off routing 124, 23 shorts; DRC m4.1 48, m4.2 9, m1.2 18, m1.1 2, m1.7 1, m2.2 3; LVS 10 shorts; 504 antenna nets; 684 slew misses at ss; power 129.08 mW, IR 1.12%; spare check passes, clock check fails (skew 1,127 ps at ss)
     - 71,997 placed cells, 747,290 um2 (sign-off's count)
     - ``a12-antenna-margin.rst``
   * - X1
     - A12's final route, ``flow/eco.tcl`` with the extraction fix of 6b61ea0 (plain repair, 10% of the tracks reserved for its incremental route) on seven threads in the working checkout
     - repair round's detailed route, 16 passes, and its extraction
     - -0.024 before and -8.304 after the round at ss (round's extraction)
     - not read
     - +0.064 before and +0.060 after at ff
     - not read (GRT-0115: congestion)
     - 28,044 router violations after the first pass, 959 after 16 (NS Metal 352, short 498, spacing 109); 2,518 nets touched; 136 routed nets over 500 um longer than their cells' half-perimeter; slew misses at ss 607 before, 980 after
     - 131 new cells, 515 resized
     - ``a13-eco-extraction.rst``
   * - G0, G1
     - as X1, stopped after the round's incremental global route (``ECO_GLOBAL_ONLY = 1``): G0 with no share of tracks reserved, G1 with 10%
     - round's global route
     - as X1 before the round
     - not read
     - as X1
     - not read
     - touched nets with guides over 500 um beyond their pins' box: G0 25 (worst 1,555 um), G1 30 (worst 2,828 um)
     - as X1
     - ``a13-eco-extraction.rst``
   * - A13E
     - A12's final route, ``flow/eco.tcl`` as X1 with diodes on the routed wires (``ECO_ANTENNA = 1``) and the route check's marker nets, seven threads, working checkout
     - repair round's detailed route, pass 14 of 16; stopped
     - -0.024 at ss before the round
     - not read
     - +0.064 at ff before the round
     - not read
     - 504 antenna nets before, 2,538 diodes; 33,592 router violations after the first pass, 920 after 14; no figures after the round
     - 2,673 new cells, 515 resized
     - ``a13-eco-extraction.rst``
   * - A13F
     - as A13E with the round of 6b61ea0 (no share of tracks reserved, box guides for the 25 nets that still detoured)
     - repair round's detailed route, pass 11 of 16; stopped
     - as A13E before the round
     - not read
     - as A13E
     - not read
     - 33,129 router violations after the first pass, 1,785 after 11
     - as A13E
     - ``a13-eco-extraction.rst``
   * - A13H
     - 6b61ea0, A12's final route, ``flow/eco.tcl`` with ``ECO_ANTENNA = 1`` (no share of tracks reserved, box guides, route ends after pass 9), seven threads, working checkout
     - repair round, pin patches, finish, GDS; sign-off
     - -0.024 before and -2.091 after the round at ss (round's extraction); -2.457 in sign-off (30 endpoints)
     - not read
     - +0.053 (sign-off)
     - not read
     - router 1,451 (sign-off's reading; A12S 124), DRC 532, LVS 192 shorts and 873 wires on an SRAM's inner met1; antenna nets 504 -> 209; slew misses at ss 783
     - 2,673 new cells, 515 resized
     - ``t2-clock-trim.rst``
   * - T1
     - d5f3eff's trim in a trial script on A12's placement (builder alone, no SRAM leads), working checkout
     - clock tree, placement estimates
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - clk spread at ss 1,098 -> 295 ps, 1,517 trim cells
     - ``t2-clock-trim.rst``
   * - T2, T2S
     - d5f3eff (the trim before the SRAM leads), A12's placement, detailed route on fourteen threads, working checkout (variant c2)
     - final database; sign-off as T2S
     - -1.231 (16 endpoints; eq_unit ``product_high`` to ``equalized_im[32]``)
     - -10.17
     - +0.028
     - 0 before and after repair on the route
     - router 752 after 15 passes (sign-off's reading 127), DRC 77, LVS 12 shorts, antennas 528; clk skew 781 ps at ss and 254 ps at ff (own check), port-register skew 0.395 ns, clock slew at tt 191.2 ps on 4 pins
     - 73,310 placed cells, 1,556 trim cells
     - ``t2-clock-trim.rst``
   * - T3
     - 6eb4375, A12's placement (variant c3)
     - clock tree (own check on estimates); detailed route on ten threads; partial sign-off (parasitics, clocks, slack, electrical) and own clock check
     - -1.285 (15 endpoints; +0.047 after the tree step's repair on estimates)
     - -10.45
     - -0.008 (one scan path at tt and ff)
     - 0 before and after repair on the route
     - router 756 after 15 passes (70,310 after the first)
     - 1,135 trim cells; clk skew on the tree 257/134 ps at ss/ff, routed 943/279 ps; port-register skew 0.627 ns; means routed 14 and 102 ps apart
     - ``t2-clock-trim.rst``
   * - A14
     - ce500f1 (the three design fixes), ``make signoff`` on a clean checkout; a first attempt on 13990f3 stopped in global placement (the synchronizer's first stage named after its new port)
     - detailed route, pass 11 of 15 (stopped by the session's end)
     - -0.08 after repair on the global route's estimates (-0.86 before)
     - -0.78
     - -0.04 (estimates)
     - 0 before and after repair on the route
     - router 1,331 after 10 passes
     - 1,266 trim cells, 6,558 diodes and 765 jumpers at the global route
     - ``a14-design-fixes.rst``
   * - A15
     - 2933fd9 (predicted unwrap), ``make signoff`` on a clean checkout
     - clock tree step, stopped there
     - -0.719 after the tree step's repair on estimates (43 endpoints; fit ``anchor_unwrapped[24]``)
     - not recorded
     - not recorded
     - not routed
     - not routed
     - fit unit 9,965 cells, 53,224 with the macros
     - ``a15-predicted-unwrap.rst``
   * - A16
     - e3b20ab (step registered before the add), ``make signoff`` on a clean checkout
     - clock tree step, stopped there
     - -0.408 after the tree step's repair on estimates (8 endpoints; fit ``step_predicted[17]``; -2.206 before)
     - not recorded
     - not recorded
     - not routed
     - not routed
     - fit unit 9,841 cells, 53,207 with the macros; 1,379 trim cells
     - ``a15-predicted-unwrap.rst``
   * - A17
     - 99f607b (product by steps), ``make signoff`` on a clean checkout
     - detailed route, first pass (stopped with the machine; the folder was lost)
     - +0.03 after repair on the global route's estimates (-0.55 before; -0.004 after the tree step's repair, eq_unit ``partial_high_top``)
     - 0.00 after repair on the global route's estimates (-26.50 before)
     - +0.06 (estimates)
     - 0 before and after repair on the route
     - not finished
     - 1,410 trim cells
     - ``a15-predicted-unwrap.rst``
   * - A18
     - a7f8838 to placement, 527f73e from the tree step (99f607b's RTL), ``make signoff`` on a clean checkout
     - sign-off: SIGNOFF FAIL (crossings), 20 checks pass
     - -0.886 at ss, 49 of 18,144 endpoints (+0.03 on the global route's estimates)
     - -9.775
     - +0.018 at ff
     - 0 before and after repair on the route
     - router 698 after 16 passes; sign-off 80 faults, 8 shorts; DRC 69; LVS 4 shorts; 581 antenna nets
     - 1,410 trim cells; 76,067 placed cells; power 132.75 mW; IR 1.15%
     - ``a15-predicted-unwrap.rst``
   * - A18R
     - A18's route with the core reset's ECO, ``make a0-reset`` at 2b015fd (RTL of b3f7e66)
     - sign-off: SIGNOFF OPEN with the W8 row removed (21 checks pass); before that SIGNOFF FAIL on the stale row alone
     - -0.886 at ss, 49 of 18,145 endpoints
     - -9.779
     - +0.018 at ff
     - A18's
     - router 81 (none on the ECO's 5 nets); sign-off 80 faults, 8 shorts; DRC 69; LVS 4 shorts; 581 antenna nets
     - 76,067 placed cells; power 132.70 mW; IR 1.15%
     - ``a18r-reset-eco.rst``
   * - B1A18
     - ``make signoff-b1`` on A18's database, 527f73e
     - B1 ECO stopped on its slew check (a22oi, 0.77 ns at 109 um); no B1 database
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``a18r-reset-eco.rst``
   * - B1A18R
     - ``make signoff-b1 A0_VARIANT=reset`` on A18R's database, 9312068
     - sign-off: SIGNOFF OPEN under whole-check rows (21 checks pass); on the list keyed by item SIGNOFF OPEN (22 pass)
     - -0.886 at ss, 49 of 18,146 endpoints
     - -9.793
     - passes
     - A18's, and the ECO's incremental route
     - router 746 after four passes, 561 on the change's 132 nets; sign-off 192 shorts; DRC 165; LVS 22 shorts; 585 antenna nets; 120 li1 changes
     - 65 spares used for the change
     - ``a18r-reset-eco.rst``
   * - A19a
     - 0ca2469 (segment unwrap), ``make flow-finish`` on a clean checkout
     - clock tree step, stopped there
     - -4.283 after 2,530 passes of the tree step's repair (2,524 endpoints; fit ``before_phase_moment[60]``; -5.299 before)
     - -412.2
     - not recorded
     - not routed
     - not routed
     - fit unit 147,899 um2, 60,833 cells in all (synthesis)
     - ``a19-segment-unwrap.rst``
   * - A19b
     - 5cf944d (before sums by carry-save rows), ``make flow-finish`` on a clean checkout
     - global placement, stopped after a timing report of its synthesized netlist
     - -4.70 on the synthesized netlist, ideal clocks, no wires (fit ``turn_up``)
     - not recorded
     - not recorded
     - not routed
     - not routed
     - fit unit 126,529 um2, 57,188 cells in all (synthesis)
     - ``a19-segment-unwrap.rst``
   * - A19c
     - 0908959 (decision stage, late turn of phase_moment), ``make flow-finish`` on a clean checkout
     - global route with repair, stopped there
     - -1.001 after repair on the global route's estimates (47 endpoints; fit ``decide_turns[5]``; -1.06 before); -0.45 after the tree step (769 endpoints)
     - -8.9 after repair (-66.4 before)
     - -0.05 before repair (estimates)
     - 0
     - not routed
     - fit unit 127,506 um2, 57,564 cells in all (synthesis); the tree step took 39 min
     - ``a19-segment-unwrap.rst``
   * - A19
     - 8d3a2b7 (turn count in two stages), ``make flow-finish`` on a clean checkout
     - global route with repair; its saved database was lost with the build machine, never routed (run A20 replaces it)
     - -0.881 after repair on the global route's estimates (54 endpoints; fit ``before_phase_moment[61]``; -1.29 before); -0.734 after the tree step (1,047 endpoints)
     - -17.6 after repair (-121.0 before)
     - +0.100 after repair (-0.01 before, estimates)
     - 0
     - not routed
     - fit unit 126,621 um2, 57,271 cells in all (synthesis)
     - ``a19-segment-unwrap.rst``
   * - A20
     - 239502e (an anchor in the cycle of ``segment_end`` keeps the closing segment's fit), ``make flow-finish`` on a clean checkout
     - global route with repair; the antenna repair's incremental route did not end in two hours and was stopped, and the build folder was lost with its machine (run A21 replaces it)
     - -0.83 after repair on the global route's estimates (fit ``before_weight_moment[33]`` at the repair's 0.2 ns margin; -1.36 before); -0.775 after the tree step (1,199 endpoints)
     - -19.7 after repair (-367.7 before)
     - +0.09 after repair (-0.11 before, estimates)
     - 6 markers of one track before repair (allowed by ``GRT_REPAIR_MAX_MARKERS=6``), 20 after
     - not routed yet
     - fit unit 127,880 um2, 57,791 cells in all with the ten SRAMs (synthesis)
     - ``a20-gap-edge.rst``
   * - A21
     - fbbcf32 (the bay's south 80 um kept clear, ``BAY_SOUTH_CLEAR``; ten detailed route passes), ``make flow-cts``, the global route step and ``make signoff`` on a clean checkout
     - sign-off
     - -0.901 at sign-off (61 of 19,162 endpoints; fit ``sum_bits[35]`` to ``numerator[77]``); -1.07 after repair on the global route's estimates (-1.21 before); -0.664 after the tree step (261 endpoints)
     - -24.29 at sign-off; -27.5 after repair on the global route (-70.4 before)
     - +0.033 at sign-off (ff); +0.08 after repair on the global route's estimates
     - 0 before and after repair on the global route
     - 2,336 router markers after ten passes; sign-off: 1,605 router faults, 434 shorts, 355 DRC faults, 31 LVS shorts, 564 antenna nets
     - 57,791 cells in all with the ten SRAMs (synthesis)
     - ``a21-bay-south.rst``
