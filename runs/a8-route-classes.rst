Run A8: the classes that run A7 left open, taken at their causes
===================================================================

Run A7 (``runs/a7-placement-density.rst``) ended ``SIGNOFF OPEN`` with the
detailed route at 840 violations. This record reads its open classes,
gives the cause found for each and the fix now in the flow, and records
what the runs of this session showed before the session ended. Run A8 is
``make signoff`` from a clean clone; it was stopped in the antenna round
of its detailed route, so none of its figures is a
sign-off figure, and the open rows of ``signoff/pending`` still give A7's.

Causes read on A7's database
----------------------------

Met4 at the SRAM pins (656 router markers, 1,312 m4.1 errors)
   Every marker lies on a turned macro's edge, at a connected met4 pin
   (0.38 by 1.06 um). Turned by 90 degrees the pin lies across met4's
   routing direction; the router reaches it with a vertical met4 wire
   centred on the half track at the macro's outer edge, ending at the pin's
   middle, so wire and pin overlap over 0.15 to 0.21 um, under met4's
   0.3 um width. The tracks inside the pin are not taken: a wire there
   would pass within met4 spacing of the macro's obstructions 0.62 um
   inside the edge. A one-macro trial (one turned 1 kB SRAM, 32 connected
   pins, the flow's tracks, ``detailed_route`` five passes) repeated it:
   33 NS Metal markers at the macro's place; moved by 0.07 to 0.30 um
   against the met4 tracks it gave 25 to 52 spacing faults and shorts
   instead; ``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``
   and ``-via_access_layer met3`` left 30 and 28 markers. Signals stop at
   met4 (requirements), so no via up is allowed.

   Fix: ``flow/pin_patches.py`` after the detailed route adds, on the same
   net, a rectangle that carries each such wire over the pin's whole short
   side (or joins a wire that runs along the pin off its middle over one
   minimum width), unless it would come within met4 spacing of another
   net. In the trial the router's own check (``drt::check_drc``) then found
   no NS Metal, and a KLayout width check of met4 from the LEF and DEF no
   width fault but the macro's own 0.14 um obstruction strips. On A7's
   route: 674 patches, 25 held back for spacing; the same met4 check
   counted 1,312 width faults before (equal to sign-off's m4.1 count) and
   42 after, with 9 spacing faults before and after.

Slew at ss (1,338 pins, worst 13.18 ns)
   294 of the 1,444 listed pins lie on 19 nets whose driver has only
   constant inputs: synthesis keeps the hierarchy, and ``ref_xbar``'s
   ``writeback_addr`` input, tied at the top, feeds an ``xnor2_1`` that
   drove 74 loads. The resizer never buffers a constant net. The other
   1,150 lie between 0.75 and 0.95 ns on 392 nets that the route's
   estimates had placed under the limit.

   Fix: ``flow/constants.tcl`` before the floorplan's tie repair removes
   every gate whose outputs are all constant by OpenSTA's propagation from
   the ties, and drives each of its nets that still reaches a kept pin or
   a port from a tie cell: 410 gates, 129 nets, 10 ties and 293 nets
   removed on the synthesized netlist (a second pass finds none). It stops
   when the SDC holds case analysis; read with ``constraints/func.sdc`` it
   stopped on ``scan_en`` as it should. Repair works to 20% slew and
   capacitance margins and 0.2 ns of setup.

Capacitance (7 pins)
   The ``clk`` port drove 1.2 mm of wire to the tree's root buffer
   (290 fF, 199 fF allowed by its driving cell), and the last AXI delay
   cell drove the wire to the AXI tree's root (219 fF, 98 fF allowed).

   Fix: a ``clkbuf_16`` at the ``clk`` port and a ``clkbuf_4`` after the
   AXI delay chain (``flow/cts_post.tcl``).

Port buffers (``scan_out[4]``, ``scan_out[6]``)
   Repair buffers joined the last scan flops' Q nets, which also drive
   the ports. Fix: ``flow/port_buffers.tcl`` on the global route gives any
   output port that shares its net a buffer of its own (three ports on
   A7's route database; none on A8's).

Hold in shift mode (-0.014 ns at ff, ``rst_n``)
   The flow's SDC dropped hold from ``rst_n``, so the flow never repaired
   the path that the shift mode times. Fix: its minimum input delay counts
   from the mean register arrival, as in shift mode; on A7's clock-tree
   database that path reads -0.09 ns at ff before repair.

Router markers away from the pins (184)
   109 in a 26 by 44 um square where the AXI bus enters the control box
   (25 um bins at 1.17 of their area in cells, by cell origin), 35 below
   fb_bank0's south-east corner among the output stream's cells.
   Fix: a site of padding each side of the register file's, the AXI
   slave's and the output stream's cells (``flow/padding.tcl``) at every
   legalization from the clock tree on. In the detailed placement, the
   flow's ``improve_placement`` broke instance padding at one cell
   (``out_stream/out_data[32]``, DPL-0033), which stopped A8's first try;
   that step keeps the tie padding only.

Antennas (1,668 nets)
   No repair ran after the detailed route. Fix: one round of the route
   step's own repair (diodes, then the route again from its wires).

Runs
----

p50b: antenna repair on A7's saved route (``flow/route_antenna.tcl``,
started with three rounds)
   Round 0 found 1,668 nets, inserted 6,171 diodes, and the route from
   A7's wires went 20,688, 4,694, 4,255, 2,284, 1,873, 1,555, 1,497,
   1,423, 1,397, 1,390, 1,231, 1,157, 1,058, 938, 869 and 854 over its
   16 passes (A7 ended at 840), in about 2 h 40 min on seven threads.
   check_antennas then counted 397 nets. The second round was stopped at
   its fifth pass (2,869), so p50b has no saved database and no sign-off.
   The flow takes one round (``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``).

A8: ``make signoff`` from a clean clone (3c50382 through ad69bd8)
   Floorplan: 410 constant gates removed. The first try stopped in
   detailed placement (DPL-0033, above); 9571b4f resumed it from there.
   Clock tree: ``clk`` mean insertion 4.09 to 4.12 ns at ss and 1.64 to
   1.66 ns at ff on the tree's estimates (A7: 5.59 ns at ss, routed); the
   AXI chain of three delay cells came within 148 ps of ``clk`` at its
   worst scene (A7: 94 ps at ss, routed), over the own clock check's
   50 ps. Global route: 0 overflow, setup
   -0.68 ns before repair and -0.00 ns after, hold +0.10 ns (estimates),
   0 overflow after repair. Detailed route on seven threads was stopped
   after its first passes and started again on ten (ad69bd8, pinned in
   ``flow/flow.mk``): 64,482, 41,926, 38,836, 10,982, 4,766, 3,463,
   2,858, 2,353, 2,022, 1,774, 1,245, 1,123, 1,011, 1,011, 1,011 and
   1,010 over its 16 passes (A7: 840). Its antenna round found 1,547
   nets, inserted 5,489 diodes, and its route began at 52,802 (p50b
   20,688) and read 24,636, 21,971, 14,878, 12,783, 12,050 and 11,754
   after its next six passes, where it was stopped, since it could not
   end and be signed off within the session. Pin patches, finish, GDS,
   sign-off and the own checks did not run.

Not done
--------

* No database of this session reached sign-off; every sign-off figure in
  ``signoff/pending`` and the README is still run A7's.
* The antenna round costs as much as the route. A8's round started four
  times further from clean than p50b's, for a reason not yet read (its
  diodes, or the padded placement).
* The own clock check's 50 ps between the trees' mean insertions got
  worse with the AXI root buffer (148 ps at the worst scene on the tree
  database).
* The clock slew at fb_bank0's read capture flops (302.8 ps in A7) comes
  from a leaf net that also carries both of fb_bank0's macro clock leads,
  across the macro (x 1,877 to 2,322 um, y 1,044 to 1,469 um); not yet
  changed.
