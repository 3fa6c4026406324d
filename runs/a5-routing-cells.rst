A5 and the outline and routing-cell variants
============================================

Run A5: A0 from a clean checkout with the supply fix
----------------------------------------------------

A clean clone of commit adac9d3 with an empty build folder, an empty
``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
``PDK`` set, ran ``make signoff``. It is the first run whose clock tree
carries the supply fix of ``flow/cts_post.tcl`` (fddc311): the do-not-touch
mark of the SRAM clock delay cells is lifted while the supplies are
connected.

======================================  ===================================================
Stage                                   Result
======================================  ===================================================
synthesis to detailed placement         13 minutes (this machine is about three times as
                                        fast as the one of run A4 up to the tree)
clock tree                              25 minutes; setup -0.004 ns after repair
                                        (placement estimates)
global route, 100 passes                1,963 overflow, 1,854 markers, as A2 and A4;
                                        setup -13.56 ns on the route's estimates
detailed route, five passes, 7 threads  100,186, 69,688, 64,004, 30,803, 20,136
sign-off (``signoff run --record``)     ``SIGNOFF FAIL``, 19 checks pass; grid and ir fail
                                        only because their pending rows still stood
                                        ("nothing fails under the pending row"); open:
                                        routing, antenna, drc, lvs, slack, clocks,
                                        electrical, goals
own checks                              scan shift, spares, floorplan, four-state pass;
                                        clock check fails at ss and ff as in A4
======================================  ===================================================

Figures of the sign-off (its report, ``runs/signoff.csv``)::

   setup_slack_ns     -19.648  (func, ss)     hold_slack_ns  -1.277 (ss), -0.435 (ff)
   ir_drop_mv          21.293  (1.18%; VDD 21.0 mV, 1.16%)
   router_violations   18,639  drc_violations 6,583
   placed_cells        64,421  cell_area_um2  711,768  wire_length_um 4,704,163
   power_mw           129.08

Every supply pin is now on its net and the static drop is 1.2% of each
rail, fed from the met5 pins on the west and east edges, so the grid and
ir rows leave ``signoff/pending``.

Own clock check (``make clock-check``)::

   FAIL skew       clk: 7798 registers, insertion 6.872 to 9.000 ns, skew 1404 ps (ss)
   FAIL insertion  clk and axi_clk mean insertion 2004 ps apart (ss)
   FAIL macro      fb_bank2, fb_bank3: lags -109 and -108 ps (ss)
   FAIL skew       clk: skew 511 ps; insertion means 660 ps apart (ff)
   FAIL macro      nine of ten macros, lags -22 to -67 ps (ff)

Why the route overflows, read from A5's report
----------------------------------------------

Of A5's 1,854 markers, 1,657 have capacity 0 (inside a macro). Most are the
horizontal bands across fb_bank0 and fb_bank1 that A2's map showed, but 69
sit in the routing cells of the macro edges that face the central
channel: 32 at y = 489.9 um (the south row's top edges, at 496.10 um), 33
at y = 938.4 um (the north row's bottom edges, at 939.76 um) and 4 at
y = 448.5 um (eq_coef's top edge). Each names one net of a macro pin on
that edge (``addr0``, ``csb0``). The global router's cells are 6.9 um
squares from the die's origin; the pins reach 1.06 um in from the edge, and
a pin counts in the cell that holds its lower edge. Where that cell lies
mostly under the macro, the pin's only way out has no capacity.

Variants judged at the global route
-----------------------------------

All from A5's synthesis (commit adac9d3 plus the change named), four
threads for placement and tree, the project's global route with 100
passes. Markers are the router's entries in its congestion report after
10, 20, ... passes and at the end.

======  ==========================================  =====================================  ===========
Run     Change                                      Markers at 10, 20, ... passes; end     Setup (ns)
======  ==========================================  =====================================  ===========
A5      none (+20% outline)                         1,056, 881, 2,431, 2,117, 1,958,       -13.56
                                                    1,818; 1,854 (1,963 overflow)
g30     outline +30% (2991.84 x 1496.00 um)         1,351, 1,219, 2,838, 2,509; stopped    not reached
g35     outline +35% (3046.12 x 1523.20 um)         182, 102, 83, 74, 82, 82, 78; 61       -10.51
                                                    (88 overflow)
g40     outline +40% (3100.40 x 1550.40 um)         234, 170, 321, 302, 165, 137, 125;     -13.10
                                                    155 (202 overflow)
a35     g35 with the channel edges moved into       98, 78, 73, 46, 70, 53; 58             -11.23
        their routing cells (top edges 0.66 um)     (93 overflow)
======  ==========================================  =====================================  ===========

The router's passes do not lower the overflow steadily: it rises between
the 20th and 30th pass in A5, g30 and g40, and the step from 30% to 35%
and 40% is not monotonic either (g35 61, g40 155).

* g35 and g40 keep the 32 south-edge markers; the rest sits at the mouth
  of the bay by twiddle's south-east corner, where the AXI slave, the
  register file and the fit unit meet twiddle's port 0 and the AXI wires
  from the bay. A 100 um bin there holds 83% of its area in cells (g35).
  To remove that overflow the router detours two-pin nets of the fit unit
  by up to 1,200 um (``bin_path/fit_unit/_06037_``: 98 guides spanning x
  1338 to 1822 um, y 545 to 1056 um for pins 110 um apart, g40), and those
  detours make the worst setup paths (a ``nor2_1`` into 0.30 pF, 8 ns on
  one ``a21oi_1``).
* a35 moved the south row up by 1.36 um so that its top edges lie 0.66 um
  into their routing cells, and the north row down so that its bottom edges
  lie 0.52 um into theirs. The north markers went; the south ones did not
  (43 at y = 489.9 um and 12 at 483.0 um), since the pins, 1.06 um deep,
  then straddle the cell line and their lower edges lie in the cell below.
  ``flow/macros.tcl`` now puts a top edge 1.2 to 1.9 um into its cell, so
  that the whole pin lies in it, and a bottom edge 0.3 to 1.2 um into its
  cell (variant a35k).
* g35r: g35's global route with repair on the route (overflow allowed,
  ``GRT_REPAIR_MAX_MARKERS``) and antenna repair. Repair of slew and load
  (451 and 16 misses, 350 buffers) and its incremental route ended;
  ``repair_timing`` took 40 minutes and left setup at -26.03 ns (from
  -10.51) with hold +0.09 ns; 0 markers after repair; antenna repair then
  inserted 8,159 diodes. Repair cannot shorten the router's detours, so
  repair on the route stays off (``SKIP_INCREMENTAL_REPAIR = 1``).

a35k: the floorplan that routes globally
----------------------------------------

Variant a35k is a35's outline with the rule above (the south row at
18.36 um, top edges 1.34 um into their cells; eq_coef 1.26 um; the north
row's bottom edges 0.52 um) and the bay's mouth held to 45%
(``BAY_MOUTH_DENSITY``, a 200 by 150 um box by twiddle's south-east
corner). Its placement still packs the control box 100 um further west
(a 100 um bin at 71%, against 87% in a35), but the global route after the
tree ends without overflow::

   [10 passes] 9 markers
   Total          2016532        591332           29.32%             0 /  0 /  0
   global route: 0 overflow markers in congestion.rpt
   worst slack max -2.19   worst slack min -0.02   tns max -55.76

This is the floorplan's acceptance of the closure plan (no overflow, none
over a macro, after the tree with scan and spares). Commit 0f9adbf makes
its settings the flow's (``flow/config.mk``: die 3046.12 x 1523.20 um,
``BAY_MOUTH_DENSITY = 45``, 15 detailed-route passes); ``make`` on that
commit builds a35k's database as the base variant.

* a35kr: a35k's global route with repair on the route and antenna repair
  (``SKIP_INCREMENTAL_REPAIR = 0``, ``ANTENNA_REPAIR = 1``). Repair of slew
  and load (287 and 9 misses, 162 buffers, 62 s) and of timing (149 cells
  sized up, 27 hold buffers, 57 s) took setup from -2.19 to -0.97 ns (TNS
  -1.95 ns) and hold to +0.10 ns on the route's estimates, with 0 overflow
  after the incremental reroutes. Antenna repair then inserted 8,649,
  3,578, 2,401, 1,691 and 1,277 diodes in its five iterations and had not
  converged when the session's runs stopped. Repair on the route is the
  next run's setting once the antenna count is understood.
* Detailed routing of a35k (7 threads, 15 passes) gives 72,923, 51,508, 49,233, 10,742, 7,508, 6,356, 5,375, 5,006 and 4,263 after passes 0 to 8, against a35's 73,908, 51,592, 49,512 and 20,955 after four passes
  (stopped) and A5's 100,186, 69,688, 64,004, 30,803 and 20,136. The first
  three passes are as bad as on the overflowing routes, and the later ones
  gain about 15% a pass; the route was still running when the session's
  runs stopped, so a35k has no routed database. The global overflow was not
  the detailed router's main cause. In A5's final report 60% of the 15,266 markers
  (10,000 shorts, 4,532 spacing, 668 non-sufficient metal; 9,656 on met1,
  3,522 on met2) lie in two 200 um squares at x 1400 to 1600 um, y 600 to
  1000 um: the control box and the fit unit, the densest logic of the die.
  The next floorplan step holds that region to a lower density and reserves
  more met1 and met2 in the global route, so that it sees what the
  detailed router meets.

B1S: stepping B1 on A5's database
---------------------------------

In A5's clone, ``make signoff-b1`` ran the patches and benches and then the
ECO, which stopped on DRT-1231 at ``ref_bank1/macro`` pin ``din0[18]``, as in
run B1R; ``make -k -f eco/b1.mk b1-eco b1-finish b1-spares b1-xor
ECO_EXTRA_NETS=ref_bank1/net14193`` and B1's sign-off followed:

* ECO: every tap found, 136 nets rerouted with guides, 1,869 wires that the
  incremental global route took put back, 0 changed by detailed routing;
  16,058 router violations, 2,555 on the change's nets, so the script's own
  check fails (a listed miss). The same ECO with the shared wire procedures
  of ``flow/wires.tcl``, run in the working tree, gave the same counts.
* XOR through li1: 42 li1 polygons differ (contact enclosures at the
  spares' pins), every other layer identical; sign-off's frozen check finds
  121 li1 changes.
* Sign-off: ``SIGNOFF FAIL``, 19 checks pass; grid and ir fail only on
  their stale pending rows (every supply pin on its net, drop 21.3 mV,
  1.18%), which are removed; open: frozen, routing, antenna, DRC, LVS,
  slack (setup -19.71 ns, hold -1.266 ns at ss), clocks, electrical, goals.
