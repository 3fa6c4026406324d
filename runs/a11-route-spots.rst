Runs A10 and A11: sign-off of the sibling clock leads, and the two spots of router markers
==========================================================================================

Run A10 takes the flow of ef8b7c7 (antenna repair on the global route,
sibling SRAM clock leads, ``dont_touch`` on the port buffers) to a routed
database and through the sign-off, so that the clock tree's changes since
A7 are judged on extracted parasitics. Run A11 takes the two spots where
A8's and A9's detailed routes left most of their markers away from the
SRAM pins, changes the floorplan at each, and routes the result in detail
to count them again.

What ran
--------

* A10: the clean clone of ef8b7c7 that had reached the global route in the
  session before (``runs/a9-antenna-first.rst``), with its databases, ran
  ``make signoff ROUTE_CORES=8 SKIP_ANTENNA_REPAIR_POST_DRT=1`` with an
  empty ``HOME``: the detailed route on eight threads, pinned, and **without
  the antenna round after it**, since the route and the round together
  take about five and a half hours (A9) and could not end with the finish
  and the sign-off in one session. The round is a step of its own on the
  saved route (``make flow-route-antenna``), left for a later session.
  A10's sign-off therefore fails the antenna class by construction.
* Placement trials k1, k2, k3 and k5: A10's synthesis and floorplan
  databases (the steps before global placement, whose inputs did not
  change), then the placement steps (``do-place``, three threads) with the
  changes below, and ``scripts/place_guides.tcl`` for the global-route
  guides of each placement; A10's own ``3_place.odb`` measured the same way
  is the reference.
* A11: placement k1 (the settings of commit 011d2ee) through the clock
  tree and the project's global route on four threads, then the detailed
  route on seven threads, pinned, without the antenna round, in the build
  folder of the working checkout (not a clean clone).

Placement trials
----------------

Changes against A10:

* k1 (the setting from 011d2ee): the control box's north-east corner,
  under the bay mouth's box (x 1,446 to 1,616 um, y 721 to 871 um), held
  to 40% density (``CONTROL_CORNER_DENSITY``); the output stream's fence
  top 40 um below the north row (was 20 um).
* k2: k1 and ``FENCE_OUTLIERS = spread`` (outliers spread over the fence
  rather than clamped to its edge).
* k3: k1 and the output stream's fence west edge at fb_bank0's east edge
  (``OUT_STREAM_WEST = 0``; was 100 um west of it).
* k5: k3 and ``FENCE_OUTLIERS = spread``, ``FENCE_SPREAD = 0.35``.

Routing cells (6.9 um) with at least 140 met1 and met2 guides, from
``scripts/guide_density.py --level 120 --level 140`` on each placement's
guides; boxes in um: control corner x 1,440-1,616, y 720-1,020; output
stream's corner under fb_bank0 x 2,160-2,320, y 900-1,040; east end of the
channel x 2,780-2,920, y 700-800.

.. list-table::
   :header-rows: 1

   * - Placement
     - die, 140 or more (120 or more)
     - control corner
     - output stream's corner
     - east end
   * - A10
     - 30 (160)
     - 3 (21), densest 142
     - 21 (49), densest 201
     - 0 (1), densest 131
   * - k1
     - 36 (187)
     - 0 (6), densest 138
     - 14 (51), densest 165
     - 9 (18), densest 164
   * - k2
     - 67 (218)
     - 0 (6)
     - 31 (58)
     - 21 (27)
   * - k3
     - 37 (167)
     - 0 (12)
     - 2 (6), densest 172
     - 19 (30), densest 173
   * - k5
     - 34 (153)
     - 0 (10)
     - 13 (19)
     - 20 (33), densest 195

Cells in the spots (area of the cells whose centre lies in the box, over
the box's area): the control spot of A8 and A9 (x 1,480-1,600, y 800-900)
held 0.61 of its area in cells on A10's placement (285 register-file
cells, 172 of the per-bin path) and 0.23 on k1's (106 and 36); the output
stream's own cells filled 0.44 of the east box on k3 and 0.65 on k5, while
the fence as a whole holds the unit at 11% of its area. The spread option
found the unit's 96% box loose (under 0.35) and did not act: the dense
core sits at the east end, near the unit's pins, with a sparse margin.

In the output stream's corner the guides belong to the second butterfly's
nets (457 of 824 nets with a met1 or met2 guide there on k1) and the
output stream's own (284): the butterfly, which has no fence, moved into
that corner on k1. Moving the fence's west edge east (k3) emptied the
corner but packed the unit at the channel's east end.

k1 was taken on for the clock tree and route: it clears the control spot,
which held most of A9's markers (280 of 489), and lowers the output
stream's corner, with the smallest change; k3's east end is a spot of the
unit's own short nets, which no route has yet measured.

Global route (A11)
------------------

On k1 after the tree (``4_cts``): every SRAM clock inside its window after
the trim at ss and ff; trees' means 4.063 and 4.186 ns at ss (123 ps
apart), 1.630 and 1.544 ns at ff (86 ps). Global route: 0 overflow before
and after repair; setup -0.75 ns before repair and -0.02 ns after, hold
+0.10 ns (estimates); antenna repair 535 jumpers on 508 nets and 4,238
diodes, 251 nets left by the estimate. Guides after repair and diodes
(``route.guide``), routing cells at 140 or more (120 or more):

.. list-table::
   :header-rows: 1

   * - Run
     - die
     - control corner
     - output stream's corner
     - east end
   * - A10
     - 69 (379)
     - 14 (83), densest 155
     - 35 (66), densest 184
     - 0 (1)
   * - A11 (k1)
     - 113 (416)
     - 5 (33), densest 147
     - 37 (81), densest 180
     - 29 (42), densest 170

Detailed routes
---------------

Violations after each of the 16 passes (A10 eight threads, A11 seven):

* A10: 67,117, 43,981, 41,445, 10,694, 4,675, 3,243, 2,666, 2,404, 2,072,
  1,652, 1,189, 1,122, 951, 908, 907 and 905 (A9, ten threads: 1,144).
* A11: 68,109, 44,473, 41,346, 11,136, 4,238, 3,175, 2,312, 1,686, 1,470,
  1,139, 958, 849, 775, 744, 728 and 722, in 7,166 s.

Markers of the last pass, counted from the router's report by box (um;
the met4 "NS Metal" markers at the turned SRAMs' pins are counted apart,
since the pin patches take them):

.. list-table::
   :header-rows: 1

   * - Run
     - all
     - NS met4 at SRAM pins
     - control spot (x 1,480-1,600, y 800-900)
     - control corner (x 1,440-1,616, y 720-1,020)
     - output stream's corner (x 2,160-2,320, y 900-1,040)
     - east end (x 2,780-2,920, y 700-800)
     - elsewhere
   * - A10
     - 905
     - 650
     - 87
     - 87
     - 152
     - 0
     - 16
   * - A11
     - 722
     - 641
     - 0
     - 52
     - 0
     - 5
     - 24

The output stream's corner under fb_bank0, where A8, A9 and A10 left 146,
194 and 152 markers, routes clean in A11, although its guides were as
dense as A10's (37 routing cells at 140 or more after repair, A10 35): the
fence's top edge 40 um below the north row leaves the mouth of the gap
east of fb_bank0 to its wires. The control box keeps 52 markers, moved from
the spot under the bay mouth to x 1,480-1,520 um, y 760-800 um, at the
west end of the box held to 40%: the register file's cells spread, but
their nets still meet there. The east end of the channel, where k1 packed
the output stream, left 5. Away from the SRAM pins A11 has 81 markers
against A10's 255.

Sign-off of A10
---------------

``make signoff`` on A10 ended ``SIGNOFF FAIL``, 12 classes passed. Seven
classes could not run (rtl, structure, equivalence, crossings, gate-level
simulation, power, IR drop: Yosys refused sign-off's netlist of the final
database, which declared a wire and a cell named ``eq_coef_macro_clk0_lead``)
and parasitics failed (no parasitics for the 20 lead nets). Each sibling
SRAM clock lead and its net had the same name (flow/cts_post.tcl; fixed in
87c5165, the net is now ``<lead>_net``). The own checks of that run read the
same parasitics: scan shift could not build, and the clock check put every
SRAM clock before its capture flops at both corners (no wire on the lead
nets). These figures are not A10's.

Run A10R judged the same routed database with only those 20 nets renamed
(``scripts/rename_clashing_nets.tcl``, variant ``a10r``, ``signoff run
signoff/aligner.toml -D variant=a10r --out build/signoff/a10r``, not
recorded in ``runs/signoff.csv``): ``SIGNOFF FAIL``, 20 classes pass
(structure, crossings, equivalence, rtl, gate-level simulation, power
128.02 mW, IR drop, parasitics, grid, macros, placement, corners and the
rest); the one failure is ``record``, since the power figure of the
crippled run is missing from its ``runs/signoff.csv``. Open:

* routing: 258 faults in sign-off's reading of the router's report (met1
  155 shorts and 42 spacing, met2 18 and 11, met4 19 NS and 11 spacing,
  met3 1 and 1); 70 shorts, most in the control box (x 1,530-1,560 um, y
  820-865 um) and at the output stream's corner;
* DRC: m4.1 38 (A7 1,312: the pin patches, 680 on A10, 23 held for
  spacing), m1.2 29, m4.2 8, m2.2 7, m1.7 3, m3.2 1;
* LVS: 25 shorts (A7 17), the router's;
* antennas: 527 nets, since the round after the detailed route was left
  out (A7 1,668 with no repair at all);
* slack: setup -0.037 ns at ss on 2 of 17,208 endpoints (A7 -0.239 ns on
  31), hold +0.076 ns (A7 -0.014 ns);
* electrical: 357 slew misses at ss (A7 1,338), worst 1.558 ns in the fit
  unit; 1 capacitance miss; 39 slew misses at tt; ``scan_out[4]`` meets
  logic without a buffer;
* clocks: port-register skew 0.751 ns at ss (``spare_8_0_sdfxtp_0``, 7 of
  891 port registers), clock slew at tt 361 ps at ``spare_7_11_sdfxtp_0``
  (17 of 7,777 pins; A7 55 pins up to 302.8 ps);
* goals: the die area, as before.

Own checks on A10R (``6_final.v`` written with the same 20 names changed,
the clock check on A10R's extraction): scan shift and the four-state check
pass; the spare check fails twice (4 spare flops not FIRM, and two spare
flops off a leaf: ``spare_18_8`` on a leaf that also drives an antenna
diode, ``spare_7_11`` on a trunk net of the tree, ``clknet_4_13_0``, the
cause of its clock slew); the clock check fails: at ss every SRAM clock is
inside its window (lag 38 to 237 ps), the trees' means 14 ps apart, clk
skew 1,755 ps (insertion 3.191 to 5.282 ns); at ff four SRAM clocks are
short of their window (fb_bank0 12 ps against 14, fb_bank1 -4, fb_bank2 3,
ref_bank0 1), the means 80 ps apart, skew 658 ps.

The layout picture (``runs/layout.png``) is A10's final GDS.

Sign-off of A11
---------------

A11's final database first failed structure, equivalence (13 registers'
next states, ``bin_path.xspec_unit.out_y[11]`` and on), every gate-level
bench, power and IR drop: the port buffer of ``scan_out[5]`` had moved the
port off a net that repair had named ``scan_out[5]``, and the netlist
writes such a net as the port itself, so the buffer drove its own input
and fought the net's driver. The database itself was connected right.
Fixed in the flow (6a55841: the port keeps its net, the cells move to
``port_buffer_<port>in``; ``tests/flow/port_buffers_test.tcl`` fails with
the old script on k1's tree and passes with the new), and on A11's final
database ``scripts/rename_clashing_nets.tcl`` renamed that net and the 20
lead nets (variant ``k1r``).

Run A11R (``signoff run signoff/aligner.toml -D variant=k1r --out
build/signoff/k1r`` in the working checkout, the lock compared):
``SIGNOFF FAIL``, 21 classes pass (structure, crossings, equivalence,
rtl, gate-level simulation, power 128.79 mW, IR drop 1.10% on VDD,
parasitics, grid, lock and the rest); ``record`` fails since
``runs/signoff.csv`` still holds A7's figures (cell area, wire length,
exceptions). Open:

* routing: 100 faults in sign-off's reading of the router's report (NS
  met4 24, met4 spacing 15 and 5 shorts at the SRAM pins; met1 24 shorts
  and 16 spacing, met2 6 and 9, met3 1) and 18 shorts (A10R 258 and 70);
* DRC: m4.1 48 and m4.2 10 (the SRAM pins, 675 patches, 33 held for
  spacing), m1.2 11 and m2.2 4 (the control box's corner, x 1,485-1,490
  um, y 785-793 um); A10R m1.2 29, m1.7 3, m2.2 7, m3.2 1, m4.1 38, m4.2 8;
* LVS: 8 shorts (A10R 25);
* antennas: 548 nets (no round after the detailed route);
* slack: setup -0.174 ns at ss on 13 of 17,202 endpoints (the second
  butterfly), hold +0.061 ns;
* electrical: 328 slew misses at ss, worst 4.128 ns at fb_bank0's
  ``din0[28]`` and 3.845 ns at an eq_unit flop, 3 capacitance misses
  (``bin_path/eq_unit/place13733/X`` 455.7 fF against 198.7): long nets
  that A10 did not have, not yet traced;
* clocks: port-register skew 0.601 ns at ss (``spare_9_0_sdfxtp_0``, 2 of
  891), clock slew at tt 291.3 ps at ``spare_7_11_sdfxtp_0`` (9 pins);
* goals: the die area.

Own checks on A11R (``6_final.v`` written from the renamed database
without the fill, tap and decap cells; the clock check on A11R's
extraction): scan shift and the four-state check pass; the spare check
fails (5 spare flops not FIRM; ``spare_7_11`` on the trunk net
``clknet_4_13_0_clk_regs``); the clock check fails: at ss every SRAM clock
inside its window (lag 8 to 183 ps), clk skew 1,195 ps, the means 91 ps
apart; at ff eq_coef, fb_bank0, fb_bank3 and ref_bank0 short of their
window (13, 5, 10 and -19 ps against 10 to 15), skew 458 ps, the means
58 ps apart.

What was not run: the antenna round after either route, the repair stage
on a routed database, a clean-clone run of 011d2ee or later; A11's
figures come from the working checkout's build folder, whose synthesis and
floorplan databases are A10's.
