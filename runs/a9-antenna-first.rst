Run A9: antenna repair before the detailed route
=================================================

Run A8 (``runs/a8-route-classes.rst``) was stopped in the antenna round
after its detailed route: that round moved 2,520 cells for 5,489 diodes and
its route began again at 52,802 violations, so the step could not end and
be signed off within a session. Run A9 moves the bulk of the antenna
repair before the detailed route and keeps one round after it.

What ran
--------

* Flow: commit a2c0c42 (``flow/route_post.tcl``, ``flow/tie_neighbours.tcl``;
  ``ANTENNA_REPAIR = 1`` in ``flow/config.mk``). Everything up to the clock
  tree is unchanged since ad69bd8, so A9 ran in a copy of A8's clean clone,
  pulled to a2c0c42, with A8's databases up to ``4_cts.odb`` kept and the
  global route and all later steps run again (``make signoff``, empty
  ``HOME``, ten routing threads, pinned).
* First try: stopped at ``check_placement`` after the global route's antenna
  repair (DPL-0011, 95 cells: 93 of the padded units' cells and two spare
  ties with a new diode beside them). The repair's legalization does not
  keep the padding. Fix (a2c0c42): the units' padding is cleared for the
  repair (it only leaves the router room), and ``tie_neighbours`` checks
  that nothing but a diode stands within a site of a tie: the tie padding
  stands for the kit's npc.2 rule, and ``diode_2`` has no npc shape in the
  kit's cell layout (read with KLayout, layer 95/20: conb_1 two shapes,
  diode_2 none). The check is seen to fail once: with an inverter moved
  against a tie on A8's global route it reports two faults
  (``tests/flow/tie_neighbours_test.tcl``).

Global route (A9)
-----------------

0 overflow markers before and after repair on the route; setup -0.68 ns
before repair and -0.00 ns after, hold +0.10 ns, TNS -0.00 ns (the route's
estimates; as A8, whose placement and tree A9 shares). Antenna repair, one
iteration: 1,555 nets found, 559 jumpers on 512 nets, then 1,085 nets and
4,188 diodes; 244 nets left by the global route's own estimate. Every tie
keeps a free site or a diode beside it; ``check_placement`` passes.

Detailed route (A9)
-------------------

Ten threads, 16 passes (8,138 s): 66,794, 44,761, 41,117, 12,017, 5,551,
3,619, 3,061, 2,870, 2,353, 2,029, 1,582, 1,505, 1,307, 1,286, 1,264 and
1,144 violations (A8: 1,010). At the end: 655 NS Metal on met4 (the
turned SRAMs' pins, which the pin patches take), met1 283 shorts and 106
spacing, met2 65 shorts and 19 spacing, met3 2 spacing, met4 12 spacing
and 2 shorts.

The antenna round after it found 550 nets (A8 1,547), inserted 2,607
diodes (A8 5,489), and its route began at 28,396 violations (A8 52,802):
28,396, 12,392, 11,259, 7,051, 5,971, 5,225, 4,934, 4,651, 4,451, 4,182,
3,929, 3,565 and 2,979 after its first thirteen passes (A8 after seven:
11,754), its later passes taking 15 to 25 minutes each. When this record
was written the round was in its fourteenth of 16 passes, and the pin
patches, the finish, the sign-off run and the own checks of A9 had not
run, so A9 has no sign-off figure and A7's stand in ``signoff/pending``.

Where the router's markers are
------------------------------

Outside the SRAM pins, the markers of the route's fifteenth pass lie in two
places (boxes in um, counted from the router's report):

.. list-table::
   :header-rows: 1

   * - Run
     - markers away from SRAM pins
     - control box (x 1,480-1,600, y 800-900)
     - output stream's north edge (x 2,180-2,300, y 950-1,030)
     - elsewhere
   * - A8
     - 344
     - 183
     - 146
     - 15
   * - A9
     - 489
     - 280
     - 194
     - 15

Both places are the densest in routing demand, not in cells or pins. In
A8's guides for the detailed route (``route.guide``, 6.9 um routing cells)
the cells with the most met1 and met2 guides of the whole die lie at x
2,187 to 2,277 um, y 959 to 1,000 um (160 to 174 guides, against 40 to 80
in the busy parts of the central channel), while the cells there fill
0.55 of the area and carry 0.19 signal pins per um2, against up to 0.32
elsewhere with no markers. That strip is the top edge of the output
stream's fence (y 1,001 um, 20 um below the channel's top, where the
other fences keep 40 um), under fb_bank0's south edge (y 1,041 um) and
beside the feedback capture's fence: the output stream's cells that
global placement put outside the fence are moved onto its edge, and the
feedback crossbar's nets to fb_bank0 pass through the same strip. The
global route counts no overflow there since it does not see the pin
access of that many cells.

The control box's spot (x 1,490 to 1,580 um, y 810 to 890 um) holds the
register file, the AXI slave and part of the per-bin path at 0.78 of its
area in cells; it is where the AXI bus enters the box.

The one-site padding of these units' cells (from run A8 on) did not lower
either count: A7 had 109 and 35 markers in the two places, A8 183 and
146, A9 with the diodes of the global route 280 and 194.

The guide count is a pointer, not a measure: the cell at x 1,877 um, y
938 um (fb_bank0's south-west corner) holds 171 to 175 guides in A8, A9
and A10 and carries few markers.

Not yet done: a lower top edge for the output stream's fence (40 um from
the channel's top, as the other fences) and a density limit on the
control box's spot, judged at the guides' density before a detailed route.

Clock tree trials on A8's placement
-----------------------------------

Each trial ran the tree step alone (``do-4_1_cts``, four threads) on A8's
``3_place.odb``, in a build variant of its own; figures are the tree
step's estimates at the ss and ff scenes.

* AXI chain of five and six cells, each chosen among the delay cells and
  the clock buffers in two sweeps: the trees' means ended 130 and 133 ps
  apart (three cells: 148 ps). At ss the AXI mean is the later (by 52 and
  133 ps), at ff the earlier (by 130 and 54 ps): the delay cells slow down
  by about 2.7 from ff to ss, the core tree's mean by 2.49, so no chain of
  these cells meets 50 ps at both corners. Not taken into the flow; the
  own clock check stays open. Next: an AXI trunk of the core tree's own
  buffers and wire, so that both trees scale alike.
* The ``clk`` and ``axi_clk`` port buffers had no ``dont_touch`` in A8
  (STA-0349: ``insert_buffer`` numbers the names). Fixed in the flow; the
  trial gave the same chain and no warning.
* Macro clock leads. Both of fb_bank0's clock pins hung on the leaf net
  of its capture flops, driven from x 2,323, y 1,036 um, and the net
  spanned x 1,877 to 2,369, y 991 to 1,469 um. A clkbuf_4 lead beside the
  leaf's buffer, on the leaf net, put five macros 105 to 333 ps past their
  window at ss with the fastest delay cell. A clkbuf_16 lead beside the
  leaf's buffer on that buffer's input net (a sibling, so the macro's path
  skips the leaf buffer) left the register clock pins above 250 ps of slew
  at ss from 52 to 2, and fb_capture's and fb_bank0's capture flops at 219
  ps against 308 ps, but five macros were 6 to 29 ps early at ff after
  the trim. With the trim also choosing the lead (clkbuf_16, clkbuf_8 or
  clkbuf_4) for a pin still outside, and its delay cell again behind it,
  every SRAM clock ended inside its window at both scenes after the last
  legalization (lag 104 to 220 ps at ss against -133 to -87 ps and 300 ps;
  18 to 57 ps at ff against 7 to 15 ps and 300 ps; fb_bank2 4 ps above its
  bound), the slew figures as above. This is the flow's setting from now
  on (``MACRO_LEADS = sibling``); no run has yet routed it, and the
  margins at ff are as thin as A7's, whose routed database left three
  macros 10 ps short at ff.

Run A10 up to the global route
------------------------------

A clean clone of ef8b7c7 (the flow with the port buffers' ``dont_touch``
and the sibling leads; empty ``HOME``) ran ``make flow-cts`` and the
project's global route step on four threads (the flow's ``flow-route``
runs it on seven), and was stopped there so that its detailed route can
start in a session of its own; its databases stay in its build folder.

* Tree: the same lead and delay choices as the trial above, every SRAM
  clock inside its window at ss and ff, the trees' means 15 ps apart at ss
  and 129 ps at ff (own check: 50 ps); 2 register clock pins above 250 ps
  of slew at ss on the tree's estimates (fb_bank0's read capture 219 ps).
  The worst clock pin is the spare flop ``spare_7_11_sdfxtp_0`` at 473 ps,
  in A8's tree as well: a spare on a long leaf, not yet changed.
* Global route: 0 overflow before and after repair; setup -0.71 ns before
  and +0.14 ns after repair, TNS 0.00, hold +0.10 ns (estimates); antenna
  repair 535 jumpers on 494 nets and 4,173 diodes, 209 nets left by the
  global route's estimate; ties checked as in A9.
* Guides: the densest cells are the same, at the output stream's fence
  edge (184) and in the control box (155), so the two spots of router
  markers are to be expected in its detailed route as well.
