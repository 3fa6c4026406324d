Q and R: write strips, the second butterfly and the east end
============================================================

Run A2 left 1,963 overflow after the tree, over fb_bank0 and fb_bank1, and
run A2S's detailed route kept most of its violations in one square by the
control box. Two causes were read from A2's database before this round:

* fb_bank0's write registers stood in the gap east of the macro while its
  port 0 faces the bay, so 46 nets crossed the bank (658 listed units).
* 50 um bins of the placed database reached 0.96 to 1.01 of their area in
  cells after the tree (22 bins above 0.8, 65 above 0.7), in the control
  box, the fit unit's corner and the east end of the central channel. The
  placer's target was 0.58 while its own report asked for 0.47 to use 90%
  of the free area, and it stopped at 10% overflow.

Every variant started from J2's floorplan (same outline, macros, pins and
grid) and ran placement, the tree and the project's global route (100
passes, 10% of the tracks reserved), four threads each, side by side.

Changes
-------

* Each bank's write registers are fenced in a 30 um strip beside port 0,
  over the stretch of edge that holds its pins (``flow/fences.tcl``).
* Reset spare clusters by the fit unit and the register file get four more
  buffers (``flow/spares.tcl``), for the B1 rehearsal's missing buffer.
* The snap into a fence spreads the outer 2% of a unit over the room left
  in the fence instead of clamping them to its edge.
* From R1 on: the second butterfly is fenced in the central channel under
  the feedback group, and the bodies of the bay and of the gap east of
  fb_bank0 are held to 25% (``FEEDBACK_GAP_DENSITY``, 15% in R3).
* Q runs clamp a fence's outliers to its edge as before; R runs spread
  them.
* R5 and R6: the gaps at the east edge are held to 20%
  (``EAST_GAP_DENSITY``); R6 also spreads a fenced unit packed above 0.40
  of its box (``FENCE_SPREAD``).

Results
-------

Bins are 50 um squares of the database after the tree, counted by the
share of their area in cells. Overflow is the router's total after 100
passes (or where it stopped adding passes).

.. list-table::
   :header-rows: 1

   * - Run
     - Placement settings
     - Bins above 0.8 / 0.7
     - Setup after the tree (ns)
     - Global route overflow
   * - J2 (A2)
     - density 0.58
     - 22 / 65
     - -0.88 (repair log)
     - 1,963
   * - Q2
     - write strips, density 0.58
     - 18 / 66
     - -0.42
     - stopped at pass 46 (2,320 markers)
   * - Q3
     - write strips, density 0.47
     - 9 / 20
     - -0.66
     - stopped at pass 54 (4,375 markers)
   * - Q1
     - write strips, density 0.50, one site of padding in global placement
     - not counted
     - not recorded
     - stopped at pass 60 (2,982 markers)
   * - R1
     - Q1 with the butterfly fence and the gap limits
     - 11 / 29
     - -1.20
     - 13,490
   * - R2
     - Q3 with the butterfly fence and the gap limits
     - 35 / 52
     - -1.09
     - 3,231
   * - R3
     - R1 with the gaps at 15%
     - 20 / 31
     - -0.46
     - 8,569
   * - R4
     - R1 with the placer run to 5% overflow (``-overflow 0.05``)
     - not counted
     - not recorded
     - 10,740
   * - R5
     - R2 with the east-edge gaps at 20%
     - 29 / 43 after detailed placement
     - -0.80 after detailed placement
     - 2,944
   * - R6
     - R5 with fenced units spread above 0.40 of their box
     - not counted
     - not recorded
     - 2,944 (the spread moved only read strips)

Q2 and Q3 were stopped once their congestion reports showed the cause:
the second butterfly had spread over the bay and the gap east of fb_bank0
(about 30,000 um2 of its cells in each), and its own nets crossed fb_bank0.
Q1's padded placement left less of it there, but its fence packed the
output stream into a 100 um column at the east end of the channel (50 um
bins up to 1.66), and the overflow moved there.

With the butterfly fenced and the gaps held, nothing crosses fb_bank0 any
more (R2: no listed unit in the bay or that gap), but the east end of the
central channel overflows instead. In R2, 10,745 of the listed units are
the output stream's own nets, 1,765 the through bus outputs, and the read
data of fb_bank3 (``fb_bank_dout1[96]`` to ``[127]``) crosses fb_bank3 to
reach the feedback crossbar. The east end of the channel now holds the
output stream (43,000 um2, packed against the east pins), the feedback
crossbar, the feedback capture and the second butterfly, and the 192
through-bus wires and 64 output wires pass through it to the pins.

R5's gap limits kept the output stream out of the east gaps, but it then
packed into the channel's east end (50 um bins up to 1.10 after detailed
placement), and the overflow stayed there (2,944). The channel's east end
carries more logic and through wires than it has room for once the second
butterfly leaves the gaps. None of these placements beats A2's 1,963, so
the options are kept in the scripts behind settings that are off by
default (``flow/config.mk``), and A2's database goes on to detailed
routing. What would be tried next: the output stream and the feedback
crossbar moved west of the second butterfly, and the through-bus output
pins spread over the east edge beyond the central channel.

A3: detailed routing with 20 passes
-----------------------------------

Run A3 routes A2's global route in detail on seven threads with
``DETAILED_ROUTE_END_ITERATION = 20``. Its first five passes repeat A2S
to the violation (100,236, 69,099, 64,446, 31,623, 21,394), so the router
is repeatable at a fixed thread count. Later passes converge slowly::

   pass      5       6       7       8       9
   viol  17,831  15,902  14,877  13,617  12,789    (8 to 18 minutes a pass)

At 8% fewer violations a pass the 20 passes do not end within a session,
and A3 was still in its eleventh pass when the session's runs stopped; it
left no database.

ECO stage
---------

``flow/eco.tcl`` (``make flow-eco``) is one round of repair on the routed
database: extraction with the platform's rules, repair of slew,
capacitance, setup and hold with the flow's margins, legalization of the
new and resized cells only, an incremental route of the changed nets and
fill. On a copy of A2S's database (two threads, one detailed pass) it
read setup -18.19 ns and hold -1.038 ns at ss before the round, repaired
hold to its margin with 613 buffers and sized 985 cells, and legalized
them. Its detailed route then rerouted the whole die, since A2S's route is
unfinished (819,559 violations after one pass), so the stage is not yet a
step of ``flow-finish``. It fails without its stamp on a missing database
and on an unwritable parasitics folder. The same test showed that the
router misreads 93 nets of A2S's wires (DRT-1010), which the stage now
reroutes as well.
