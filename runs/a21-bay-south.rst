Run A21: the bay's south end kept clear, laid out and signed off
================================================================

Run A21 lays out the present RTL (that of run A20, commit 239502e and
later) with the bay's south end kept clear of cells at global placement.
It is ``make flow-cts``, the global route step and then ``make signoff``
on a checkout of commit fbbcf32 in build folder ``/var/cache/aligner-vA``
(the global route step at 2d91e37 and earlier commits whose flow inputs
differ from fbbcf32's only in comments and in ``DETAILED_ROUTE_END_ITERATION``,
which only the detailed route reads; from the sign-off on, the checkout
stood at 7f4c41b, which changes only B1's ECO script).

The cause
---------

Run A20's first global route after the tree left six markers of one track
of vertical overflow at the south end of the north row's bay between
``twiddle`` (east edge 1,596.3 um) and ``fb_bank0`` (west edge 1,883.2
um), in a strip at x 1,615 to 1,842 um and y 1,021 to 1,070 um, just above
the channel mouth's soft blockage (y 1,000.7 to 1,040.7 um, which the
detailed placement no longer sees). The bay's AXI wires from the north
edge and the port 0 wires of both macros turn there into the central
channel. On the tree-step database of the unchanged floorplan (variant C
of this session, which repeats A20's tree step to the printed digit:
-0.775 ns on 1,199 endpoints) the strip holds 437 cells with 3,704 um2, a
third of its 11,123 um2, and the bay's south 80 um 1,083 cells with
9,594 um2.

``BAY_SOUTH_CLEAR = 80`` (``flow/config.mk``, ``flow/guides.tcl``)
extends the mouth's soft blockage over the bay's whole width up to 80 um
above the north row's bottom edge. On A21's tree-step database the strip
then holds 170 cells with 508 um2 and the bay's south 80 um 352 cells
with 1,230 um2 (taps, spares and the tree's and repair's buffers).

Variants judged at the global route
-----------------------------------

Three placements ran side by side from synthesis, four threads each, to
the first global route after the tree:

.. list-table::
   :header-rows: 1

   * - Variant
     - Guides
     - Tree step (repair at ss)
     - First global route after the tree
   * - A (run A21)
     - ``BAY_SOUTH_CLEAR = 80``
     - -0.664 ns on 261 endpoints
     - no overflow, 1 min 37 s; the step went on
   * - B
     - ``BAY_SOUTH_CLEAR = 80``, and the next 100 um of the bay held to
       25% (``BAY_SOUTH_DENSITY``)
     - -1.032 ns on 299 endpoints
     - overflow left after the first passes; stopped in the router's extra
       passes (15 of 100) once A had ended without overflow
   * - C
     - none (A20's floorplan)
     - -0.775 ns on 1,199 endpoints, as A20
     - overflow left after the first passes; stopped in the extra passes
       (36 of 100)

Trial global routes of the three detailed placements before the tree
(``flow/trial_route.tcl``) all ended without overflow, so they did not
separate the variants.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - synthesis to detailed placement
     - 15 min
     - 57,791 cells with the ten SRAMs in synthesis, as A20
   * - clock tree with trim and SRAM leads
     - 20 min
     - repair ended at -0.664 ns at ss on 261 endpoints (TNS -70.6 ns),
       the worst on ``before_weight_moment[33]`` (A20: -0.775 ns, 1,199)
   * - global route with repair and antenna repair
     - 19 min
     - no overflow before or after repair; setup at ss on estimates
       -1.21 ns before repair (TNS -70.4 ns) and -1.07 ns after (TNS
       -27.5 ns), worst on the fit's before sums; hold +0.02 ns before and
       +0.08 ns after; 236 buffers from repair_design (74 s), 147 from
       repair_timing (651 s); the antenna repair put in 689 jumpers on
       643 nets and 7,277 diodes
   * - detailed route, fourteen threads, ten passes
     - 1 h 47 min
     - 72,387 violations after the first pass, 6,196 after the fifth,
       2,903 after the tenth and 2,336 after the eleventh and last
       (passes 0 to 10; run A18 on its placement: 72,246, 4,576, 1,217,
       and 698 after sixteen)
   * - pin patches, fill, finish
     - 7 min
     - 670 met4 patches at the SRAM pins, 35 held for spacing; the route
       check on the patched route (``flow/route_check.tcl``) counts 1,224
       shorts, 460 spacing, 36 NS metal and one cut spacing markers

Sign-off of stepping A0
-----------------------

``make signoff`` ran the sign-off (signoff 1.6d, 33 min on ten cores)
under the pending rows that named run A18R's items: it
ended ``SIGNOFF FAIL`` with 21 checks passed, since rows for items that
no longer fail (the port skew, the met3 short) stood and the routing,
DRC and clock items of A21 were not yet listed. With ``signoff/pending``
keyed to A21's failing items, each with its figure, the same sign-off
(``signoff run signoff/aligner.toml -j 10 --out build/signoff/aligner
--record``, 34 min) ends::

   SIGNOFF OPEN aligner (not signed off): 21 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical, goals

Passing: lock, design, size, bench (16 of 16 items, 13,639 cycles a block
pair), structure, crossings (both reset synchronizers), coverage (99.71%
of lines, 97.68% of branches), equiv, rtl (one of 25,812 compare points on
random cycles), gatesim, grid, placement, macros, parasitics, corners,
exceptions, constrained, sdc, power (132.47 mW), mutants (29 of 30, 19 of
20) and ir (20.5 mV, 1.14%). Open::

   slack       setup/func/ss_100C_1v60 -0.901 ns, 61 of 19,162 endpoints
               (bin_path/fit_unit/sum_bits[35] to numerator[77]); hold
               +0.033 ns at ff, +0.272 ns at ss
   routing     Short met1 849, met2 280, met4 1; Metal_Spacing met1 280,
               met2 144, met3 2, met4 20; NS_Metal met4 28; Cut_Spacing
               mcon 1; 434 shorts
   lvs         31 shorts, one joining VDD and VSS
   drc         m1.2 171, m2.2 91, m4.1 56, m1.7 15, m4.2 14, m1.1 2,
               m2.1 2, m2.7 2, ct.2 1, m3.2 1
   antenna     564 nets (worst ratio 4,148.8 against 400)
   electrical  slew at ss 501 pins (1.492 ns), at tt 13 pins; one
               capacitance pin at ss (30.35 fF against 29.31)
   clocks      clock slew 191.09 ps at tt on 10 of 8,806 pins
   goals       die area 4,639,850 um2 against 3,440,000

The router's faults lie in two places besides the SRAM pins: the feedback
crossbar (x 2,100 to 2,300 um, y 900 to 1,100 um) and the fit unit (x 900
to 1,100 um, y 700 to 900 um); about 50 met1 shorts lie in the control box
(x 1,400 to 1,500 um, y 800 to 900 um). They are what the route's ten
passes leave: run A18's route of the earlier RTL ended at 698 markers
after sixteen passes, and 8 shorts at its sign-off.

Own checks (``make -k own-checks`` inside ``make signoff``): scan shift
passes on the nine chains; the floorplan check passes (25.6%); the
four-state check of the final netlist passes; the clock check fails at
ss (clk skew 745 ps against 360, insertion 4.260 to 5.454 ns; the clk and
axi_clk means 4.747 and 4.879 ns, 131 ps apart against 50) and passes at
ff (skew 238 ps, means 15 ps apart, every SRAM clock inside its window);
the spare check fails on the fit unit's reset spares (14,514 of 16,745
cells, 86.7%, against 90%) and passes the rest (3,797 spare cells, 4.36%,
every cell within 77.4 um of a spare). ``make clock-pin-skew`` on the
sign-off's extraction: ``axi_clk`` may lag ``clk`` by 0.168 ns and lead it
by 0.194 ns, both bound by hold at ff (0.714 and 0.950 ns at ss).

Stepping B1 on A21: run B1A21
-----------------------------

The steps of ``make signoff-b1`` on A21's database, in the same checkout:
``make -f eco/b1.mk b1-synth`` (run beside A21's global route), then
``make -k -f eco/b1.mk b1`` at fbbcf32, whose ECO stopped at
once: it looked for the core reset synchronizer's second stage as
``core_reset_sync/second_stage``, and synthesis names that register
``core_reset_sync/synced_n`` after the port that it drives in the present
RTL. Commit 7f4c41b lets the ECO take either name, and ``make -k -f
eco/b1.mk b1-eco b1-finish b1-spares b1-xor`` ran again (39 min on two
threads). Then ``signoff run signoff/aligner_b1.toml -D a0=base --out
build/signoff/aligner_b1 --record`` (32 min on eight cores).

* ``b1-unit`` passes 231,508 checks, ``b1-bench`` 12 runs, ``b1-lock``
  the lock, design and bench checks; the XOR test passes A0 against
  itself and fails on a moved cell.
* The ECO finds every tap, the core reset multiplexer behind the
  register after the second stage among them, and builds the change from
  spares within 220 um; its new gates match on 6,144 patterns (2,306 set
  the flag, 163 clear it, 233 read it).
* Its route of the 135 touched nets ran four passes (4,133, 3,518, 3,333,
  3,036 and 2,848 violations in all, with A21's 2,336), and 866 of the
  last are on the touched nets, so the script stops on its own check; the
  final steps take its database, as ``b1-finish`` does.
* The XOR through li1 finds 32 li1 polygons within (1,117.5, 751.8) to
  (1,469.9, 1,002.2) um, the contact enclosures at the spares' pins.

B1's first sign-off, under B1's rows of the pending list that named run
B1A18R's items, ended ``SIGNOFF FAIL`` with 21 checks passed (the port
skew's row had nothing under it, and the routing, DRC and clock items of
B1A21 were not listed). With B1's rows keyed to B1A21's items, each with
its figure, the same sign-off (35 min on twelve cores) ends::

   SIGNOFF OPEN aligner_b1 (not signed off): 21 passed; open: frozen,
   routing, antenna, drc, lvs, slack, clocks, electrical, goals

Passing: lock, design, size, bench (13,638 cycles a block pair),
structure, crossings, coverage (99.71% and 97.69%), grid, equiv,
placement, macros, parasitics, corners, mutants (29 of 30, 19 of 20),
gatesim, exceptions, constrained, sdc, power (132.44 mW), ir (1.14%) and
rtl.

B1's failing items: frozen 123 li1 changes; routing met1 shorts 1,307,
met2 617, met3 21, met4 1, met1 spacing 418, met2 244, met3 9, met4 20,
NS met4 28, one cut short and one cut spacing, 742 shorts; LVS 38
shorts; DRC m1.2 251, m2.2 172, m4.1 56, m1.7 20, m4.2 14, m1.1 7, m3.2 7,
m2.1 4, m2.7 4, ct.2 1; antenna 566 nets; setup -0.902 ns at ss on 61 of
19,163 endpoints (A21's path); slew at ss 545 pins, at tt 2; one
capacitance pin; clock slew 191.61 ps at tt; the die-area goal.

Not run
-------

* No repair on the routed databases: the routing, DRC, LVS, antenna and
  slew items stand as the route left them.
* The detailed route's passes 11 to 16, which run A18's route had.
