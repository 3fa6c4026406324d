Runs A12E and A12: repair on the routed database, and the global route's fixes
==============================================================================

Run A11's sign-off (A11R, ``runs/a11-route-spots.rst``) left antennas
(548 nets), slack (-0.174 ns at ss), electrical (328 slew misses at ss, a
port without a buffer), clocks (port-register skew, clock slew) and the
spare check open. Run A12E tried to close them on A11's routed database
with the repair round (``flow/eco.tcl``); run A12 takes the fixes that can
act before the detailed route into the global route and routes A11's
placement and tree again.

What was read
-------------

On A11R's final database and sign-off reports:

* Antennas: 548 nets, 576 pins, every one a partial side-area ratio: met3
  on standard-cell gates 259, met4 at SRAM inputs 120, met2 91, met1 80,
  met4 on gates 18, met3 at SRAM inputs 15. 276 of the broken limits are
  400, that is on nets with no diode, 1.03 to 3.2 times over (median
  1.39): nets that the global route's estimate did not count (it counted
  251 after its repair).
* Slew: the worst three are long nets, not diodes. ``fb_bank0/macro/din0[28]``
  (4.128 ns) hangs on a buf_16 that repair put at the top of the gap
  between fb_bank0 and fb_bank1; ``bin_path/eq_unit/wb_data[25]`` (3.845 ns)
  is driven by a buf_2 in the channel about 380 um away (455 fF); the net
  of ``fb_xbar/_1067_`` (a221o_4 in the north gap, 1.777 ns at its output)
  runs 690 um down to a buffer above fb_bank3 and carries nine diodes of
  about 1 fF each.
* The port check's miss: ``scan_out[2]`` was driven by the spare flop
  ``spare_9_0_sdfxtp_0`` directly, already on A11's tree (repair had taken
  the port's buffer away and sized the flop to sdfxtp_4).
* Spares: the five spare flops not FIRM were sized up by repair or were
  gates of nets that the antenna repair took; ``spare_7_11`` hung on the
  trunk net ``clknet_4_13_0_clk_regs``, 260 um from its driver.
* Port-register skew: ``spare_9_0`` and ``spare_0_0`` end scan chains at
  ``scan_out`` ports on the die's south edge, where every leaf of the tree
  arrives late (4.62 to 4.84 ns at ss against a mean of 4.10 to 4.28 ns,
  by the flow's extraction and sign-off's).
* Router markers in the control box (x 1,480 to 1,520 um, y 760 to 800 um):
  a 60 by 60 um box around them holds cells over 60% of its area, 162 of
  them the register file's, just west of the corner held to 40% since A11.

Run A12E: the repair round on A11's route
-----------------------------------------

A11's final route (``5_route.odb``, names renamed) in the working build
folder, ``flow/eco.tcl`` on seven threads, in rounds that each stopped
before its end:

* Round 1 (antenna diodes, repair at 20%): 548 nets, 2,502 diodes placed
  with every other cell held; the legalization then stopped on the units'
  padding (203 cells). The round now clears that padding, as the antenna
  repair on the global route does, and checks the ties' neighbours.
* Rounds 2 to 5 were stopped or failed early: the spare flops' first rule
  was too wide (203 spare flops moved, up to 1,204 um), ``all_fanout`` is
  not a command of the timer's shell, and the router's report writes net
  names without the database's escapes.
* Round 6 (diodes, spare clocks, the router's marker nets): 2,652 new
  cells, 446 resized, 2,613 nets touched, 3,919 more with extended wire
  ends and 25 of the router's markers; its detailed route counted 738,667
  violations after the first pass and was stopped.
* Round 7, as round 6 with every net's guides kept for the detailed route:
  377,691 violations at 60% of the first pass; stopped.
* Round 8, with the repair margins of 40% and 30%: stopped at its
  legalization (a resized flop left overlapping a held neighbour).
* Rounds 9 to 14 looked for the cause with one or two passes each, without
  the diodes. Round 9 (guides on the touched nets only, as before): 770,759
  violations after the first pass; its report (capped at 10,000 a kind)
  holds shorts, spacing and minimum-area markers in equal parts, the
  minimum-area ones at via pads of 8,157 untouched nets, the shorts among
  them met1 segments 0.14 um wide across rails and cells (``net20558`` at
  x 22.7 um). Round 11, every untouched net given guides around its own
  wire on met1 to met4: 396,905 at 60% of the first pass. Rounds 12 to 14,
  from A11's ``5_2_route.odb``, which keeps the global route's guides
  (``5_route.odb`` keeps none), with those guides put back on the untouched
  nets (12), with no copies of the wires (13) and with the touched nets'
  wires cleared again after the incremental route (14, which found none):
  each reached the same 202,163 violations by 30% of the first pass (6,181
  nets touched), as rounds 9 and 11 had (203,563 and 203,519; 397,022 and
  396,905 at 60%). Round 10 ran on round 9's output by mistake and was
  stopped. The cause is not found; the round stays out of the flow, and
  the code of the guide trials was taken back out.

What A12E left in the round (commit 61be563): the antenna option, the
spare clocks option, the router's marker nets, the units' padding cleared,
spares FIRM, port buffers after repair, and a net that a pin left is routed
again.

Run A12: A11's placement and tree routed again
----------------------------------------------

A11's databases up to the tree (``4_cts.odb`` with the 20 clock lead nets
renamed), in the working build folder, then the project's global route on
seven threads with:

* spare cells FIRM again after repair and antenna repair;
* port buffers also where a cell other than a buffer drives a port alone
  (3 ports, ``scan_out[2]`` among them);
* the spare flops' clocks (first version of ``flow/spare_clocks.tcl``):
  ``spare_7_11`` to the leaf ``clknet_leaf_84`` (180 um), ``spare_0_0`` and
  ``spare_9_0`` to the nearest leaf within 0.35 ns of the mean, 961 and 466
  um away. The version committed in 6b223a1 takes only a leaf within 200 um
  that arrives nearer the mean; on A11's global route it finds none for
  the three south-edge flops, which stay;
* antenna repair at a 20% margin: 2,074 nets, 794 jumpers on 732 nets, then
  6,849 diodes (A11: 4,238), 245 nets left by the estimate (A11: 251).

Repair on the route took setup from -0.75 to -0.02 ns, hold +0.09 ns, no
overflow before or after. A first try with slew and capacitance margins of
40% and 30% was stopped: its repair had covered 12,000 of 75,724 nets in 20
minutes.

The detailed route ran on eight threads, without the antenna round.
Violations after each of the 16 passes: 68,917, 44,372, 42,349, 10,609,
4,236, 2,643, 2,248, 1,943, 1,843, 1,345, 960, 864, 771, 768, 751 and 750
(A11: 722): 645 NS met4 at the SRAM pins (674 pin patches, 31 held for
spacing), 58 shorts and 47 spacing. Away from the SRAM pins, by the boxes
of ``runs/a11-route-spots.rst``: control corner 37 (36 of them back in the
spot under the bay mouth, A11 0), output stream's corner 49 (A11 0), east
end 1, elsewhere 18 (A11: 52, 0, 5 and 24). The same placement with 2,611
more diodes and a different repair moved the markers back to the two
spots of A8 to A10: the spots are near their limit either way.

Sign-off A12S
-------------

``signoff run signoff/aligner.toml -D variant=a12`` on A12's final database
(working checkout, commits up to 6b223a1 for the global route): ``SIGNOFF
FAIL``, 21 classes pass (equivalence, the RTL comparison, gate-level
simulation, power 129.08 mW, IR drop 1.12%, grid, crossings, structure and
the rest); failed: record (``runs/signoff.csv`` keeps A7's figures); open:

.. list-table::
   :header-rows: 1

   * - Class
     - A12S
     - A11R
   * - antenna
     - 504 nets
     - 548
   * - slack
     - setup -0.183 ns at ss on 2 endpoints (eq_unit product to
       equalized_im[32]); hold +0.059 ns
     - -0.174 ns on 13; +0.061 ns
   * - electrical
     - 684 slew misses at ss (worst fb_bank0 din0[28] 3.821 ns), 75 at tt,
       9 at ff; 6 capacitance misses at ss; every switching port on a
       buffer
     - 328, 45, 14; 3; scan_out[2] on a spare flop
   * - clocks
     - port-register skew 0.548 ns (fb_capture/valid at 4.654 against a
       mean of 4.106 ns); clock slew 286.9 ps at tt at spare_0_0 (16 pins),
       the spare flop that the first version of the spare clocks moved 961
       um
     - 0.601 ns (spare_9_0); 291.3 ps at spare_7_11 (9 pins)
   * - routing
     - 124 faults, 23 shorts (met1 47 shorts and 23 spacing, most at the
       output stream's corner and the control spot)
     - 100, 18
   * - drc
     - m4.1 48, m4.2 9, m1.2 18, m1.1 2, m1.7 1, m2.2 3
     - m4.1 48, m4.2 10, m1.2 11, m2.2 4
   * - lvs
     - 10 shorts
     - 8
   * - goals
     - die area 4,639,850 um2 (grown outline)
     - as A12S

Own checks on A12's final database (``make -k own-checks``, clock check on
A12S's extraction): the spare check passes (0 spares not FIRM, 0 spare
flops off the ungated tree; A11R failed both), the scan shift (9 chains),
the four-state check of the netlist and the floorplan check pass; the clock
check fails: clk skew 1,127 ps at ss and 428 ps at ff against 360, the
trees' means 56 and 71 ps apart (limit 50), at ff fb_bank0 (6 ps),
fb_bank3 (14 against 14) and ref_bank0 (-16) short of their windows; every
SRAM clock inside its window at ss.

What A12 decided
----------------

* The global route's antenna margin takes the antenna nets from 548 to 504
  only, at 2,611 more diodes, and the slew misses at ss doubled: the margin
  does not replace a repair after the route. ``ANTENNA_MARGIN`` stays at
  20 until a route-level repair works; it is listed as open.
* The spares' fixes close the spare check; the spare clocks' first rule
  caused the clock-slew miss at spare_0_0 and was narrowed (6b223a1).
  The south edge's scan-end spare flops left the port-skew list only
  because that first rule moved them 466 and 961 um; the committed rule
  keeps them where no leaf within 200 um arrives nearer the mean, so their
  skew (about 0.6 ns) is expected back until the tree's south-edge leaves
  arrive earlier. The remaining miss in A12S is a functional register,
  fb_capture/valid (0.548 ns).
* The repair round on the routed database is the missing step for
  antennas, slew and the last setup paths, and its detailed route in a
  session of its own does not converge (A12E); that is the next cause to
  find.
